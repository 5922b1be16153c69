// ============================================================================
// scan_flush_tb.sv    Scan chain flush of the stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  LEAD_ZEROS   = 16;
  localparam int  REPORT_LIMIT = 8;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic [255:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         pclk          = 1'b0;
  logic         presetn       = 1'b1;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en       = 1'b1;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  libourne_bf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks shift in phase, so every chain moves once a period
  always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
  always #(SHIFT_PERIOD / 2.0) pclk     = ~pclk;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A single one, then zeros, then 0011 repeating. The one fixes the
  // length and the repeating part moves both values through both edges.
  function automatic logic pattern_bit(int cycle);
    if (cycle == 0) return 1'b1;
    if (cycle < LEAD_ZEROS) return 1'b0;
    return ((cycle - LEAD_ZEROS) % 4) >= 2;
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  int chain_length [CHAINS];
  bit chain_inverts[CHAINS];
  int mismatches   [CHAINS];
  int unknowns     [CHAINS];
  int checked      [CHAINS];
  int margin       = 64;
  int cycles;
  int errors       = 0;
  int flops        = 0;

  initial begin : flush
    int   longest;
    bit   missing;
    logic expected;

    longest = 0;
    missing = 1'b0;
    void'($value$plusargs("margin=%d", margin));
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), chain_length[i])
          || !$value$plusargs($sformatf("chain_inverts_%0d=%%d", i), chain_inverts[i])) begin
        $display("error: no length or inversion given for chain %0d", i);
        missing = 1'b1;
      end
      longest = chain_length[i] > longest ? chain_length[i] : longest;
      flops   = flops + chain_length[i];
    end
    if (missing) begin
      $error("SCAN FLUSH FAILED: chain lengths missing");
      $finish;
    end
    cycles = longest + margin;

    // Shift, sampling each output before driving the next input bit
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= chain_length[i]) begin
          expected = pattern_bit(cycle - chain_length[i]) ^ chain_inverts[i];
          checked[i]++;
          if ($isunknown(scan_out[i])) begin
            if (unknowns[i] < REPORT_LIMIT)
              $display("unknown: chain %0d shift %0d scan_out %b, expected %b", i, cycle, scan_out[i], expected);
            unknowns[i]++;
          end else if (scan_out[i] !== expected) begin
            if (mismatches[i] < REPORT_LIMIT)
              $display("mismatch: chain %0d shift %0d scan_out %b, expected %b", i, cycle, scan_out[i], expected);
            mismatches[i]++;
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern_bit(cycle);
      @(negedge clk_core);
    end

    // The output AND closes with scan_en low
    scan_en = 1'b0;
    #1;
    if (scan_out !== 8'h00) begin
      $display("mismatch: scan_out %b with scan_en low, expected 0", scan_out);
      errors++;
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %5d flops, %s, %0d shifts checked, %0d mismatches, %0d unknown",
               i, chain_length[i], chain_inverts[i] ? "inverting" : "non-inverting",
               checked[i], mismatches[i], unknowns[i]);
      errors = errors + mismatches[i] + unknowns[i];
    end

    if (errors == 0)
      $display("SCAN FLUSH PASSED: %0d chains, %0d flops, %0d shifts", CHAINS, flops, cycles);
    else
      $error("SCAN FLUSH FAILED: %0d wrong or unknown scan_out samples", errors);
    $finish;
  end

endmodule
