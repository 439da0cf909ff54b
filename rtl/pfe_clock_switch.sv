module pfe_clock_switch (
  input  logic mclk,
  input  logic lclk,
  input  logic tclk,
  input  logic mclk_rst,
  input  logic lclk_rst,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mpll_locked,

  output logic core_clk,

  input  logic clk,
  input  logic rst,
  input  logic cfg_clock_valid,
  input  logic cfg_clock_mclk,
  output logic quiesce,
  output logic clksw_busy,
  output logic clksw_sel,
  output logic port_hold
);

  logic mpll_locked_sync;
  logic target_mclk;
  logic accept;
  logic start;
  logic done;
  logic mclk_on;
  logic lclk_on;

  // quiesce sequencer
  pfe_sync u_sync_mpll_locked (
    .clk(clk),
    .rst(1'b0),
    .d(mpll_locked),
    .q(mpll_locked_sync)
  );

  assign accept = cfg_clock_valid & ~clksw_busy & ~test_mode;
  assign start = accept & (cfg_clock_mclk != clksw_sel) & (mpll_locked_sync | ~cfg_clock_mclk);

  // the new side reports itself on only while the core clock is stopped, so this needs no synchronizer
  assign done = clksw_busy & (target_mclk ? mclk_on : lclk_on);

  // quiesce rises with the decision, one cycle ahead of clksw_busy, so that no transfer starts while busy is seen
  assign quiesce = start | clksw_busy;

  // intake holds a second CLOCK_SELECT until busy falls
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(cfg_clock_valid && clksw_busy))
        else $error("CLOCK_SELECT passed on during a switch");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clksw_busy <= 1'b0;
      clksw_sel <= 1'b0;
      target_mclk <= 1'b0;
    end else if (test_mode) begin
      clksw_busy <= 1'b0;
      clksw_sel <= 1'b0;
      target_mclk <= 1'b0;
    end else begin
      if (start) begin
        clksw_busy <= 1'b1;
        target_mclk <= cfg_clock_mclk;
      end else if (done) begin
        clksw_busy <= 1'b0;
        clksw_sel <= target_mclk;
      end
    end
  end

  // one more cycle on the old clock before the synchronizers see the request
  logic switch_mclk;
  logic want_mclk;
  logic want_lclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_mclk <= 1'b0;
    end else begin
      switch_mclk <= target_mclk;
    end
  end

  // test mode is static and forces lclk ahead of the synchronizers
  assign want_mclk = switch_mclk & ~test_mode;
  assign want_lclk = ~want_mclk;

  // mclk side
  logic want_mclk_sync;
  logic lclk_on_at_mclk;
  logic enable_mclk;
  logic gated_mclk;
  logic mclk_hold;
  logic long_reset;
  logic [3:0] lclk_reset_age;

  // reset goes through the select synchronizer, so the side turns off on its own clock as in a switch
  pfe_sync u_sync_want_mclk (
    .clk(mclk),
    .rst(mclk_hold),
    .d(want_mclk & ~mclk_rst),
    .q(want_mclk_sync)
  );

  pfe_sync #(.RESET_VALUE(1'b1)) u_sync_lclk_on (
    .clk(mclk),
    .rst(mclk_hold),
    .d(lclk_on),
    .q(lclk_on_at_mclk)
  );

  assign enable_mclk = want_mclk_sync & ~lclk_on_at_mclk;

  // the side is held in reset only once it is off, when the enable can be high only in the high phase in which it
  // rose and the gate's latch is closed. an mclk that does not run is overridden after four lclk cycles of reset,
  // more than a running mclk needs to turn the side off
  assign long_reset = mclk_rst & lclk_reset_age[3];
  assign mclk_hold = long_reset | (mclk_rst & ~mclk_on);

  // the side's state is taken on the falling edge, when the gate's latch takes the same enable
  always_ff @(negedge mclk or posedge long_reset) begin
    if (long_reset) begin
      mclk_on <= 1'b0;
    end else begin
      mclk_on <= enable_mclk;
    end
  end

  pfe_clock_gate u_gate_mclk (
    .CLK(mclk),
    .ENA(enable_mclk),
    .SE(1'b0),
    .GCLK(gated_mclk)
  );

  // lclk side
  logic want_lclk_sync;
  logic mclk_on_at_lclk;
  logic enable_lclk;
  logic gated_lclk;

  pfe_sync u_sync_want_lclk (
    .clk(lclk),
    .rst(1'b0),
    .d(want_lclk),
    .q(want_lclk_sync)
  );

  // set while the mclk side is on in reset, so that a sample taken before it turned on is not trusted
  pfe_sync #(.RESET_VALUE(1'b1)) u_sync_mclk_on (
    .clk(lclk),
    .rst(lclk_rst & mclk_on),
    .d(mclk_on),
    .q(mclk_on_at_lclk)
  );

  // reset selects lclk from the first lclk edge in reset, and the side still waits for the mclk side to be off.
  // the first flop of the age takes the asserted reset alone, and its value has the high phase to settle before the
  // gate's latch opens
  assign enable_lclk = (want_lclk_sync | lclk_reset_age[0]) & ~mclk_on_at_lclk;

  // set at once, which keeps the mclk side off in reset
  always_ff @(negedge lclk or posedge lclk_rst) begin
    if (lclk_rst) begin
      lclk_on <= 1'b1;
    end else begin
      lclk_on <= enable_lclk;
    end
  end

  pfe_clock_gate u_gate_lclk (
    .CLK(lclk),
    .ENA(enable_lclk),
    .SE(1'b0),
    .GCLK(gated_lclk)
  );

  // lclk cycles in reset
  always_ff @(posedge lclk) begin
    lclk_reset_age <= {lclk_reset_age[2:0], lclk_rst};
  end

  // the port flops take the core reset only at a core edge, and the core clock can still be at the start of reset, so
  // the control ports are held at their reset values from the first lclk edge in reset until the core reset's release.
  // the hold falls with the core reset itself, and its lclk flop is cleared only once the release has been seen
  logic core_reset_at_lclk;
  logic lclk_port_hold;

  pfe_sync #(.RESET_VALUE(1'b1)) u_sync_core_reset (
    .clk(lclk),
    .rst(lclk_rst),
    .d(rst),
    .q(core_reset_at_lclk)
  );

  always_ff @(posedge lclk) begin
    lclk_port_hold <= lclk_rst | (lclk_port_hold & core_reset_at_lclk);
  end

  // scan shift runs the core on tclk and loads every flop, so the hold is off in scan shift alone. the gate's B pin is
  // held in the shift timing, as the test clock multiplexer's select pins are, so that scan_en is not timed through it
  logic shift;
  logic shift_n;
  logic hold_in_reset;

  assign shift = test_mode & scan_en;
  assign shift_n = ~shift;
  assign hold_in_reset = rst & lclk_port_hold;

  AND2x2_ASAP7_75t_R u_port_hold (
    .A(hold_in_reset),
    .B(shift_n),
    .Y(port_hold)
  );

  // join and test clock
  logic switched_clk;

  OR2x2_ASAP7_75t_R u_clock_join (
    .A(gated_mclk),
    .B(gated_lclk),
    .Y(switched_clk)
  );

  AO22x2_ASAP7_75t_R u_core_clock_mux (
    .A1(tclk),
    .A2(shift),
    .B1(switched_clk),
    .B2(shift_n),
    .Y(core_clk)
  );

endmodule
