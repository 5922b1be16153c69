// ============================================================================
// lbf_slot_tb.sv    Update, weight job and slot lengths
// ============================================================================

module lbf_slot_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  GROUP_QUIET    = 300;
  localparam int  MAX_BEATS      = 1 << 14;
  localparam int  MAX_OPS        = 1 << 10;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  ERROR_LIMIT    = 20;
  localparam real PCLK_PERIOD_NS = 4.0;

  real   core_period  = 0.8;
  real   pclk_phase   = 1.3;
  real   watchdog_us  = 1000.0;
  string cases_folder = "tests/cases";
  string case_name    = "workload";

  // Bounds in clk_core cycles, and the tick spacing of D = 16 at one beat
  // every 16 cycles
  int update_bound = 107;
  int job_bound    = 114;
  int slot_bound   = 222;
  int tick_cycles  = 256;

  bit settings_read = 1'b0;

  initial begin : settings
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("update_bound=%d", update_bound));
    void'($value$plusargs("job_bound=%d", job_bound));
    void'($value$plusargs("slot_bound=%d", slot_bound));
    void'($value$plusargs("tick_cycles=%d", tick_cycles));
    settings_read = 1'b1;
  end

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
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int cycle = 0;

  initial begin : core_clock
    int high_ps;
    int low_ps;
    wait (settings_read);
    high_ps = $rtoi(core_period * 500.0 + 0.5);
    low_ps  = $rtoi(core_period * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk_core = 1'b1;
      #(high_ps * 1ps);
      clk_core = 1'b0;
    end
  end

  initial begin : register_clock
    wait (settings_read);
    #(pclk_phase * 1ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0 * 1ns);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0 * 1ns);
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int error_count = 0;
  bit run_over    = 1'b0;

  task automatic finish_run();
    run_over = 1'b1;
    #1ps;
    if (error_count == 0) $display("SLOT BOUND PASS");
    else $display("SLOT BOUND FAIL %0d errors", error_count);
    $finish;
  endtask

  // The run goes on past the first errors, so that it still prints its figures
  task automatic fail(string message);
    if (run_over) return;
    error_count = error_count + 1;
    if (error_count <= ERROR_LIMIT) $display("ERROR at clk_core cycle %0d: %s", cycle, message);
  endtask

  initial begin : watchdog
    wait (settings_read);
    #(watchdog_us * 1us);
    fail($sformatf("the run did not end within %0.0f us", watchdog_us));
    finish_run();
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [271:0] beat_mem  [MAX_BEATS];
  logic [95:0]  op_mem    [MAX_OPS];
  logic [31:0]  count_mem [3];

  int beat_count = 0;
  int op_count   = 0;

  function automatic int op_before(int index);
    return int'(op_mem[index][95:64]);
  endfunction

  task automatic load_case();
    string folder = {cases_folder, "/", case_name, "/"};
    count_mem[0] = '1;
    count_mem[1] = '1;
    $readmemh({folder, "counts.hex"}, count_mem);
    if (count_mem[0] === '1 || count_mem[1] === '1 || count_mem[0] > MAX_BEATS || count_mem[1] > MAX_OPS) begin
      fail($sformatf("case %s: %scounts.hex is missing or out of range", case_name, folder));
      finish_run();
    end
    beat_count = int'(count_mem[0]);
    op_count   = int'(count_mem[1]);
    for (int i = 0; i < op_count; i++) op_mem[i] = '1;
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "ops.hex"}, op_mem);
    if (op_count > 0 && op_mem[op_count - 1] === '1) begin
      fail($sformatf("case %s: ops.hex is short", case_name));
      finish_run();
    end
    $display("case %s: %0d beats, %0d ops, clk_core period %0.3f ns", case_name, beat_count, op_count, core_period);
  endtask

  // ==========================================================================
  // Stream and APB
  // ==========================================================================

  int last_drive_cycle = 0;

  task automatic wait_core_cycle(int target);
    do @(negedge clk_core); while (cycle < target);
  endtask

  task automatic drive_beat(logic [255:0] data, logic user);
    s_axis_tvalid    = 1'b1;
    s_axis_tdata     = data;
    s_axis_tuser     = user;
    last_drive_cycle = cycle;
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
  endtask

  // Same phases as the testbench: setup and access start at falling edges
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'h0;

    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      waits = waits + 1;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer of %h did not complete", address));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic run_op(int index);
    logic [15:0] kind    = op_mem[index][63:48];
    logic [11:0] address = op_mem[index][43:32];
    logic [31:0] data    = op_mem[index][31:0];
    logic [31:0] value;
    logic        error;
    apb_transfer(kind == 16'd1, address, data, value, error);
    case (kind)
      16'd1: ;
      16'd2: if (error !== 1'b0 || value !== data)
               fail($sformatf("op %0d: read of %h gave %h pslverr %b, expected %h", index, address, value, error, data));
      16'd3: $display("op %0d: read %h = %h", index, address, value);
      default: if (error !== 1'b1)
               fail($sformatf("op %0d: read of %h gave no pslverr", index, address));
    endcase
  endtask

  task automatic play_case();
    int op     = 0;
    int target = cycle;
    for (int beat = 0; beat <= beat_count; beat++) begin
      if (op < op_count && op_before(op) == beat) begin
        wait_core_cycle(last_drive_cycle + GROUP_QUIET);
        while (op < op_count && op_before(op) == beat) begin
          run_op(op);
          op = op + 1;
        end
        wait_core_cycle(cycle + GROUP_QUIET);
        target = cycle;
      end
      if (beat == beat_count) break;

      target = target + int'(beat_mem[beat][271:257]);
      wait_core_cycle(target);
      drive_beat(beat_mem[beat][255:0], beat_mem[beat][256]);
    end
  endtask

  // ==========================================================================
  // Slot monitor
  // ==========================================================================

  // Engine strobes, read at the falling edge of each cycle
  logic tick;
  logic update_start;
  logic update_done;
  logic updated;
  logic skipped;
  logic inverse_write;
  logic job_start;
  logic job_done;
  logic engine_active;

  assign tick          = dut.u_sched.tick;
  assign update_start  = dut.u_sched.u_update_ctrl.start_update;
  assign update_done   = dut.u_sched.u_update_ctrl.done;
  assign updated       = dut.u_sched.u_update_ctrl.updated;
  assign skipped       = dut.u_sched.u_update_ctrl.skipped;
  assign inverse_write = dut.u_sched.inv0_wen | dut.u_sched.inv1_wen;
  assign job_start     = dut.u_sched.u_weight_ctrl.start;
  assign job_done      = dut.u_sched.u_weight_ctrl.done;
  assign engine_active = dut.u_sched.u_update_ctrl.run_update | dut.u_sched.u_update_ctrl.run_reseed
                       | dut.u_sched.u_weight_ctrl.running | dut.u_sched.weight_pending_q;

  int ticks         = 0;
  int updates       = 0;
  int reseeds       = 0;
  int skips         = 0;
  int jobs          = 0;
  int full_slots    = 0;
  int spacing_min   = 1 << 30;
  int spacing_max   = 0;

  int tick_cycle    = -1;
  int update_begin  = -1;
  int job_begin     = -1;
  int last_write    = -1;
  int last_active   = -1;
  bit slot_update   = 1'b0;
  bit slot_job      = 1'b0;

  // Longest of each, with the tick where it was seen
  int write_max     = 0;
  int run_max       = 0;
  int done_max      = 0;
  int job_max       = 0;
  int slot_max      = 0;
  int write_max_at  = -1;
  int run_max_at    = -1;
  int job_max_at    = -1;
  int slot_max_at   = -1;

  task automatic check_bound(string what, int cycles, int bound);
    if (cycles > bound)
      fail($sformatf("tick %0d: %s took %0d cycles, over its bound of %0d", ticks - 1, what, cycles, bound));
  endtask

  task automatic close_slot();
    int length;
    if (tick_cycle < 0 || last_active < tick_cycle) return;
    length = last_active - tick_cycle;
    if (slot_update && slot_job) full_slots = full_slots + 1;
    if (length > slot_max) begin
      slot_max    = length;
      slot_max_at = ticks - 1;
    end
    check_bound("slot, tick to end of the weight job", length, slot_bound);
  endtask

  always @(negedge clk_core) begin : slot_monitor
    if (rst_core_n === 1'b1 && !run_over) begin
      if (tick === 1'b1) begin
        if (engine_active !== 1'b0) fail($sformatf("tick %0d arrived while the slot before it was running", ticks));
        if (dut.u_sched.cfg_decim_m1 !== 8'd15 && ticks > 0)
          fail($sformatf("tick %0d: D is %0d, not 16", ticks, dut.u_sched.cfg_decim_m1 + 1));
        close_slot();
        if (tick_cycle >= 0) begin
          if (cycle - tick_cycle < spacing_min) spacing_min = cycle - tick_cycle;
          if (cycle - tick_cycle > spacing_max) spacing_max = cycle - tick_cycle;
        end
        tick_cycle  = cycle;
        last_active = -1;
        slot_update = 1'b0;
        slot_job    = 1'b0;
        ticks       = ticks + 1;
      end

      if (engine_active === 1'b1) last_active = cycle;
      if (inverse_write === 1'b1) last_write = cycle;

      if (update_start === 1'b1) begin
        update_begin = cycle;
        last_write   = -1;
      end

      if (update_done === 1'b1) begin
        if (updated === 1'b1) begin
          updates     = updates + 1;
          slot_update = 1'b1;
          if (last_write < update_begin) fail($sformatf("tick %0d: update without an inverse write", ticks - 1));
          if (last_write - tick_cycle > write_max) begin
            write_max    = last_write - tick_cycle;
            write_max_at = ticks - 1;
          end
          if (cycle - update_begin > run_max) begin
            run_max    = cycle - update_begin;
            run_max_at = ticks - 1;
          end
          if (cycle - tick_cycle > done_max) done_max = cycle - tick_cycle;
          check_bound("update, tick to last inverse write", last_write - tick_cycle, update_bound);
          check_bound("update, start to done", cycle - update_begin, update_bound);
        end else if (skipped === 1'b1) begin
          skips = skips + 1;
        end else begin
          reseeds = reseeds + 1;
        end
      end

      if (job_start === 1'b1) begin
        job_begin = cycle;
        slot_job  = 1'b1;
      end
      if (job_done === 1'b1) begin
        jobs = jobs + 1;
        if (cycle - job_begin > job_max) begin
          job_max    = cycle - job_begin;
          job_max_at = ticks - 1;
        end
        check_bound("weight job, start to done", cycle - job_begin, job_bound);
      end
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    wait (settings_read);
    load_case();

    fork
      begin
        repeat (128) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (32) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (40) @(negedge pclk);

    play_case();
    wait_core_cycle(last_drive_cycle + GROUP_QUIET);
    close_slot();
    tick_cycle = -1;

    // Without these the bounds would hold on an idle engine
    if (updates == 0 || jobs == 0 || full_slots == 0)
      fail($sformatf("the case ran %0d updates, %0d weight jobs and %0d slots with both", updates, jobs, full_slots));
    if (spacing_min != tick_cycles || spacing_max != tick_cycles)
      fail($sformatf("ticks %0d to %0d cycles apart, expected %0d", spacing_min, spacing_max, tick_cycles));

    $display("slots: %0d ticks, %0d updates, %0d reseeds, %0d skips, %0d weight jobs, %0d slots with an update and a weight job",
             ticks, updates, reseeds, skips, jobs, full_slots);
    $display("tick spacing: %0d to %0d cycles", spacing_min, spacing_max);
    $display("update, tick to last inverse write: %0d cycles at most (tick %0d), bound %0d", write_max, write_max_at, update_bound);
    $display("update, start to done: %0d cycles at most (tick %0d), bound %0d", run_max, run_max_at, update_bound);
    $display("update, tick to done: %0d cycles at most", done_max);
    $display("weight job, start to done: %0d cycles at most (tick %0d), bound %0d", job_max, job_max_at, job_bound);
    $display("slot, tick to end of the weight job: %0d cycles at most (tick %0d), bound %0d", slot_max, slot_max_at, slot_bound);
    finish_run();
  end

endmodule
