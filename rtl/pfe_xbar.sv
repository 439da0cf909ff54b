module pfe_xbar #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [LANES-1:0] out_valid,
  output logic [LANES-1:0] out_ready,
  input  logic [LANES-1:0][1:0] out_kind,
  input  logic [LANES-1:0][5:0] out_line,
  input  logic [LANES-1:0][511:0] out_data,
  input  logic [LANES-1:0][3:0] out_status,
  input  logic [LANES-1:0][39:0] out_frame,

  input  logic head_valid,
  input  logic [2:0] head_lane,
  input  logic [5:0] head_line,

  output logic line_valid,
  input  logic line_ready,
  output logic [39:0] line_frame,

  output logic x_valid,
  output logic [1:0] x_kind,
  output logic [2:0] x_lane,
  output logic [5:0] x_line,
  output logic [7:0] x_lane_select,
  output logic [63:0] x_line_select,
  output logic [511:0] x_data,
  output logic [3:0] x_status
);

  // lanes padded to two quads
  logic [7:0] lane_valid;
  logic [7:0][1:0] lane_kind;
  logic [7:0][5:0] lane_line;
  logic [7:0][511:0] lane_data;
  logic [7:0][3:0] lane_status;
  logic [7:0][39:0] lane_frame;
  logic [7:0] lane_ready;

  always_comb begin
    lane_valid = '0;
    lane_kind = '0;
    lane_line = '0;
    lane_data = '0;
    lane_status = '0;
    lane_frame = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = out_valid[lane];
      lane_kind[lane] = out_kind[lane];
      lane_line[lane] = out_line[lane];
      lane_data[lane] = out_data[lane];
      lane_status[lane] = out_status[lane];
      lane_frame[lane] = out_frame[lane];
    end
    out_ready = lane_ready[LANES-1:0];
  end

  // quad stage
  logic [1:0] quad_valid;
  logic [1:0][1:0] quad_kind;
  logic [1:0][2:0] quad_lane;
  logic [1:0][5:0] quad_line;
  logic [1:0][511:0] quad_data;
  logic [1:0][3:0] quad_status;
  logic [1:0][39:0] quad_frame;
  logic [1:0] quad_load;
  logic [1:0] quad_leave;
  logic [1:0][3:0] quad_grant;
  logic [1:0][1:0] quad_last;

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    if (4 * quad < LANES) begin : g_used
      logic [3:0] request;
      logic [3:0] head_hit;
      logic [3:0] replay;
      logic [3:0] pick;

      always_comb begin
        for (int index = 0; index < 4; index++) begin
          request[index] = lane_valid[4 * quad + index];
          head_hit[index] = request[index] && head_valid && head_lane == 3'(4 * quad + index)
                            && lane_line[4 * quad + index] == head_line && !lane_kind[4 * quad + index][1];
          replay[index] = request[index] && lane_kind[4 * quad + index] == 2'd1;
        end
      end

      always_comb begin
        if (|head_hit) begin
          pick = head_hit;
        end else if (|replay) begin
          pick = round_robin(replay, quad_last[quad]);
        end else begin
          pick = round_robin(request, quad_last[quad]);
        end
      end

      assign quad_load[quad] = !quad_valid[quad] || quad_leave[quad];
      assign quad_grant[quad] = quad_load[quad] ? pick : 4'd0;
      assign lane_ready[4 * quad +: 4] = quad_grant[quad];

      logic valid;
      logic [1:0] last;

      always_ff @(posedge clk) begin
        if (rst) begin
          valid <= 1'b0;
          last <= 2'd3;
        end else if (quad_load[quad]) begin
          valid <= |request;
          for (int index = 0; index < 4; index++) begin
            if (pick[index]) begin
              last <= 2'(index);
            end
          end
        end
      end

      assign quad_valid[quad] = valid;
      assign quad_last[quad] = last;

      logic quad_clk;
      logic [1:0] kind;
      logic [2:0] lane;
      logic [5:0] line;
      logic [511:0] data;
      logic [3:0] status;
      logic [39:0] frame;

      pfe_clock_gate u_gate_quad (
        .CLK(clk),
        .ENA(|quad_grant[quad]),
        .SE(scan_en),
        .GCLK(quad_clk)
      );

      always_ff @(posedge quad_clk) begin
        kind <= '0;
        lane <= '0;
        line <= '0;
        data <= '0;
        status <= '0;
        frame <= '0;
        for (int index = 0; index < 4; index++) begin
          if (pick[index]) begin
            kind <= lane_kind[4 * quad + index];
            lane <= 3'(4 * quad + index);
            line <= lane_line[4 * quad + index];
            data <= lane_data[4 * quad + index];
            status <= lane_status[4 * quad + index];
            frame <= lane_frame[4 * quad + index];
          end
        end
      end

      assign quad_kind[quad] = kind;
      assign quad_lane[quad] = lane;
      assign quad_line[quad] = line;
      assign quad_data[quad] = data;
      assign quad_status[quad] = status;
      assign quad_frame[quad] = frame;
    end else begin : g_empty
      assign quad_load[quad] = 1'b0;
      assign quad_grant[quad] = 4'd0;
      assign lane_ready[4 * quad +: 4] = 4'd0;
      assign quad_valid[quad] = 1'b0;
      assign quad_last[quad] = 2'd0;
      assign quad_kind[quad] = 2'd0;
      assign quad_lane[quad] = 3'd0;
      assign quad_line[quad] = 6'd0;
      assign quad_data[quad] = '0;
      assign quad_status[quad] = 4'd0;
      assign quad_frame[quad] = '0;
    end
  end

  // row stage
  logic row_valid;
  logic [1:0] row_kind;
  logic [2:0] row_lane;
  logic [5:0] row_line;
  logic [7:0] row_lane_select;
  logic [63:0] row_line_select;
  logic [511:0] row_data;
  logic [3:0] row_status;
  logic [39:0] row_frame;
  logic row_leave;
  logic row_load;
  logic row_last;
  logic [1:0] row_head_hit;
  logic [1:0] row_replay;
  logic [1:0] row_pick;

  always_comb begin
    for (int quad = 0; quad < 2; quad++) begin
      row_head_hit[quad] = quad_valid[quad] && head_valid && head_lane == quad_lane[quad] && head_line == quad_line[quad]
                           && !quad_kind[quad][1];
      row_replay[quad] = quad_valid[quad] && quad_kind[quad] == 2'd1;
    end

    if (|row_head_hit) begin
      row_pick = row_head_hit;
    end else if (row_replay == 2'b11) begin
      row_pick = row_last ? 2'b01 : 2'b10;
    end else if (|row_replay) begin
      row_pick = row_replay;
    end else if (quad_valid == 2'b11) begin
      row_pick = row_last ? 2'b01 : 2'b10;
    end else begin
      row_pick = quad_valid;
    end
  end

  // only a decoded line waits for the staging writer, and it holds the whole row behind it
  assign row_leave = row_valid && (row_kind != 2'd0 || line_ready);
  assign row_load = !row_valid || row_leave;
  assign quad_leave = row_load ? row_pick : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_last <= 1'b1;
    end else if (row_load) begin
      row_valid <= |quad_valid;
      if (|row_pick) begin
        row_last <= row_pick[1];
      end
    end
  end

  logic row_clk;

  pfe_clock_gate u_gate_row (
    .CLK(clk),
    .ENA(|quad_leave),
    .SE(scan_en),
    .GCLK(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_pick[1]) begin
      row_kind <= quad_kind[1];
      row_lane <= quad_lane[1];
      row_line <= quad_line[1];
      row_lane_select <= 8'd1 << quad_lane[1];
      row_line_select <= 64'd1 << quad_line[1];
      row_data <= quad_data[1];
      row_status <= quad_status[1];
      row_frame <= quad_frame[1];
    end else begin
      row_kind <= quad_kind[0];
      row_lane <= quad_lane[0];
      row_line <= quad_line[0];
      row_lane_select <= 8'd1 << quad_lane[0];
      row_line_select <= 64'd1 << quad_line[0];
      row_data <= quad_data[0];
      row_status <= quad_status[0];
      row_frame <= quad_frame[0];
    end
  end

  assign line_valid = row_valid && row_kind == 2'd0;
  assign line_frame = row_frame;

  assign x_valid = row_leave;
  assign x_kind = row_kind;
  assign x_lane = row_lane;
  assign x_line = row_line;
  assign x_lane_select = row_lane_select;
  assign x_line_select = row_line_select;
  assign x_data = row_data;
  assign x_status = row_status;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [7:0] doubled;
    logic [3:0] result;
    logic found;
    doubled = {request, request};
    result = '0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && doubled[int'(last) + step]) begin
        result[(int'(last) + step) % 4] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

endmodule
