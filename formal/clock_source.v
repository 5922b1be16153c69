// ============================================================================
// clock_source.v    Free-running clock for proofs of gated units
// ============================================================================

// The clock toggles at every solver step, so that a gated unit sees a low
// phase, in which its clock-gate latch is open, before each rising edge
module clock_source (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
