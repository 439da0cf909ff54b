`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real TCLK_PERIOD = 10.0;
  localparam real LCLK_PERIOD = 1.0;
  localparam real MCLK_PERIOD = 0.714;
  localparam int MAX_CYCLES = 16384;
  localparam int WINDOW = 64;

  logic mclk = 1'b0;
  logic lclk = 1'b0;
  logic tclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kerava_pfe dut (
    .mclk(mclk),
    .lclk(lclk),
    .tclk(tclk),
    .rst_n(rst_n),
    .mpll_locked(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rdreq_valid(),
    .rdreq_ready(1'b0),
    .rdreq_addr(),
    .rdreq_tag(),
    .rdat_valid(1'b0),
    .rdat_data(512'd0),
    .rdat_tag(10'd0),
    .rdat_error(1'b0),
    .rdat_credit(),
    .rdat_flush(),
    .clksw_busy(),
    .clksw_sel(),
    .stg_valid(),
    .stg_ready(1'b0),
    .stg_data(),
    .stg_addr(),
    .stg_last(),
    .fill_valid(),
    .fill_ready(1'b0),
    .fill_data(),
    .fill_tag(),
    .fill_status(),
    .req_valid(1'b0),
    .req_ready(),
    .req_data(128'd0)
  );

  // functional clocks run through reset only
  bit functional_clocks = 1'b1;

  initial begin
    forever begin
      #(MCLK_PERIOD / 2.0);
      if (functional_clocks || mclk) mclk = ~mclk;
    end
  end

  initial begin
    forever begin
      #(LCLK_PERIOD / 2.0);
      if (functional_clocks || lclk) lclk = ~lclk;
    end
  end

  initial begin
    forever #(TCLK_PERIOD / 2.0) tclk = ~tclk;
  end

  // expected lengths, as the stitch cuts the scan flops into equal columns
  int scan_flops;
  int falling_flops;
  int expected [CHAINS];
  int longest;
  int cycles;

  // per-chain pattern
  logic [31:0] state [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // the delay and polarity at which scan_out of one chain repeats scan_in of another over the last window
  function automatic bit find_source(input int chain, input int source, output int delay, output bit inverted);
    logic [WINDOW-1:0] tail;
    logic [WINDOW-1:0] earlier;
    tail = seen[chain][cycles - WINDOW +: WINDOW];
    for (int candidate = 1; candidate <= cycles - WINDOW; candidate++) begin
      earlier = sent[source][cycles - WINDOW - candidate +: WINDOW];
      if (tail === earlier || tail === ~earlier) begin
        delay = candidate;
        inverted = tail !== earlier;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int failures = 0;

  task automatic check_chain(input int chain);
    int delay;
    int length;
    int source;
    int mismatches;
    int unknown;
    bit inverted;
    bit found;
    string verdict;

    found = find_source(chain, chain, delay, inverted);
    source = chain;
    for (int other = 0; other < CHAINS && !found; other++) begin
      if (other != chain) begin
        found = find_source(chain, other, delay, inverted);
        source = other;
      end
    end

    unknown = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(seen[chain][cycle]) && (!found || cycle >= delay)) unknown++;
    end

    if (!found) begin
      failures++;
      $display("chain %2d broken: scan_out follows no scan_in over the last %0d of %0d shift cycles, %0d unknown", chain, WINDOW, cycles, unknown);
      return;
    end

    // a chain that passes from falling-edge to rising-edge flops gains half a cycle, which the polarity tells
    length = delay;
    if (falling_flops > 0 && inverted != delay[0]) length = delay + 1;

    mismatches = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[source][cycle - delay] ^ inverted)) mismatches++;
    end

    verdict = "ok";
    if (source != chain) verdict = $sformatf("follows scan_in[%0d]", source);
    else if (mismatches != 0) verdict = $sformatf("%0d mismatches", mismatches);
    else if (unknown != 0) verdict = $sformatf("%0d unknown", unknown);
    else if (inverted != length[0]) verdict = "wrong polarity";
    else if (length != expected[chain]) verdict = $sformatf("expected %0d flops", expected[chain]);
    if (verdict != "ok") failures++;

    $display("chain %2d length %5d inverted %0d compared %5d cycles %s", chain, length, inverted, cycles - delay, verdict);
  endtask

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      $display("SCAN SHIFT FAIL no scan flop count given");
      $fatal(1, "scan shift not run");
    end
    if (!$value$plusargs("falling_flops=%d", falling_flops)) falling_flops = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = (chain + 1) * scan_flops / CHAINS - chain * scan_flops / CHAINS;
      if (expected[chain] > longest) longest = expected[chain];
    end

    // long enough to see a chain of twice the expected length
    cycles = 2 * longest + 2 * WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL %0d shift cycles needed, %0d stored", cycles, MAX_CYCLES);
      $fatal(1, "scan shift not run");
    end

    // reset on the functional clock
    repeat (20) @(posedge lclk);
    rst_n = 1'b1;
    repeat (20) @(posedge lclk);

    // test_mode and scan_en move with tclk and lclk both low, so the clock mux makes no short phase
    @(negedge tclk);
    @(negedge lclk);
    #0.1;
    test_mode = 1'b1;
    repeat (10) @(posedge lclk);
    @(negedge tclk);
    @(negedge lclk);
    #0.1;
    scan_en = 1'b1;
    functional_clocks = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
    end

    // scan_in moves a quarter period after the rising edge, scan_out is sampled a quarter before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge tclk);
      #(TCLK_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(TCLK_PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    $display("FIGURE scan_flops %0d", scan_flops);
    $display("FIGURE shift_cycles %0d", cycles);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL in %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
