// Clock gate cell model

// The enable is latched while the clock is low, as in the kit's cell, so that the
// proofs' clock gate pass can turn each gated register into one with a clock enable.
// Keep the bitwise AND below. The pass does not match a logical one, and the proof
// then stops on a derived clock.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE || SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
