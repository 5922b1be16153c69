// ============================================================================
// fourstate_netlist_tb.sv    Netlist reset from unknown state
// ============================================================================

`timescale 1ns / 1ps

module fourstate_netlist_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD  = 0.909;
  localparam real PCLK_PERIOD  = 4.0;
  localparam int  ADDR_STATUS  = 12'h01C;
  localparam int  STATUS_RESET = 32'h0000_0004;
  localparam int  APB_WAITS    = 64;
  localparam int  REPORT_LIMIT = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic [255:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic         pclk          = 1'b0;
  logic         presetn       = 1'b0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en       = 1'b0;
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

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(PCLK_PERIOD / 2.0) pclk     = ~pclk;

  // ==========================================================================
  // Run lengths
  // ==========================================================================

  int  core_reset_cycles = 64;
  int  pclk_reset_cycles = 16;
  int  check_cycles      = 300;
  int  read_after        = 40;
  int  errors            = 0;
  int  core_samples      = 0;
  int  pclk_samples      = 0;
  bit  core_checking     = 1'b0;
  bit  pclk_checking     = 1'b0;
  bit  read_completing   = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("pclk_reset_cycles=%d", pclk_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
  end

  function automatic void report(string message);
    if (errors < REPORT_LIMIT) $display("error: %.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each pin is released at a falling edge once its clock has risen the
  // given number of times with the pin low
  initial begin : core_reset
    repeat (core_reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    core_checking = 1'b1;
  end

  initial begin : pclk_reset
    repeat (pclk_reset_cycles) @(posedge pclk);
    @(negedge pclk);
    presetn       = 1'b1;
    pclk_checking = 1'b1;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  always @(negedge clk_core) begin : core_outputs
    if (core_checking) begin
      core_samples++;
      if ($isunknown({m_axis_tvalid, m_axis_tuser}))
        report($sformatf("m_axis_tvalid %b m_axis_tuser %b unknown", m_axis_tvalid, m_axis_tuser));
      else if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0)
        report($sformatf("m_axis_tvalid %b m_axis_tuser %b with no input beat", m_axis_tvalid, m_axis_tuser));
      if (m_axis_tdata !== 64'h0)
        report($sformatf("m_axis_tdata %h while not valid, expected 0", m_axis_tdata));
    end
  end

  always @(negedge pclk) begin : pclk_outputs
    if (pclk_checking) begin
      pclk_samples++;
      if ($isunknown({apb_pready, apb_pslverr, irq}))
        report($sformatf("apb_pready %b apb_pslverr %b irq %b unknown", apb_pready, apb_pslverr, irq));
      else if (irq !== 1'b0)
        report("irq high with IRQ_MASK at its reset value");
      if (!read_completing && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
        report($sformatf("idle APB: apb_pready %b apb_pslverr %b apb_prdata %h, expected 0",
                         apb_pready, apb_pslverr, apb_prdata));
      if (scan_out !== 8'h00)
        report($sformatf("scan_out %b in functional mode, expected 0", scan_out));
    end
  end

  // ==========================================================================
  // Register checks
  // ==========================================================================

  // The include is written from the netlist. It sets REGISTERS and has one
  // function for each clock, which samples the QN pins of a register's flops
  // together. Each unknown register is reported once, past the report limit,
  // so that the log names all of them.
  int register_errors = 0;
  bit register_watched [string];
  bit register_flagged [string];

  function automatic void watch(string name, logic [1023:0] value);
    register_watched[name] = 1'b1;
    if ($isunknown(value) && !register_flagged.exists(name)) begin
      register_flagged[name] = 1'b1;
      register_errors++;
      errors++;
      $display("error: %.3f ns: %s unknown after reset", $realtime, name);
    end
  endfunction

`include "fourstate_registers.svh"

  always @(negedge clk_core) begin : core_registers
    if (core_checking) watch_clk_core();
  end

  always @(negedge pclk) begin : pclk_registers
    if (pclk_checking) watch_pclk();
  end

  // ==========================================================================
  // STATUS read
  // ==========================================================================

  logic [31:0] status;
  logic        status_error;

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waits = 0;

    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;

    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waits < APB_WAITS) begin
      if ($isunknown(apb_pready)) break;
      waits++;
      @(negedge pclk);
    end
    read_completing = 1'b1;
    data  = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1)
      report($sformatf("read of %h: apb_pready %b after %0d wait states", address, apb_pready, waits));

    @(negedge pclk);
    read_completing = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
  endtask

  initial begin : run
    wait (rst_core_n && presetn);
    repeat (read_after) @(posedge pclk);

    apb_read(ADDR_STATUS, status, status_error);
    if ($isunknown({status, status_error}))
      report($sformatf("STATUS read returned %h with pslverr %b", status, status_error));
    else if (status_error !== 1'b0 || status !== STATUS_RESET)
      report($sformatf("STATUS read returned %h with pslverr %b, expected %h", status, status_error, STATUS_RESET));

    repeat (check_cycles - read_after) @(posedge pclk);
    @(negedge pclk);

    // A register list that was cut short or never sampled must not pass
    if (register_watched.size() != REGISTERS)
      report($sformatf("%0d registers sampled, expected %0d", register_watched.size(), REGISTERS));

    $display("resets of %0d clk_core and %0d pclk cycles, %0d clk_core and %0d pclk cycles checked, STATUS %h",
             core_reset_cycles, pclk_reset_cycles, core_samples, pclk_samples, status);
    if (errors == 0)
      $display("FOURSTATE PASSED: no unknown or wrong output in %0d pclk cycles after reset, %0d registers known",
               pclk_samples, register_watched.size());
    else
      $error("FOURSTATE FAILED: %0d unknown or wrong output samples, %0d of %0d registers unknown after reset",
             errors - register_errors, register_errors, register_watched.size());
    $finish;
  end

endmodule
