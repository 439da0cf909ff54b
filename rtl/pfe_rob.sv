module pfe_rob #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             x_valid,
  input  logic [1:0]       x_kind,
  input  logic [2:0]       x_lane,
  input  logic [5:0]       x_line,
  input  logic [511:0]     x_data,

  input  logic             register_valid,
  input  logic [5:0]       register_slot,
  input  logic [2:0]       register_lane,
  input  logic [5:0]       register_line,
  input  logic [11:0]      register_tag,
  input  logic             register_decoded,
  input  logic             register_error,
  input  logic [3:0]       register_status,

  input  logic             result_valid,
  input  logic [63:0]      result_mask,
  input  logic             abort_valid,
  input  logic [2:0]       abort_lane,
  input  logic [3:0]       abort_status,

  input  logic             quiesce,

  output logic             fill_valid,
  input  logic             fill_ready,
  output logic [511:0]     fill_data,
  output logic [11:0]      fill_tag,
  output logic [3:0]       fill_status,

  output logic             head_valid,
  output logic [2:0]       head_lane,
  output logic [5:0]       head_line,

  output logic [6:0]       fill_head,
  output logic [LANES-1:0] lane_waiting
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;
  localparam logic [1:0] SLOT_ERROR = 2'd3;

  if (LANES < 4 || LANES > 8) begin : g_lanes_check
    $error("LANES must be 4 to 8");
  end

  // slot table
  logic [63:0][1:0]  slot_state;
  logic [63:0]       slot_decoded;
  logic [63:0][2:0]  slot_lane;
  logic [63:0][5:0]  slot_line;
  logic [63:0][11:0] slot_tag;
  logic [63:0][3:0]  slot_status;
  logic [63:0][5:0]  slot_pointer;

  logic [63:0] waiting;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      waiting[slot] = slot_state[slot] == SLOT_WAIT;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_waiting[lane] = 1'b0;
      for (int slot = 0; slot < 64; slot++) begin
        lane_waiting[lane] = lane_waiting[lane] || (waiting[slot] && slot_lane[slot] == 3'(lane));
      end
    end
  end

  // head slot
  logic [6:0] head_slot;
  logic [5:0] head_index;
  logic [1:0] head_state;
  logic       head_advance;

  assign head_index = head_slot[5:0];
  assign head_state = slot_state[head_index];
  assign fill_head = head_slot;

  // line data, two cycles to meet the matcher's result
  logic [511:0] line_stage;
  logic [511:0] line_hold;
  logic         line_capture;

  assign line_capture = x_valid && !x_kind[1];

  always_ff @(posedge clk) begin
    line_stage <= x_data;
    line_hold <= line_stage;
  end

  // The line is written once, at the entry of the youngest slot that waits
  // for it. The older slots point there, and since slots leave in arrival
  // order the entry outlives every pointer to it.
  logic [63:0] below_head;
  logic [63:0] store_candidates;
  logic [63:0] store_wrapped;
  logic [5:0]  store_target;

  function automatic logic [5:0] highest_set(input logic [63:0] bits);
    logic [5:0] index;
    index = 6'd0;
    for (int position = 0; position < 64; position++) begin
      if (bits[position]) begin
        index = 6'(position);
      end
    end
    return index;
  endfunction

  // Slots below the head arrived after those above it. The mask lags the head
  // by a cycle, which is harmless because a slot that has just left is in no
  // result.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      below_head[slot] <= 6'(slot) < head_index;
    end
  end

  assign store_candidates = result_valid ? result_mask & waiting : 64'd0;
  assign store_wrapped = store_candidates & below_head;
  assign store_target = (store_wrapped != 64'd0) ? highest_set(store_wrapped) : highest_set(store_candidates);

  logic store_valid;

  assign store_valid = store_candidates != 64'd0;

  // line store
  logic         read_issue;
  logic [5:0]   read_address;
  logic [5:0]   read_target;
  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [5:0]   ram_address;
  logic [511:0] ram_read_data;

  assign ram_address = store_valid ? store_target : read_address;

  for (genvar half = 0; half < 2; half++) begin : g_ram
    assign ram_enable[half] = store_valid || read_issue;
    assign ram_write[half] = store_valid;

    pfe_ram_rob u_ram (
      .clk        (clk),
      .enable     (ram_enable[half]),
      .write      (ram_write[half]),
      .address    (ram_address),
      .write_data (line_hold[half * 256 +: 256]),
      .read_data  (ram_read_data[half * 256 +: 256])
    );
  end

  // read buffer
  logic         read_pending;
  logic [5:0]   read_pending_slot;
  logic         buffer_valid;
  logic [5:0]   buffer_slot;
  logic [511:0] buffer_data;
  logic         buffer_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_pending) begin
        buffer_valid <= 1'b1;
      end else if (buffer_take) begin
        buffer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pending_slot <= read_target;
    end
    if (read_pending) begin
      buffer_slot <= read_pending_slot;
      buffer_data <= ram_read_data;
    end
  end

  // fill output
  logic fill_ready_sampled;
  logic fill_allowed;
  logic bypass;
  logic take_error;
  logic take_store;
  logic fill_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready_sampled <= 1'b0;
    end else begin
      fill_ready_sampled <= fill_ready;
    end
  end

  // head and next slot, looked up before the fill decision
  logic [5:0]  next_index;
  logic [1:0]  next_state;
  logic        this_registered;
  logic        next_registered;
  logic [2:0]  this_lane;
  logic [5:0]  this_line;
  logic        this_waiting;
  logic [2:0]  next_lane;
  logic [5:0]  next_line;
  logic        next_waiting;

  assign next_index = head_index + 6'd1;
  assign next_state = slot_state[next_index];
  assign this_registered = register_valid && register_slot == head_index;
  assign next_registered = register_valid && register_slot == next_index;
  assign this_lane = this_registered ? register_lane : slot_lane[head_index];
  assign this_line = this_registered ? register_line : slot_line[head_index];
  assign this_waiting = this_registered ? !register_error : head_state == SLOT_WAIT;
  assign next_lane = next_registered ? register_lane : slot_lane[next_index];
  assign next_line = next_registered ? register_line : slot_line[next_index];
  assign next_waiting = next_registered ? !register_error : next_state == SLOT_WAIT;

  // The head's line is taken from the crossbar output into the fill register
  // without a matcher lookup, so that its latency stays within the bound.
  assign fill_allowed = fill_ready_sampled && !quiesce;
  assign bypass = fill_allowed && line_capture && head_state == SLOT_WAIT
                  && x_lane == head_lane && x_line == head_line;
  assign take_error = fill_allowed && head_state == SLOT_ERROR;
  assign buffer_take = fill_allowed && head_state == SLOT_READY && buffer_valid;
  assign take_store = fill_allowed && store_valid && store_candidates[head_index];
  assign fill_load = bypass || take_error || buffer_take || take_store;
  assign head_advance = fill_load;

  // line store reads, one ahead while the buffer empties into the fill register
  logic       read_ready_this;
  logic       read_ready_next;

  assign read_ready_this = head_state == SLOT_READY && !buffer_valid;
  assign read_ready_next = next_state == SLOT_READY;
  assign read_target = buffer_take ? next_index : head_index;
  assign read_address = buffer_take ? slot_pointer[next_index] : slot_pointer[head_index];
  assign read_issue = !store_valid && !read_pending && (buffer_take ? read_ready_next : read_ready_this);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_load;
    end
  end

  // fill data is loaded every cycle, since it is free while fill_valid is low
  always_ff @(posedge clk) begin
    fill_tag <= slot_tag[head_index];
    fill_status <= take_error ? slot_status[head_index] : 4'd0;
    if (bypass) begin
      fill_data <= x_data;
    end else if (take_store) begin
      fill_data <= line_hold;
    end else if (take_error) begin
      fill_data <= 512'd0;
    end else begin
      fill_data <= buffer_data;
    end
  end

  // head registers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= 7'd0;
      head_valid <= 1'b0;
    end else begin
      if (head_advance) begin
        head_slot <= head_slot + 7'd1;
      end
      head_valid <= head_advance ? next_waiting : this_waiting;
    end
  end

  always_ff @(posedge clk) begin
    head_lane <= head_advance ? next_lane : this_lane;
    head_line <= head_advance ? next_line : this_line;
  end

  // slot updates
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (rst) begin
        slot_state[slot] <= SLOT_FREE;
      end else if (register_valid && register_slot == 6'(slot)) begin
        slot_state[slot] <= register_error ? SLOT_ERROR : SLOT_WAIT;
      end else if (head_advance && head_index == 6'(slot)) begin
        slot_state[slot] <= SLOT_FREE;
      end else if (store_valid && store_candidates[slot]) begin
        slot_state[slot] <= SLOT_READY;
      end else if (abort_valid && waiting[slot] && !slot_decoded[slot] && slot_lane[slot] == abort_lane) begin
        slot_state[slot] <= SLOT_ERROR;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (register_valid && register_slot == 6'(slot)) begin
        slot_decoded[slot] <= register_decoded;
        slot_lane[slot] <= register_lane;
        slot_line[slot] <= register_line;
        slot_tag[slot] <= register_tag;
        slot_status[slot] <= register_status;
      end else if (abort_valid && waiting[slot] && !slot_decoded[slot] && slot_lane[slot] == abort_lane) begin
        slot_status[slot] <= abort_status;
      end
      if (store_valid && store_candidates[slot]) begin
        slot_pointer[slot] <= store_target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(register_valid && slot_state[register_slot] != SLOT_FREE))
        else $error("slot registered while in use");
      assert (!(buffer_take && buffer_slot != head_index))
        else $error("read buffer holds another slot");
      assert (!(bypass && take_store))
        else $error("head line delivered twice");
    end
  end

endmodule
