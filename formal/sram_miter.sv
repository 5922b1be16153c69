// ============================================================================
// sram_miter.sv    Register-file wrapper against its mutated copy
// ============================================================================

module sram_miter #(
  parameter int DATA_W = 46
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              ren,
  input  logic [4:0]        raddr,
  input  logic              wen,
  input  logic [4:0]        waddr,
  input  logic [DATA_W-1:0] wdata
);

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  logic [DATA_W-1:0] gold_rdata;
  logic [DATA_W-1:0] mutant_rdata;

  lbf_sram_32x46 #(
    .DATA_W  (DATA_W)
  ) u_gold (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (gold_rdata),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata)
  );

  lbf_sram_32x46_mutant #(
    .DATA_W  (DATA_W)
  ) u_mutant (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (mutant_rdata),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata)
  );

  // --------------------------------------------------------------------------
  // Power-up state
  // --------------------------------------------------------------------------

  // Every step of the solver is a point in time, and the clock and the inputs
  // may change at any step, so the gates and both macro clocks are checked
  // against any waveform, glitches of the inputs included
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic state_equal;

  assign state_equal = (u_gold.u_macro.mem == u_mutant.u_macro.mem) &
                       (u_gold.u_macro.rdata_out == u_mutant.u_macro.rdata_out) &
                       (u_gold.rclk == u_mutant.rclk) &
                       (u_gold.wclk == u_mutant.wclk);

  always_comb begin
    if (first) begin
      assume (state_equal);
    end
  end

  // --------------------------------------------------------------------------
  // Every output at every step
  // --------------------------------------------------------------------------

  // The macro leaves rdata unknown after an rclk edge with ren low, which
  // the solver resolves apart in the two copies, so rdata is compared only
  // while it holds a word read. Both copies power up with the same word.
  logic rdata_known = 1'b1;

  always_ff @(posedge u_gold.rclk) begin
    rdata_known <= ren;
  end

  always_comb begin
    if (rdata_known) begin
      assert (gold_rdata == mutant_rdata);
    end
  end

endmodule
