// Clock gate activity

// Bound to every clock gate cell of the block. The bench holds scan_en low, so a gated
// clock edge must follow an enable that the cell latched high. The sign-off command's
// design check refuses a bind into the design, so this file stays out of the sign-off
// bench and runs in make gate-activity-4.0 alone.
module clock_gate_activity (
  input logic clock,
  input logic enable,
  input logic gated_clock
);

  logic enable_latched;

  // Latch the enable while the clock is low, as the cell does
  always_latch
    if (!clock)
      enable_latched = enable;

  always @(posedge gated_clock)
    if (cringle_sm_tb.reset_acted && cringle_sm_tb.scan_en === 1'b0 && enable_latched !== 1'b1)
      cringle_sm_tb.fail($sformatf("%m: gated clock ran with its enable and scan_en low"));

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 clock_gate_activity u_activity (
  .clock       (CLK),
  .enable      (GATE),
  .gated_clock (GCLK)
);
