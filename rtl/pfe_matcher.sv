module pfe_matcher #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             demand_valid,
  output logic             demand_ready,
  input  logic [5:0]       demand_slot,
  input  logic [2:0]       demand_lane,
  input  logic [5:0]       demand_line,
  input  logic [11:0]      demand_tag,
  input  logic             page_start_valid,
  input  logic [2:0]       page_start_lane,

  input  logic             x_valid,
  input  logic [1:0]       x_kind,
  input  logic [2:0]       x_lane,
  input  logic [5:0]       x_line,
  input  logic [7:0]       x_lane_select,
  input  logic [63:0]      x_line_select,
  input  logic [3:0]       x_status,

  output logic [LANES-1:0] replay_valid,
  output logic [5:0]       replay_line,
  input  logic [LANES-1:0] replay_ready,

  output logic [LANES-1:0] lane_busy,
  output logic [LANES-1:0] replay_queued,

  output logic             register_valid,
  output logic [5:0]       register_slot,
  output logic [2:0]       register_lane,
  output logic [5:0]       register_line,
  output logic [11:0]      register_tag,
  output logic             register_decoded,
  output logic             register_error,
  output logic [3:0]       register_status,

  output logic             result_valid,
  output logic [63:0]      result_mask,
  output logic             abort_valid,
  output logic [2:0]       abort_lane,
  output logic [3:0]       abort_status
);

  if (LANES < 4 || LANES > 8) begin : g_lanes_check
    $error("LANES must be 4 to 8");
  end

  // demand queue
  logic [1:0]  queue_count;
  logic [26:0] queue_data [2];
  logic [7:0]  queue_lane_select [2];
  logic [63:0] queue_line_select [2];
  logic        queue_write;
  logic        queue_read;
  logic        queue_pop;
  logic [1:0]  queue_count_next;

  assign queue_count_next = queue_count + 2'(demand_valid) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      demand_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_write <= queue_write ^ demand_valid;
      queue_read <= queue_read ^ queue_pop;
      demand_ready <= queue_count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (demand_valid) begin
      queue_data[queue_write] <= {demand_slot, demand_lane, demand_line, demand_tag};
      queue_lane_select[queue_write] <= 8'd1 << demand_lane;
      queue_line_select[queue_write] <= 64'd1 << demand_line;
    end
  end

  // decision stage
  logic        stage_valid;
  logic [5:0]  stage_slot;
  logic [2:0]  stage_lane;
  logic [5:0]  stage_line;
  logic [11:0] stage_tag;
  logic [8:0]  stage_entry;
  logic        stage_macro;
  logic [63:0] stage_bit;
  logic        stage_take;
  logic        stage_load;
  logic        stage_not_empty;
  logic        stage_decoded;
  logic        stage_error;
  logic [3:0]  stage_error_status;

  logic [5:0]  queue_slot;
  logic [2:0]  queue_lane;
  logic [5:0]  queue_line;
  logic [11:0] queue_tag;
  logic [8:0]  queue_entry;

  assign {queue_slot, queue_lane, queue_line, queue_tag} = queue_data[queue_read];
  assign queue_entry = {queue_lane, queue_line};
  assign stage_load = queue_count != 2'd0 && (!stage_valid || stage_take);
  assign queue_pop = stage_load;
  assign stage_entry = {stage_lane, stage_line};
  assign stage_macro = stage_line[0];
  assign stage_bit = 64'd1 << stage_slot;

  // entry flags
  logic [511:0]           not_empty;
  logic [511:0]           decoded;
  logic [LANES-1:0]       lane_error;
  logic [LANES-1:0][3:0]  lane_error_status;

  // memories, one per line parity, so that both serve any lane count
  logic [1:0]        ram_enable;
  logic [1:0]        ram_write;
  logic [1:0][7:0]   ram_address;
  logic [1:0][63:0]  ram_write_data;
  logic [1:0][63:0]  ram_read_data;

  for (genvar macro = 0; macro < 2; macro++) begin : g_ram
    pfe_ram_match u_ram (
      .clk        (clk),
      .enable     (ram_enable[macro]),
      .write      (ram_write[macro]),
      .address    (ram_address[macro]),
      .write_data (ram_write_data[macro]),
      .read_data  (ram_read_data[macro])
    );
  end

  // A demand that adds to a non-empty entry reads it (read stage), then holds
  // old mask and new bits in the write buffer until the port is free. Lookups
  // merge both stages and cancel them.
  logic [1:0]       read_valid;
  logic [1:0][8:0]  read_entry;
  logic [1:0][63:0] read_bits;
  logic [1:0]       read_decoded;
  logic [1:0]       buffer_valid;
  logic [1:0][8:0]  buffer_entry;
  logic [1:0][63:0] buffer_old;
  logic [1:0][63:0] buffer_bits;
  logic [1:0]       buffer_decoded;

  // lookup of a finished line
  logic       lookup;
  logic [8:0] x_entry;
  logic       x_macro;
  logic       lookup_not_empty;
  logic       lookup_read;
  logic       lookup_join;
  logic       abort;

  assign lookup = x_valid && !x_kind[1];
  assign abort = x_valid && x_kind == 2'd3;
  assign x_entry = {x_lane, x_line};
  assign x_macro = x_line[0];
  assign lookup_not_empty = flag_of(not_empty, x_lane_select, x_line_select);
  assign lookup_join = lookup && stage_valid && stage_entry == x_entry;

  logic [1:0] buffer_hit_x;
  logic [1:0] read_hit_x;
  logic [1:0] port_reserved;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      buffer_hit_x[macro] = lookup && buffer_valid[macro] && buffer_entry[macro] == x_entry;
      read_hit_x[macro] = lookup && read_valid[macro] && read_entry[macro] == x_entry;
    end
  end

  assign lookup_read = lookup && lookup_not_empty && !buffer_hit_x[x_macro];

  // A line of either kind takes its half's port and is always read, whether
  // or not the entry is waited on, so that no port decision waits on the
  // not-empty multiplexer.
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      port_reserved[macro] = lookup && x_macro == 1'(macro);
    end
  end

  logic [63:0] lookup_pending;

  always_comb begin
    lookup_pending = lookup_join ? stage_bit : 64'd0;
    for (int macro = 0; macro < 2; macro++) begin
      if (buffer_hit_x[macro]) begin
        lookup_pending = lookup_pending | buffer_old[macro] | buffer_bits[macro];
      end
      if (read_hit_x[macro]) begin
        lookup_pending = lookup_pending | read_bits[macro];
      end
    end
  end

  // abort of a lane that ended in error
  logic [1:0] buffer_abort;
  logic [1:0] read_abort;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      buffer_abort[macro] = abort && buffer_valid[macro] && buffer_entry[macro][8:6] == x_lane
                            && !buffer_decoded[macro];
      read_abort[macro] = abort && read_valid[macro] && read_entry[macro][8:6] == x_lane
                          && !read_decoded[macro];
    end
  end

  // demand decision
  logic       demand_not_empty;
  logic       demand_decoded;
  logic       demand_error_now;
  logic       demand_error;
  logic [3:0] demand_error_status;
  logic       buffer_hit_demand;
  logic       read_hit_demand;
  logic       pipeline_free;
  logic       merge_buffer_now;
  logic       buffer_free;
  logic [1:0] buffer_write;
  logic       replay_space;
  logic       take_join;
  logic       take_error;
  logic       take_merge_buffer;
  logic       take_merge_read;
  logic       take_read;
  logic       take_new;
  logic       take_replay;

  assign demand_not_empty = stage_not_empty;
  assign demand_decoded = stage_decoded;
  assign demand_error_now = abort && x_lane == stage_lane;
  assign demand_error = stage_error || demand_error_now;
  assign demand_error_status = demand_error_now ? x_status : stage_error_status;
  assign buffer_hit_demand = buffer_valid[stage_macro] && buffer_entry[stage_macro] == stage_entry;
  assign read_hit_demand = read_valid[stage_macro] && read_entry[stage_macro] == stage_entry;
  assign pipeline_free = !buffer_valid[stage_macro] && !read_valid[stage_macro];
  assign merge_buffer_now = stage_valid && !lookup_join && !demand_error && demand_not_empty && buffer_hit_demand;
  assign buffer_free = (!buffer_valid[stage_macro] || buffer_write[stage_macro]) && !read_valid[stage_macro];

  logic [2:0] replay_count;

  assign replay_space = replay_count != 3'd4;

  always_comb begin
    take_join = 1'b0;
    take_error = 1'b0;
    take_merge_buffer = 1'b0;
    take_merge_read = 1'b0;
    take_read = 1'b0;
    take_new = 1'b0;
    take_replay = 1'b0;
    if (stage_valid) begin
      if (lookup_join) begin
        take_join = 1'b1;
      end else if (demand_error) begin
        take_error = 1'b1;
      end else if (demand_not_empty && buffer_hit_demand) begin
        take_merge_buffer = 1'b1;
      end else if (demand_not_empty && read_hit_demand) begin
        take_merge_read = 1'b1;
      end else if (demand_not_empty) begin
        take_read = pipeline_free && !port_reserved[stage_macro];
      end else if (demand_decoded) begin
        take_replay = buffer_free && replay_space;
      end else begin
        take_new = buffer_free;
      end
    end
  end

  assign stage_take = take_join || take_error || take_merge_buffer || take_merge_read || take_read
                      || take_new || take_replay;

  // The staged entry's flags are looked up as the demand enters the stage and
  // then follow every update, so that the decision does not wait on the
  // 512-way multiplexers.
  logic       stay_not_empty;
  logic       stay_decoded;
  logic       stay_error;
  logic [3:0] stay_error_status;
  logic       next_not_empty;
  logic       next_decoded;
  logic       next_error;
  logic [3:0] next_error_status;
  logic       next_same_entry;

  always_comb begin
    stay_not_empty = stage_not_empty;
    stay_decoded = stage_decoded;
    stay_error = stage_error;
    stay_error_status = stage_error_status;
    if (lookup && x_entry == stage_entry) begin
      stay_not_empty = 1'b0;
      stay_decoded = stay_decoded || x_kind == 2'd0;
    end
    if (abort && x_lane == stage_lane) begin
      stay_not_empty = stay_not_empty && stay_decoded;
      stay_error = 1'b1;
      stay_error_status = x_status;
    end
  end

  always_comb begin
    next_not_empty = flag_of(not_empty, queue_lane_select[queue_read], queue_line_select[queue_read]);
    next_decoded = flag_of(decoded, queue_lane_select[queue_read], queue_line_select[queue_read]);
    next_error = lane_error[queue_lane];
    next_error_status = lane_error_status[queue_lane];
    if (lookup && x_entry == queue_entry) begin
      next_not_empty = 1'b0;
      next_decoded = next_decoded || x_kind == 2'd0;
    end
    if (abort && x_lane == queue_lane) begin
      next_not_empty = next_not_empty && next_decoded;
      next_error = 1'b1;
      next_error_status = x_status;
    end
    if (page_start_valid && page_start_lane == queue_lane) begin
      next_decoded = 1'b0;
      next_error = 1'b0;
    end
  end

  assign next_same_entry = stage_valid && stage_entry == queue_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_take) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_slot <= queue_slot;
      stage_lane <= queue_lane;
      stage_line <= queue_line;
      stage_tag <= queue_tag;
    end
    if (stage_load) begin
      stage_not_empty <= next_not_empty || (next_same_entry && (take_new || take_replay));
      stage_decoded <= next_decoded;
      stage_error <= next_error;
      stage_error_status <= next_error_status;
    end else begin
      stage_not_empty <= stay_not_empty;
      stage_decoded <= stay_decoded;
      stage_error <= stay_error;
      stage_error_status <= stay_error_status;
    end
  end

  // memory ports
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      buffer_write[macro] = buffer_valid[macro]
                            && !port_reserved[macro]
                            && !buffer_hit_x[macro]
                            && !buffer_abort[macro]
                            && !(merge_buffer_now && stage_macro == 1'(macro));
      ram_enable[macro] = port_reserved[macro] || buffer_write[macro] || (take_read && stage_macro == 1'(macro));
      ram_write[macro] = buffer_write[macro];
      if (port_reserved[macro]) begin
        ram_address[macro] = {x_lane, x_line[5:1]};
      end else if (buffer_write[macro]) begin
        ram_address[macro] = {buffer_entry[macro][8:6], buffer_entry[macro][5:1]};
      end else begin
        ram_address[macro] = {stage_lane, stage_line[5:1]};
      end
      ram_write_data[macro] = buffer_old[macro] | buffer_bits[macro];
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (rst) begin
        read_valid[macro] <= 1'b0;
        buffer_valid[macro] <= 1'b0;
      end else begin
        read_valid[macro] <= take_read && stage_macro == 1'(macro);
        if (read_valid[macro] && !read_hit_x[macro] && !read_abort[macro]) begin
          buffer_valid[macro] <= 1'b1;
        end else if ((take_new || take_replay) && stage_macro == 1'(macro)) begin
          buffer_valid[macro] <= 1'b1;
        end else if (buffer_write[macro] || buffer_hit_x[macro] || buffer_abort[macro]) begin
          buffer_valid[macro] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (take_read && stage_macro == 1'(macro)) begin
        read_entry[macro] <= stage_entry;
        read_bits[macro] <= stage_bit;
        read_decoded[macro] <= stage_decoded;
      end else if (take_merge_read && stage_macro == 1'(macro)) begin
        read_bits[macro] <= read_bits[macro] | stage_bit;
      end
      if (read_valid[macro]) begin
        buffer_entry[macro] <= read_entry[macro];
        buffer_decoded[macro] <= read_decoded[macro];
        buffer_old[macro] <= ram_read_data[macro];
        buffer_bits[macro] <= read_bits[macro] | (take_merge_read && stage_macro == 1'(macro) ? stage_bit : 64'd0);
      end else if ((take_new || take_replay) && stage_macro == 1'(macro)) begin
        buffer_entry[macro] <= stage_entry;
        buffer_decoded[macro] <= take_replay;
        buffer_old[macro] <= 64'd0;
        buffer_bits[macro] <= stage_bit;
      end else if (take_merge_buffer && stage_macro == 1'(macro)) begin
        buffer_bits[macro] <= buffer_bits[macro] | stage_bit;
      end
    end
  end

  // flag updates
  always_ff @(posedge clk) begin
    if (rst) begin
      not_empty <= '0;
      decoded <= '0;
      lane_error <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (page_start_valid && page_start_lane == 3'(lane)) begin
          decoded[lane * 64 +: 64] <= 64'd0;
          lane_error[lane] <= 1'b0;
        end else if (abort && x_lane == 3'(lane)) begin
          not_empty[lane * 64 +: 64] <= not_empty[lane * 64 +: 64] & decoded[lane * 64 +: 64];
          lane_error[lane] <= 1'b1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int line = 0; line < 64; line++) begin
          if (lookup && x_lane_select[lane] && x_line_select[line]) begin
            not_empty[lane * 64 + line] <= 1'b0;
            if (x_kind == 2'd0) begin
              decoded[lane * 64 + line] <= 1'b1;
            end
          end
        end
      end
      if (take_new || take_replay) begin
        not_empty[stage_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort) begin
      lane_error_status[x_lane] <= x_status;
    end
  end

  // replay requests
  logic [3:0][8:0] replay_queue;
  logic [1:0]      replay_write;
  logic [1:0]      replay_read;
  logic [8:0]      replay_head;
  logic            replay_pop;

  assign replay_head = replay_queue[replay_read];
  assign replay_pop = replay_count != 3'd0 && replay_ready[replay_head[8:6]];
  assign replay_line = replay_head[5:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      replay_valid[lane] = replay_count != 3'd0 && replay_head[8:6] == 3'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_count <= 3'd0;
      replay_write <= 2'd0;
      replay_read <= 2'd0;
    end else begin
      replay_count <= replay_count + 3'(take_replay) - 3'(replay_pop);
      replay_write <= replay_write + 2'(take_replay);
      replay_read <= replay_read + 2'(replay_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (take_replay) begin
      replay_queue[replay_write] <= stage_entry;
    end
  end

  // lanes with a replay request not yet passed on
  logic [3:0] replay_held;

  // The distance from the read index is taken in two bits, so that an entry behind the wrap counts. A 3-bit cast
  // around the subtraction would widen its operands first.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      replay_held[entry] = {1'b0, 2'(2'(entry) - replay_read)} < replay_count;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      replay_queued[lane] = 1'b0;
      for (int entry = 0; entry < 4; entry++) begin
        replay_queued[lane] = replay_queued[lane] || (replay_held[entry] && replay_queue[entry][8:6] == 3'(lane));
      end
    end
  end

  // registration of each demand in the reorder buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      register_valid <= 1'b0;
    end else begin
      register_valid <= stage_take;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_take) begin
      register_slot <= stage_slot;
      register_lane <= stage_lane;
      register_line <= stage_line;
      register_tag <= stage_tag;
      register_decoded <= take_join || demand_decoded;
      register_error <= take_error;
      register_status <= demand_error_status;
    end
  end

  // lookup results, two cycles after the line
  logic        lookup_valid_1;
  logic        lookup_read_1;
  logic        lookup_macro_1;
  logic [63:0] lookup_pending_1;
  logic        abort_valid_1;
  logic [2:0]  abort_lane_1;
  logic [3:0]  abort_status_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_1 <= 1'b0;
      abort_valid_1 <= 1'b0;
      result_valid <= 1'b0;
      abort_valid <= 1'b0;
    end else begin
      lookup_valid_1 <= lookup && (lookup_not_empty || lookup_join);
      abort_valid_1 <= abort;
      result_valid <= lookup_valid_1;
      abort_valid <= abort_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    lookup_read_1 <= lookup_read;
    lookup_macro_1 <= x_macro;
    lookup_pending_1 <= lookup_pending;
    abort_lane_1 <= x_lane;
    abort_status_1 <= x_status;
    result_mask <= (lookup_read_1 ? ram_read_data[lookup_macro_1] : 64'd0) | lookup_pending_1;
    abort_lane <= abort_lane_1;
    abort_status <= abort_status_1;
  end

  // lanes with demands not yet registered
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy[lane] = (stage_valid && stage_lane == 3'(lane))
                        || (queue_count != 2'd0 && queue_data[queue_read][20:18] == 3'(lane))
                        || (queue_count == 2'd2 && queue_data[!queue_read][20:18] == 3'(lane))
                        || (register_valid && register_lane == 3'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(page_start_valid && not_empty[page_start_lane * 64 +: 64] != 64'd0))
        else $error("page start on a lane with waiting entries");
      assert (!(demand_valid && queue_count == 2'd2 && !queue_pop))
        else $error("matcher demand queue overflow");
    end
  end

  // entry flags by one-hot lane and line, an and-or in place of a 512-way multiplexer
  function automatic logic flag_of(input logic [511:0] flags, input logic [7:0] lane_select,
                                   input logic [63:0] line_select);
    logic found;
    found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      found = found | (lane_select[lane] & |(line_select & flags[lane * 64 +: 64]));
    end
    return found;
  endfunction

endmodule
