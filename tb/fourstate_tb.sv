// ============================================================================
// fourstate_tb.sv    Reset from unknown state, outputs and registers known
// ============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD  = 0.909;
  localparam real PCLK_PERIOD  = 4.0;
  localparam int  ADDR_STATUS  = 12'h01C;
  localparam int  STATUS_RESET = 32'h0000_0004;
  localparam int  APB_WAITS    = 64;
  localparam int  REPORT_LIMIT = 10;
  localparam int  REGISTERS    = 200;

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

  // Every register that the RTL resets and both reset synchronizers, by
  // hierarchical name, outputs aside.
  // Each register is reported once, at the first sample that finds it unknown.
  int register_errors = 0;
  bit register_watched [string];
  bit register_flagged [string];

  function automatic void watch(string name, logic [511:0] value);
    register_watched[name] = 1'b1;
    if ($isunknown(value) && !register_flagged.exists(name)) begin
      register_flagged[name] = 1'b1;
      register_errors++;
      report($sformatf("%s unknown after reset", name));
    end
  endfunction

`define WATCH(path) watch(`"path`", dut.path);

  always @(negedge clk_core) begin : core_registers
    if (core_checking) begin
      // Reset synchronizer
      `WATCH(u_core_rst.meta)
      `WATCH(u_core_rst.rst_n)

      // Ingress
      `WATCH(u_ingress.beat_valid)
      `WATCH(u_ingress.gap)
      `WATCH(u_ingress.ready)
      `WATCH(u_ingress.decimation_count)
      `WATCH(u_ingress.smp_valid)
      `WATCH(u_ingress.smp_edge)
      `WATCH(u_ingress.smp_tick)
      `WATCH(u_ingress.st_samples)
      `WATCH(u_ingress.st_drops)
      `WATCH(u_ingress.st_flag_drop)

      // Covariance accumulator
      `WATCH(u_cov_acc.run)
      `WATCH(u_cov_acc.element)
      `WATCH(u_cov_acc.stage_valid)
      `WATCH(u_cov_acc.pass_first)
      `WATCH(u_cov_acc.pass_bank1)
      `WATCH(u_cov_acc.pass_done)
      `WATCH(u_cov_acc.active_bank)
      `WATCH(u_cov_acc.any_closed)
      `WATCH(u_cov_acc.window_count)
      `WATCH(u_cov_acc.st_windows)
      `WATCH(u_cov_acc.closed_trace)
      `WATCH(u_cov_acc.cov0_ren)
      `WATCH(u_cov_acc.cov1_ren)
      `WATCH(u_cov_acc.bank0_loaded)
      `WATCH(u_cov_acc.bank1_loaded)
      `WATCH(u_cov_acc.write_bank0)
      `WATCH(u_cov_acc.write_bank1)
      `WATCH(u_cov_acc.read_stage)
      `WATCH(u_cov_acc.win_rd_done)

      // Scheduler
      `WATCH(u_sched.cfg_decim_m1)
      `WATCH(u_sched.forget_m)
      `WATCH(u_sched.cfg_window_m1)
      `WATCH(u_sched.load_shift)
      `WATCH(u_sched.load_min)
      `WATCH(u_sched.steer0)
      `WATCH(u_sched.steer1)
      `WATCH(u_sched.enabled_q)
      `WATCH(u_sched.inv_valid_q)
      `WATCH(u_sched.edge_pending_q)
      `WATCH(u_sched.update_start_q)
      `WATCH(u_sched.reseed_start_q)
      `WATCH(u_sched.weight_start_q)
      `WATCH(u_sched.weight_pending_q)
      `WATCH(u_sched.weight_running_q)
      `WATCH(u_sched.clear_q)
      `WATCH(u_sched.auto_reseed_q)
      `WATCH(u_sched.auto_reseed_pending_q)
      `WATCH(u_sched.slot_cycle_q)
      `WATCH(u_sched.write_cycle_q)
      `WATCH(u_sched.st_ticks)
      `WATCH(u_sched.st_updates)
      `WATCH(u_sched.st_commit_tick)
      `WATCH(u_sched.st_command_tick)
      `WATCH(u_sched.st_skips)
      `WATCH(u_sched.st_flag_skip)
      `WATCH(u_sched.st_update_cycles)
      `WATCH(u_sched.inv0_ren)
      `WATCH(u_sched.inv1_ren)
      `WATCH(u_sched.read0_valid_q)
      `WATCH(u_sched.read1_valid_q)

      // Update lanes
      `WATCH(u_sched.u_lane0.operand_valid)
      `WATCH(u_sched.u_lane0.operand_first)
      `WATCH(u_sched.u_lane0.operand_last)
      `WATCH(u_sched.u_lane0.operand_conj)
      `WATCH(u_sched.u_lane0.operand_round)
      `WATCH(u_sched.u_lane0.operand_shift)
      `WATCH(u_sched.u_lane0.part_valid)
      `WATCH(u_sched.u_lane0.part_first)
      `WATCH(u_sched.u_lane0.part_last)
      `WATCH(u_sched.u_lane0.part_conj)
      `WATCH(u_sched.u_lane0.part_round)
      `WATCH(u_sched.u_lane0.part_shift)
      `WATCH(u_sched.u_lane0.product_valid)
      `WATCH(u_sched.u_lane0.product_first)
      `WATCH(u_sched.u_lane0.product_last)
      `WATCH(u_sched.u_lane0.product_conj)
      `WATCH(u_sched.u_lane0.product_round)
      `WATCH(u_sched.u_lane0.product_shift)
      `WATCH(u_sched.u_lane0.sum_valid)
      `WATCH(u_sched.u_lane0.sum_round)
      `WATCH(u_sched.u_lane0.sum_shift)
      `WATCH(u_sched.u_lane0.shifted_valid)
      `WATCH(u_sched.u_lane0.round_valid)
      `WATCH(u_sched.u_lane1.operand_valid)
      `WATCH(u_sched.u_lane1.operand_first)
      `WATCH(u_sched.u_lane1.operand_last)
      `WATCH(u_sched.u_lane1.operand_conj)
      `WATCH(u_sched.u_lane1.operand_round)
      `WATCH(u_sched.u_lane1.operand_shift)
      `WATCH(u_sched.u_lane1.part_valid)
      `WATCH(u_sched.u_lane1.part_first)
      `WATCH(u_sched.u_lane1.part_last)
      `WATCH(u_sched.u_lane1.part_conj)
      `WATCH(u_sched.u_lane1.part_round)
      `WATCH(u_sched.u_lane1.part_shift)
      `WATCH(u_sched.u_lane1.product_valid)
      `WATCH(u_sched.u_lane1.product_first)
      `WATCH(u_sched.u_lane1.product_last)
      `WATCH(u_sched.u_lane1.product_conj)
      `WATCH(u_sched.u_lane1.product_round)
      `WATCH(u_sched.u_lane1.product_shift)
      `WATCH(u_sched.u_lane1.sum_valid)
      `WATCH(u_sched.u_lane1.sum_round)
      `WATCH(u_sched.u_lane1.sum_shift)
      `WATCH(u_sched.u_lane1.shifted_valid)
      `WATCH(u_sched.u_lane1.round_valid)

      // Reciprocal, update and weight sequencers
      `WATCH(u_sched.u_recip.stage_valid)
      `WATCH(u_sched.u_update_ctrl.updating)
      `WATCH(u_sched.u_update_ctrl.reseeding)
      `WATCH(u_sched.u_update_ctrl.count)
      `WATCH(u_sched.u_update_ctrl.inv0_wen)
      `WATCH(u_sched.u_update_ctrl.inv1_wen)
      `WATCH(u_sched.u_update_ctrl.s_q)
      `WATCH(u_sched.u_update_ctrl.p_q)
      `WATCH(u_sched.u_weight_ctrl.busy)
      `WATCH(u_sched.u_weight_ctrl.count)
      `WATCH(u_sched.u_weight_ctrl.wgt_wen)
      `WATCH(u_sched.u_weight_ctrl.swap_pending)
      `WATCH(u_sched.u_weight_ctrl.countdown)
      `WATCH(u_sched.u_weight_ctrl.wgt_half)
      `WATCH(u_sched.u_weight_ctrl.wgt_valid)
      `WATCH(u_sched.u_weight_ctrl.swaps)
      `WATCH(u_sched.u_weight_ctrl.late_swaps)
      `WATCH(u_sched.u_weight_ctrl.flag_q0)
      `WATCH(u_sched.u_weight_ctrl.flag_q1)

      // Beam MAC
      `WATCH(u_beam.start)
      `WATCH(u_beam.start_edge)
      `WATCH(u_beam.read_active)
      `WATCH(u_beam.read_index)
      `WATCH(u_beam.data_valid)
      `WATCH(u_beam.weight_valid)
      `WATCH(u_beam.multiply_valid)
      `WATCH(u_beam.accumulate_valid)
      `WATCH(u_beam.beam0_done)
      `WATCH(u_beam.beam1_done)
      `WATCH(u_beam.beam1_edge)

      // Crossings, core side
      `WATCH(u_cdc.status_req_c)
      `WATCH(u_cdc.commit_ack_c)
      `WATCH(u_cdc.commit_pending)
      `WATCH(u_cdc.command_ack_c)
      `WATCH(u_cdc.command_pending)
      `WATCH(u_cdc.command_enable)
      `WATCH(u_cdc.command_reseed)
      `WATCH(u_cdc.command_clear)
      `WATCH(u_cdc.command_auto_reseed)
      `WATCH(u_cdc.win_busy_c)
      `WATCH(u_cdc.win_ack_c)
      `WATCH(u_cdc.win_rd_start)
      `WATCH(u_cdc.u_sync_apb_rst.meta)
      `WATCH(u_cdc.u_sync_apb_rst.q)
      `WATCH(u_cdc.u_sync_status_ack.meta)
      `WATCH(u_cdc.u_sync_status_ack.q)
      `WATCH(u_cdc.u_sync_commit_req.meta)
      `WATCH(u_cdc.u_sync_commit_req.q)
      `WATCH(u_cdc.u_sync_command_req.meta)
      `WATCH(u_cdc.u_sync_command_req.q)
      `WATCH(u_cdc.u_sync_win_req.meta)
      `WATCH(u_cdc.u_sync_win_req.q)
    end
  end

  always @(negedge pclk) begin : pclk_registers
    if (pclk_checking) begin
      // Reset synchronizer
      `WATCH(u_apb_rst.meta)
      `WATCH(u_apb_rst.rst_n)

      // Register file
      `WATCH(u_apb_regs.settle_count)
      `WATCH(u_apb_regs.win_wait)
      `WATCH(u_apb_regs.win_start_p)
      `WATCH(u_apb_regs.win_loaded)
      `WATCH(u_apb_regs.shadow_decim_m1)
      `WATCH(u_apb_regs.shadow_forget_m)
      `WATCH(u_apb_regs.shadow_window_m1)
      `WATCH(u_apb_regs.shadow_load_shift)
      `WATCH(u_apb_regs.shadow_load_min)
      `WATCH(u_apb_regs.shadow_steer0)
      `WATCH(u_apb_regs.shadow_steer1)
      `WATCH(u_apb_regs.irq_mask)
      `WATCH(u_apb_regs.win_addr_p)
      `WATCH(u_apb_regs.commit_start_p)
      `WATCH(u_apb_regs.command_start_p)
      `WATCH(u_apb_regs.command_enable_p)
      `WATCH(u_apb_regs.command_reseed_p)
      `WATCH(u_apb_regs.command_clear_p)
      `WATCH(u_apb_regs.command_auto_reseed_p)

      // Crossings, pclk side
      `WATCH(u_cdc.status_ack_p)
      `WATCH(u_cdc.status_live_p)
      `WATCH(u_cdc.status_mirror_p)
      `WATCH(u_cdc.commit_req_p)
      `WATCH(u_cdc.command_req_p)
      `WATCH(u_cdc.win_wait_p)
      `WATCH(u_cdc.win_req_p)
      `WATCH(u_cdc.win_done_p)
      `WATCH(u_cdc.win_error_p)
      `WATCH(u_cdc.u_sync_core_rst.meta)
      `WATCH(u_cdc.u_sync_core_rst.q)
      `WATCH(u_cdc.u_sync_status_req.meta)
      `WATCH(u_cdc.u_sync_status_req.q)
      `WATCH(u_cdc.u_sync_commit_ack.meta)
      `WATCH(u_cdc.u_sync_commit_ack.q)
      `WATCH(u_cdc.u_sync_command_ack.meta)
      `WATCH(u_cdc.u_sync_command_ack.q)
      `WATCH(u_cdc.u_sync_win_ack.meta)
      `WATCH(u_cdc.u_sync_win_ack.q)
    end
  end

`undef WATCH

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
