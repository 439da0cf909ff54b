`timescale 1ns/1ps

module reset_tb;

  localparam int LANES = 4;
  localparam real MCLK_PERIOD = 0.714;
  localparam real LCLK_PERIOD = 1.0;
  localparam real TCLK_PERIOD = 10.0;
  localparam int POWER_UP_CYCLES = 4;
  localparam int RESET_CYCLES = 12;
  localparam int RESET_SETTLE_CYCLES = 2;
  localparam int CHECK_CYCLES = 400;
  localparam int SWITCH_LIMIT = 8;

  logic mclk = 1'b0;
  logic lclk = 1'b0;
  logic tclk = 1'b0;
  logic rst_n = 1'b0;
  logic mpll_locked = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  logic clksw_busy;
  logic clksw_sel;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [127:0] req_data = 'x;

  logic rdreq_valid;
  logic rdreq_ready = 1'b1;
  logic [45:0] rdreq_addr;
  logic [9:0] rdreq_tag;

  logic rdat_valid = 1'b0;
  logic [511:0] rdat_data = 'x;
  logic [9:0] rdat_tag = 'x;
  logic rdat_error = 'x;
  logic [LANES-1:0] rdat_credit;
  logic rdat_flush;

  logic stg_valid;
  logic stg_ready = 1'b1;
  logic [511:0] stg_data;
  logic [45:0] stg_addr;
  logic stg_last;

  logic fill_valid;
  logic fill_ready = 1'b1;
  logic [511:0] fill_data;
  logic [11:0] fill_tag;
  logic [3:0] fill_status;

  kerava_pfe dut (.*);

  // clocks
  always #(LCLK_PERIOD / 2.0) lclk = ~lclk;
  always #(TCLK_PERIOD / 2.0) tclk = ~tclk;

  // mclk, asynchronous to lclk
  initial begin
    #0.101;
    forever #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  end

  // port table
  typedef enum {CLOCK, RESET, CONTROL_IN, DATA_IN, CONTROL_OUT, DATA_OUT} port_class_e;

  localparam int NONE = -1;

  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int samples = 0;
  string port_class [string];
  string failure [string];
  int failure_count [string];

  function automatic void fail(string name, string message);
    if (!failure.exists(name)) begin
      failure[name] = $sformatf("%s at %0.3f ns", message, $realtime);
      failure_count[name] = 0;
    end
    failure_count[name]++;
  endfunction

  // a payload is judged only while its valid is high
  function automatic void port(string name, port_class_e kind, logic [511:0] value = '0,
                               logic valid = 1'b0, int reset_level = NONE);
    port_class[name] = kind.name();
    if (!checking) return;
    case (kind)
      CONTROL_IN: begin
        if ($isunknown(value)) fail(name, "unknown input");
      end
      CONTROL_OUT: begin
        if ($isunknown(value)) fail(name, "unknown");
        else if (in_reset && reset_level != NONE && value != 512'(reset_level))
          fail(name, $sformatf("%0d during reset, expected %0d", value, reset_level));
      end
      DATA_OUT: begin
        if (valid === 1'b1 && $isunknown(value)) fail(name, "unknown while its valid is high");
      end
      default: ;
    endcase
  endfunction

  function automatic void sample_ports();
    // clocks, reset and test
    port("mclk", CLOCK);
    port("lclk", CLOCK);
    port("tclk", CLOCK);
    port("rst_n", RESET);
    port("mpll_locked", CONTROL_IN, mpll_locked);
    port("test_mode", CONTROL_IN, test_mode);
    port("scan_en", CONTROL_IN, scan_en);
    port("scan_in", DATA_IN);

    // control inputs, held idle
    port("req_valid", CONTROL_IN, req_valid);
    port("rdreq_ready", CONTROL_IN, rdreq_ready);
    port("rdat_valid", CONTROL_IN, rdat_valid);
    port("stg_ready", CONTROL_IN, stg_ready);
    port("fill_ready", CONTROL_IN, fill_ready);

    // data inputs, unknown
    port("req_data", DATA_IN);
    port("rdat_data", DATA_IN);
    port("rdat_tag", DATA_IN);
    port("rdat_error", DATA_IN);

    // control outputs
    port("req_ready", CONTROL_OUT, req_ready, .reset_level(0));
    port("rdreq_valid", CONTROL_OUT, rdreq_valid, .reset_level(0));
    port("rdat_credit", CONTROL_OUT, rdat_credit, .reset_level(0));
    port("rdat_flush", CONTROL_OUT, rdat_flush, .reset_level(1));
    port("stg_valid", CONTROL_OUT, stg_valid, .reset_level(0));
    port("fill_valid", CONTROL_OUT, fill_valid, .reset_level(0));
    port("fill_status", CONTROL_OUT, fill_status);
    port("clksw_busy", CONTROL_OUT, clksw_busy, .reset_level(0));
    port("clksw_sel", CONTROL_OUT, clksw_sel, .reset_level(0));

    // payloads
    port("rdreq_addr", DATA_OUT, rdreq_addr, rdreq_valid);
    port("rdreq_tag", DATA_OUT, rdreq_tag, rdreq_valid);
    port("stg_data", DATA_OUT, stg_data, stg_valid);
    port("stg_addr", DATA_OUT, stg_addr, stg_valid);
    port("stg_last", DATA_OUT, stg_last, stg_valid);
    port("fill_data", DATA_OUT, fill_data, fill_valid);
    port("fill_tag", DATA_OUT, fill_tag, fill_valid);

    // scan chain output, defined only while shifting
    port("scan_out", DATA_OUT, scan_out, test_mode & scan_en);
  endfunction

  always @(negedge lclk or negedge mclk) begin
    sample_ports();
    if (checking) samples++;
  end

  // reset sequence
  bit left_reset = 1'b0;

  always @(negedge lclk) begin
    if (checking && !in_reset && req_ready === 1'b1 && rdat_flush === 1'b0) left_reset = 1'b1;
  end

  // the reset levels hold from two lclk cycles after the fall, or from a few cycles into power-up
  task automatic reset_engine(int settle_cycles);
    rst_n = 1'b0;
    #(settle_cycles * LCLK_PERIOD + 0.001);
    checking = 1'b1;
    in_reset = 1'b1;
    sample_ports();
    repeat (RESET_CYCLES) @(negedge lclk);
    #0.213;
    in_reset = 1'b0;
    left_reset = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic expect_left_reset(string when);
    if (!left_reset) fail("req_ready", $sformatf("engine still in reset %s", when));
  endtask

  // one CLOCK_SELECT write toward MCLK, sent once req_ready has been high for longer than its latency
  task automatic select_mclk();
    int ready_cycles = 0;
    while (ready_cycles < 4) begin
      @(negedge lclk);
      ready_cycles = req_ready === 1'b1 ? ready_cycles + 1 : 0;
    end
    req_valid = 1'b1;
    req_data = '0;
    req_data[127] = 1'b1;
    req_data[39:32] = 8'h00;
    req_data[31:0] = 32'd1;
    @(negedge lclk);
    req_valid = 1'b0;
    req_data = 'x;
    repeat (SWITCH_LIMIT) @(negedge lclk);
    if (clksw_sel !== 1'b1 || clksw_busy !== 1'b0) fail("clksw_sel", "no switch to MCLK");
  endtask

  initial begin
    // power-up in reset
    reset_engine(POWER_UP_CYCLES);
    repeat (CHECK_CYCLES) @(negedge lclk);
    expect_left_reset("after power-up");

    // fast mode
    select_mclk();
    repeat (CHECK_CYCLES) @(negedge mclk);

    // asynchronous resets in each mode
    #0.089;
    reset_engine(RESET_SETTLE_CYCLES);
    repeat (CHECK_CYCLES) @(negedge lclk);
    expect_left_reset("after the reset in fast mode");

    #0.431;
    reset_engine(RESET_SETTLE_CYCLES);
    repeat (CHECK_CYCLES) @(negedge lclk);
    expect_left_reset("after the reset in alternate mode");

    report();
    $finish;
  end

  // one line per failing port
  function automatic void report();
    int control = 0;
    foreach (port_class[name]) begin
      $display("PORT %s %s", name, port_class[name]);
      if (port_class[name] == "CONTROL_OUT") control++;
    end
    $display("INFO %0d ports, %0d control outputs, %0d samples", port_class.num(), control, samples);
    foreach (failure[name]) begin
      $display("RESET FAIL %s: %s (%0d samples)", name, failure[name], failure_count[name]);
    end
    if (failure.num() != 0) $fatal(1, "RESET FAIL failing ports: %0d", failure.num());
    $display("RESET PASS");
  endfunction

endmodule
