// ============================================================================
// beam_reset_miter.sv    Beam miter with resets of the minimum length
// ============================================================================

module beam_reset_miter #(
  parameter int RESET_CYCLES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic         smp_edge,
  input  logic [255:0] smp_x,
  input  logic         wgt_half,
  input  logic         wgt_valid,
  input  logic [45:0]  wgt_rdata,
  input  logic [45:0]  idle_rdata
);

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  // Every core reset lasts at least the specified minimum, not only the one
  // at power-up, which beam_miter.sv leaves free after its first cycles
  logic [7:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 8'(RESET_CYCLES)) begin
      reset_cycles <= reset_cycles + 8'd1;
    end
  end

  always_comb begin
    if (reset_cycles != '0 && reset_cycles < 8'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Miter
  // --------------------------------------------------------------------------

  beam_miter #(
    .RESET_CYCLES (RESET_CYCLES)
  ) u_miter (
    .*
  );

endmodule
