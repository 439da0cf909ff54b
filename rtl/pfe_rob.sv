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

  // head slot, in binary for the intake and one-hot for the selects
  logic [6:0]  head_slot;
  logic [5:0]  head_index;
  logic [5:0]  next_index;
  logic [63:0] head_select;
  logic [63:0] next_select;
  logic        head_advance;

  assign head_index = head_slot[5:0];
  assign next_select = {head_select[62:0], head_select[63]};
  assign fill_head = head_slot;

  // head and next fields
  logic [1:0]  head_state;
  logic [11:0] head_tag;
  logic [3:0]  head_status;
  logic [5:0]  head_pointer;
  logic [1:0]  next_state;
  logic [2:0]  next_stored_lane;
  logic [5:0]  next_stored_line;
  logic [5:0]  next_pointer;

  always_comb begin
    head_state = '0;
    head_tag = '0;
    head_status = '0;
    head_pointer = '0;
    next_state = '0;
    next_stored_lane = '0;
    next_stored_line = '0;
    next_pointer = '0;
    for (int slot = 0; slot < 64; slot++) begin
      head_state |= slot_state[slot] & {2{head_select[slot]}};
      head_tag |= slot_tag[slot] & {12{head_select[slot]}};
      head_status |= slot_status[slot] & {4{head_select[slot]}};
      head_pointer |= slot_pointer[slot] & {6{head_select[slot]}};
      next_state |= slot_state[slot] & {2{next_select[slot]}};
      next_stored_lane |= slot_lane[slot] & {3{next_select[slot]}};
      next_stored_line |= slot_line[slot] & {6{next_select[slot]}};
      next_pointer |= slot_pointer[slot] & {6{next_select[slot]}};
    end
  end

  // line data, two cycles to meet the matcher's result
  logic [511:0] line_stage;
  logic [511:0] line_hold;
  logic [511:0] line_write;
  logic         line_capture;

  assign line_capture = x_valid && !x_kind[1];

  always_ff @(posedge clk) begin
    line_stage <= x_data;
    line_hold <= line_stage;
    line_write <= line_hold;
  end

  // The line is written once, at the entry of the youngest slot that waits
  // for it. The older slots point there, and since slots leave in arrival
  // order the entry outlives every pointer to it.
  logic [63:0] below_head;
  logic [63:0] store_candidates;
  logic [63:0] store_wrapped;
  logic [5:0]  store_target;

  // a tree of two-way choices, six deep, rather than a chain of 64
  function automatic logic [5:0] highest_set(input logic [63:0] bits);
    logic [63:0]      any;
    logic [63:0][5:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        index[node] = any[2 * node + 1] ? (index[2 * node + 1] | 6'(1 << level)) : index[2 * node];
        any[node] = any[2 * node + 1] || any[2 * node];
      end
    end
    return index[0];
  endfunction

  // Slots below the head arrived after those above it. The mask lags the head
  // by a cycle, which is harmless because a slot that has just left is in no
  // result.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      below_head[slot] <= 6'(slot) < head_index;
    end
  end

  // The target is used only with a valid result, so it is chosen without one.
  logic [63:0] result_waiting;

  assign result_waiting = result_mask & waiting;
  assign store_candidates = result_valid ? result_waiting : 64'd0;
  assign store_wrapped = result_waiting & below_head;
  assign store_target = (store_wrapped != 64'd0) ? highest_set(store_wrapped) : highest_set(result_waiting);

  logic store_valid;

  assign store_valid = store_candidates != 64'd0;

  // The pointers are written a cycle after the store, away from the target's
  // fan-out, and a read chosen in that cycle takes its pointer from here.
  logic        pointer_pending;
  logic [63:0] pointer_slots;
  logic [5:0]  pointer_target;
  logic        head_pointer_pending;
  logic        next_pointer_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_pending <= 1'b0;
    end else begin
      pointer_pending <= store_valid;
    end
    pointer_slots <= store_candidates;
    pointer_target <= store_target;
  end

  assign head_pointer_pending = pointer_pending && |(pointer_slots & head_select);
  assign next_pointer_pending = pointer_pending && |(pointer_slots & next_select);

  // read choice, head first, then the next slot
  logic [1:0] claimed;
  logic       read_head;
  logic       read_next;
  logic       read_issue;
  logic [5:0] read_target;
  logic [5:0] read_address;

  assign read_head = head_state == SLOT_READY && !claimed[head_index[0]];
  assign read_next = next_state == SLOT_READY && !claimed[!head_index[0]];
  assign read_issue = !store_valid && (read_head || read_next);
  assign read_target = read_head ? head_index : next_index;
  assign read_address = read_head ? (head_pointer_pending ? pointer_target : head_pointer)
                                  : (next_pointer_pending ? pointer_target : next_pointer);

  // The macro pins are driven straight from flops chosen a cycle ahead, one
  // set per macro, so that the long wire to the macros has no logic on it. A
  // store writes the cycle after its result and takes the port from a read,
  // which is chosen again.
  logic [1:0]        ram_enable;
  logic [1:0]        ram_write;
  logic [1:0][5:0]   ram_address;
  logic [511:0]      ram_read_data;

  for (genvar half = 0; half < 2; half++) begin : g_ram
    always_ff @(posedge clk) begin
      if (rst) begin
        ram_enable[half] <= 1'b0;
      end else begin
        ram_enable[half] <= store_valid || read_issue;
      end
      ram_write[half] <= store_valid;
      ram_address[half] <= store_valid ? store_target : read_address;
    end

    pfe_ram_rob u_ram (
      .clk        (clk),
      .enable     (ram_enable[half]),
      .write      (ram_write[half]),
      .address    (ram_address[half]),
      .write_data (line_write[half * 256 +: 256]),
      .read_data  (ram_read_data[half * 256 +: 256])
    );
  end

  // read buffers, one per slot parity, for the head and the next slot
  logic              read_request;
  logic [5:0]        read_request_slot;
  logic              read_return;
  logic [5:0]        read_return_slot;
  logic [1:0]        buffer_valid;
  logic [1:0][5:0]   buffer_slot;
  logic [1:0][511:0] buffer_data;
  logic              buffer_take;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      claimed[parity] = buffer_valid[parity]
                        || (read_request && read_request_slot[0] == 1'(parity))
                        || (read_return && read_return_slot[0] == 1'(parity));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
      read_return <= 1'b0;
      buffer_valid <= '0;
    end else begin
      read_request <= read_issue;
      read_return <= read_request;
      for (int parity = 0; parity < 2; parity++) begin
        if (read_return && read_return_slot[0] == 1'(parity)) begin
          buffer_valid[parity] <= 1'b1;
        end else if (buffer_take && head_index[0] == 1'(parity)) begin
          buffer_valid[parity] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_request_slot <= read_target;
    read_return_slot <= read_request_slot;
    for (int parity = 0; parity < 2; parity++) begin
      if (read_return && read_return_slot[0] == 1'(parity)) begin
        buffer_slot[parity] <= read_return_slot;
        buffer_data[parity] <= ram_read_data;
      end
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

  // head and next slot, with the same cycle's registration
  logic        this_registered;
  logic        next_registered;
  logic [2:0]  this_lane;
  logic [5:0]  this_line;
  logic        this_waiting;
  logic [2:0]  next_lane;
  logic [5:0]  next_line;
  logic        next_waiting;

  assign this_registered = register_valid && register_slot == head_index;
  assign next_registered = register_valid && register_slot == next_index;
  assign this_lane = this_registered ? register_lane : head_lane;
  assign this_line = this_registered ? register_line : head_line;
  assign this_waiting = this_registered ? !register_error : head_state == SLOT_WAIT;
  assign next_lane = next_registered ? register_lane : next_stored_lane;
  assign next_line = next_registered ? register_line : next_stored_line;
  assign next_waiting = next_registered ? !register_error : next_state == SLOT_WAIT;

  // The head's line is taken from the crossbar output into the fill register
  // without a matcher lookup, so that its latency stays within the bound.
  assign fill_allowed = fill_ready_sampled && !quiesce;
  assign bypass = fill_allowed && line_capture && head_state == SLOT_WAIT
                  && x_lane == head_lane && x_line == head_line;
  assign take_error = fill_allowed && head_state == SLOT_ERROR;
  assign buffer_take = fill_allowed && head_state == SLOT_READY && buffer_valid[head_index[0]];
  assign take_store = fill_allowed && result_valid && head_state == SLOT_WAIT && |(result_mask & head_select);
  assign fill_load = bypass || take_error || buffer_take || take_store;
  assign head_advance = fill_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_load;
    end
  end

  // fill data is loaded every cycle, since it is free while fill_valid is low
  always_ff @(posedge clk) begin
    fill_tag <= head_tag;
    fill_status <= take_error ? head_status : 4'd0;
    if (bypass) begin
      fill_data <= x_data;
    end else if (take_store) begin
      fill_data <= line_hold;
    end else if (take_error) begin
      fill_data <= 512'd0;
    end else begin
      fill_data <= buffer_data[head_index[0]];
    end
  end

  // head registers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= 7'd0;
      next_index <= 6'd1;
      head_select <= 64'd1;
      head_valid <= 1'b0;
    end else begin
      if (head_advance) begin
        head_slot <= head_slot + 7'd1;
        next_index <= next_index + 6'd1;
        head_select <= next_select;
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
      end else if (head_advance && head_select[slot]) begin
        slot_state[slot] <= SLOT_FREE;
      end else if (store_candidates[slot]) begin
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
      if (pointer_pending && pointer_slots[slot]) begin
        slot_pointer[slot] <= pointer_target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(register_valid && slot_state[register_slot] != SLOT_FREE))
        else $error("slot registered while in use");
      assert (!(buffer_take && buffer_slot[head_index[0]] != head_index))
        else $error("read buffer holds another slot");
      assert (!(bypass && take_store))
        else $error("head line delivered twice");
      assert ((head_select != 64'd0 && (head_select & (head_select - 64'd1)) == 64'd0) && head_select[head_index] && next_index == head_index + 6'd1)
        else $error("head pointers disagree");
    end
  end

endmodule
