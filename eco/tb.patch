--- a/tb/lbf_tb_pkg.sv
+++ b/tb/lbf_tb_pkg.sv
@@ -49,11 +49,13 @@
   localparam int STATUS_COMMIT_BUSY  = 8;
   localparam int STATUS_COMMAND_BUSY = 9;
   localparam int STATUS_CORE_RESET   = 10;
+  localparam int STATUS_AUTO_RESEED  = 11;
 
   // CONTROL bits
-  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
-  localparam logic [31:0] CONTROL_RESEED = 32'h2;
-  localparam logic [31:0] CONTROL_CLEAR  = 32'h4;
+  localparam logic [31:0] CONTROL_ENABLE      = 32'h1;
+  localparam logic [31:0] CONTROL_RESEED      = 32'h2;
+  localparam logic [31:0] CONTROL_CLEAR       = 32'h4;
+  localparam logic [31:0] CONTROL_AUTO_RESEED = 32'h8;
 
   typedef enum logic [1:0] {
     ACCESS_NONE,
--- a/tb/lbf_tb.sv
+++ b/tb/lbf_tb.sv
@@ -45,7 +45,8 @@
 
   typedef enum int {
     AUX_NONE,
-    AUX_PRESETN
+    AUX_PRESETN,
+    AUX_RESEED_WATCH
   } aux_t;
 
   typedef enum int {
@@ -115,8 +116,13 @@
   real   core_period   = 0.909;
   real   pclk_phase    = 0.0;
   real   watchdog_us   = 3000.0;
+  int    error_limit   = ERROR_LIMIT;
   bit    run_selected  = 1'b0;
 
+  // The ECO 1 copy holds the release cases and its own, and the bench runs
+  // from the project root, so the copy's folder is the default
+  string cases_folder  = "build/eco1/src/tests/cases";
+
   function automatic real phase_of(string name, int beat_spacing);
     int sum = beat_spacing * 131;
     for (int i = 0; i < name.len(); i++) sum = sum + (i + 7) * name[i];
@@ -130,6 +136,8 @@
     pclk_phase = phase_of(test_name, spacing);
     void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
     void'($value$plusargs("watchdog_us=%f", watchdog_us));
+    void'($value$plusargs("cases=%s", cases_folder));
+    void'($value$plusargs("error_limit=%d", error_limit));
     run_selected = 1'b1;
   end
 
@@ -218,7 +226,7 @@
     error_count = error_count + 1;
     $display("ERROR at %0.3f ns, clk_core cycle %0d, pclk cycle %0d: %s",
              $realtime / 1.0ns, core_cycle, pclk_cycle, message);
-    if (error_count >= ERROR_LIMIT) finish_run();
+    if (error_count >= error_limit) finish_run();
   endtask
 
   initial begin : watchdog
@@ -267,7 +275,7 @@
   endfunction
 
   task automatic load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {cases_folder, "/", name, "/"};
     case_name = name;
     count_mem[0] = '1;
     count_mem[1] = '1;
@@ -330,6 +338,7 @@
     int          window_length;
     int          window_fill;
     logic        enable;
+    logic        auto_reseed;
     logic        commit_pending;
     logic [31:0] commit_config;
     logic        command_pending;
@@ -382,7 +391,8 @@
         next.commit_pending = 1'b0;
       end
       if (next.command_pending) begin
-        next.enable = next.command_bits[0];
+        next.enable      = next.command_bits[0];
+        next.auto_reseed = next.command_bits[3];
         if (next.command_bits[2]) next.drops = 0;
         next.command_tick    = next.ticks;
         next.command_pending = 1'b0;
@@ -731,6 +741,7 @@
   logic [3:0]  reg_irq_mask  = '0;
   logic [5:0]  reg_win_addr  = '0;
   logic        reg_enable    = 1'b1;
+  logic        reg_auto      = 1'b0;
 
   // irq expectation
   int          irq_settle_until = 0;
@@ -743,6 +754,11 @@
 
   initial for (int i = 0; i < 16; i++) reg_steer[i] = '0;
 
+  // CONTROL reads back ENABLE and AUTO_RESEED as last written
+  function automatic logic [31:0] control_value();
+    return {28'h0, reg_auto, 2'b00, reg_enable};
+  endfunction
+
   function automatic bit apb_judged();
     return pclk_now() >= pclk_judge_from;
   endfunction
@@ -808,6 +824,7 @@
     end
     if (word == ADDR_CONTROL) begin
       reg_enable = data[0];
+      reg_auto   = data[3];
 
       // Two commands before one tick both act, so a pending clear stays
       model.command_bits    = model.command_pending ? (data | (model.command_bits & (CONTROL_RESEED | CONTROL_CLEAR))) : data;
@@ -967,6 +984,7 @@
     reg_irq_mask     = '0;
     reg_win_addr     = '0;
     reg_enable       = 1'b1;
+    reg_auto         = 1'b0;
     for (int i = 0; i < 16; i++) reg_steer[i] = '0;
     commit_channel_free  = 0;
     command_channel_free = 0;
@@ -1224,6 +1242,7 @@
           end
         end
       end
+      AUX_RESEED_WATCH: reseed_watch();
       default: ;
     endcase
   endtask
@@ -1326,7 +1345,7 @@
     wait_pclk_cycles(40);
     read_expect(ADDR_STATUS, STATUS_RESET);
     read_expect(ADDR_COMMIT, 32'h0);
-    read_expect(ADDR_CONTROL, 32'(reg_enable));
+    read_expect(ADDR_CONTROL, control_value());
     check_mirrors_against_model(where);
   endtask
 
@@ -1520,7 +1539,7 @@
       stream_own_beats(SPACING + 1, 1'b0, 0);
       quiet_stream();
       read_expect_in($sformatf("rst_core_n at command offset %0d, after a tick", offset), ADDR_STATUS, STATUS_RESET);
-      read_expect_in($sformatf("rst_core_n at command offset %0d", offset), ADDR_CONTROL, 32'(reg_enable));
+      read_expect_in($sformatf("rst_core_n at command offset %0d", offset), ADDR_CONTROL, control_value());
       check_mirrors_against_model($sformatf("rst_core_n at command offset %0d", offset));
       $display("rst_core_n at command offset %0d: CONTROL write %0s, no command after the release%0s", offset,
                error === 1'b1 ? "refused" : "completed", seen == SEEN_EITHER ? ", edges coincide" : ".");
@@ -1848,7 +1867,7 @@
       alternative_live      = 1'b1;
 
       wait_pclk_cycles(30);
-      read_expect_in($sformatf("presetn at command offset %0d", offset), ADDR_CONTROL, 32'(reg_enable));
+      read_expect_in($sformatf("presetn at command offset %0d", offset), ADDR_CONTROL, control_value());
       read_reg(ADDR_STATUS, value);
       if (value[STATUS_COMMAND_BUSY] !== 1'b0 || value[STATUS_CORE_RESET] !== 1'b0)
         fail($sformatf("presetn at command offset %0d: STATUS %h after the reset", offset, value));
@@ -2052,7 +2071,7 @@
         model.command_bits    = CONTROL_RESEED;
       end
       wait_pclk_cycles(30);
-      read_expect_in($sformatf("both resets at command offset %0d", offset), ADDR_CONTROL, 32'(reg_enable));
+      read_expect_in($sformatf("both resets at command offset %0d", offset), ADDR_CONTROL, control_value());
 
       stream_own_beats(SPACING + 1, 1'b0, 0);
       quiet_stream();
@@ -2202,6 +2221,387 @@
   endtask
 
   // ==========================================================================
+  // Automatic reseed
+  // ==========================================================================
+
+  // A pass of case auto_loop is a tick of zero, which takes a pending
+  // reseed, then the 18 snapshots of the skip snapshots. The pass makes 17
+  // updates and skips the last one. Other samples are zero and no beat is an
+  // edge, so after a core reset the beams stay zero.
+  localparam int PASS_TICKS   = 19;
+  localparam int PASS_UPDATES = 17;
+
+  int loop_tick = 0;
+
+  // Bound of the reseed: with AUTO_RESEED on, the first update after a
+  // reseed never skips, so SKIPS never rises twice without UPDATES rising
+  // in between. The watch polls both mirrors while a case streams, several
+  // times in each tick period, and after the last beat for as long as an
+  // update and the mirror take, so that a skip at the end is seen.
+  localparam int WATCH_TAIL = 110 + MIRROR_AGE_CORE;
+
+  bit watch_armed   = 1'b0;
+  int watch_skips   = 0;
+  int watch_updates = 0;
+  int watch_checks  = 0;
+
+  task automatic reseed_watch();
+    logic [31:0] skips;
+    logic [31:0] updates;
+    while (!segment_done || core_now() < last_drive_cycle + WATCH_TAIL) begin
+      read_reg(ADDR_SKIPS, skips);
+      read_reg(ADDR_UPDATES, updates);
+      if (int'(skips) > watch_skips && model.auto_reseed) begin
+        if (watch_armed) watch_checks = watch_checks + 1;
+        reseeds_apart: assert (int'(skips) == watch_skips + 1 && !(watch_armed && int'(updates) == watch_updates))
+          else fail($sformatf("AUTO_RESEED bound: SKIPS rose from %0d to %0d with UPDATES %0d, and %0d at the skip before",
+                              watch_skips, skips, updates, watch_updates));
+        watch_armed   = 1'b1;
+        watch_updates = int'(updates);
+      end else if (int'(skips) != watch_skips) begin
+        watch_armed = 1'b0;
+      end
+      watch_skips = int'(skips);
+    end
+  endtask
+
+  // Both resets together, so that the block starts as the model's does
+  task automatic fresh_block();
+    quiet_stream();
+    @(negedge pclk);
+    both_resets_now();
+    wait_pclk_cycles(40);
+    watch_armed = 1'b0;
+    watch_skips = 0;
+  endtask
+
+  task automatic play_auto_case(string name, int least_checks);
+    fresh_block();
+    load_case(name);
+    watch_checks = 0;
+    play_case(beat_count, AUX_RESEED_WATCH);
+    check_mirrors_against_model({"end of case ", name});
+    $display("case %s: AUTO_RESEED bound checked at %0d skips", name, watch_checks);
+    if (watch_checks < least_checks)
+      fail($sformatf("case %s: the AUTO_RESEED bound was checked at %0d skips, expected %0d or more", name,
+                     watch_checks, least_checks));
+  endtask
+
+  // Ticks of the pass from loop_tick on, with zero beams expected
+  task automatic play_loop_ticks(int count);
+    int target = core_now();
+    if (case_name != "auto_loop") fail($sformatf("pass ticks played from case %s", case_name));
+    for (int t = 0; t < count; t++) begin
+      for (int b = 0; b < SPACING; b++) begin
+        target = target + SPACING;
+        wait_core_cycle(target);
+        present_beat(beat_mem[SPACING * loop_tick + b][255:0], 1'b0, 1'b0, '0);
+      end
+      loop_tick = (loop_tick + 1) % PASS_TICKS;
+    end
+    advance_core();
+  endtask
+
+  // The settings of case auto_loop and a commanded reseed
+  task automatic start_loop(logic [31:0] control);
+    load_case("auto_loop");
+    write_reg(ADDR_LOAD, 32'd31);
+    write_reg(ADDR_COMMIT, 32'h1);
+    write_reg(ADDR_CONTROL, control);
+    loop_tick = 0;
+  endtask
+
+  // STATUS in the passes, where the weights never become valid
+  function automatic logic [31:0] loop_status(bit inv_valid, bit skipped, bit auto_reseed);
+    return {20'h0, auto_reseed, 6'h0, skipped, 1'b0, 1'b1, 1'b0, inv_valid};
+  endfunction
+
+  task automatic check_loop(string where, int updates, int skips, logic [31:0] status);
+    read_expect_in(where, ADDR_UPDATES, 32'(updates));
+    read_expect_in(where, ADDR_SKIPS, 32'(skips));
+    read_expect_in(where, ADDR_STATUS, status);
+  endtask
+
+  // rst_core_n after case auto_loop, which ends with a reseed pending. The
+  // reset drops it and clears the core's AUTO_RESEED, and CONTROL keeps the
+  // written bit until software writes it again.
+  task automatic auto_reseed_core_reset();
+    quiet_stream();
+    pulse_core_reset(CORE_RESET_MIN);
+    wait_pclk_cycles(40);
+    read_expect_in("rst_core_n with a reseed pending", ADDR_STATUS, STATUS_RESET);
+    read_expect_in("rst_core_n with a reseed pending", ADDR_CONTROL, CONTROL_ENABLE | CONTROL_AUTO_RESEED);
+
+    loop_tick = 0;
+    play_loop_ticks(2);
+    quiet_stream();
+    check_loop("two ticks after rst_core_n with a reseed pending", 0, 0, STATUS_RESET);
+    check_mirrors_against_model("two ticks after rst_core_n with a reseed pending");
+
+    write_reg(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_RESEED | CONTROL_AUTO_RESEED);
+    play_loop_ticks(1);
+    quiet_stream();
+    check_loop("CONTROL written again after rst_core_n", 0, 0, loop_status(1'b1, 1'b0, 1'b1));
+    $display("rst_core_n with a reseed pending: checked, %0d errors in the run so far", error_count);
+  endtask
+
+  // Release probe of the interface document, section 4.8, first with its
+  // write while the pclk side sees the core in reset, where the write fails
+  // and bit 3 keeps reading 0
+  task automatic release_probe();
+    logic [31:0] status;
+    logic [31:0] control;
+    logic        error;
+    int          polls = 0;
+
+    quiet_stream();
+    write_reg(ADDR_CONTROL, CONTROL_ENABLE);
+    play_loop_ticks(1);
+    quiet_stream();
+    read_expect_in("before the release probe", ADDR_STATUS, loop_status(1'b1, 1'b0, 1'b0));
+
+    fork
+      pulse_core_reset(CORE_RESET_MIN);
+      begin
+        wait_core_reset_seen();
+        apb_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_AUTO_RESEED, 1'b0, error);
+        if (error !== 1'b1) fail("release probe: CONTROL write during core reset completed without pslverr");
+        read_expect_in("release probe during core reset", ADDR_CONTROL, CONTROL_ENABLE);
+      end
+    join
+
+    // Steps 1 to 3
+    do begin
+      read_reg(ADDR_STATUS, status);
+      polls = polls + 1;
+    end while (status[STATUS_CORE_RESET] === 1'b1 && polls < 40);
+    if (status !== STATUS_RESET) fail($sformatf("release probe: STATUS %h after %0d reads, expected %h", status, polls, STATUS_RESET));
+    apb_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_AUTO_RESEED, 1'b0, error);
+    if (error !== 1'b0) fail("release probe: CONTROL write after the core reset gave pslverr");
+    read_reg(ADDR_CONTROL, control);
+    if (control !== (CONTROL_ENABLE | CONTROL_AUTO_RESEED))
+      fail($sformatf("release probe: CONTROL reads %h, expected %h", control, CONTROL_ENABLE | CONTROL_AUTO_RESEED));
+    $display("release probe: CONTROL reads %h after %0d STATUS reads", control, polls);
+
+    // No update runs on an invalid inverse, so the probe leaves no trace
+    loop_tick = 0;
+    play_loop_ticks(1);
+    quiet_stream();
+    check_loop("after the probe's command", 0, 0, loop_status(1'b0, 1'b0, 1'b1));
+
+    // Step 4, then a skip that must not reseed
+    write_reg(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_RESEED);
+    loop_tick = 0;
+    play_loop_ticks(PASS_TICKS + 1);
+    quiet_stream();
+    check_loop("skip after the release probe", PASS_UPDATES + 1, 1, loop_status(1'b1, 1'b1, 1'b0));
+    read_expect_in("skip after the release probe", ADDR_CONTROL, CONTROL_ENABLE);
+    check_mirrors_against_model("skip after the release probe");
+  endtask
+
+  // presetn with a reseed pending. The core keeps the pending reseed and its
+  // AUTO_RESEED, which STATUS bit 11 shows while CONTROL reads its reset
+  // value, and the next skip reseeds again with no CONTROL write.
+  task automatic auto_reseed_presetn();
+    logic [31:0] update_cyc;
+
+    fresh_block();
+    start_loop(CONTROL_ENABLE | CONTROL_RESEED | CONTROL_AUTO_RESEED);
+    play_loop_ticks(PASS_TICKS);
+    quiet_stream();
+    check_loop("skip before presetn", PASS_UPDATES, 1, loop_status(1'b1, 1'b1, 1'b1));
+    read_reg(ADDR_UPDATE_CYC, update_cyc);
+
+    pulse_pclk_reset(PCLK_RESET_MIN);
+    read_expect_in("presetn with a reseed pending", ADDR_STATUS, loop_status(1'b1, 1'b1, 1'b1));
+    read_expect_in("presetn with a reseed pending", ADDR_CONTROL, CONTROL_RESET);
+
+    play_loop_ticks(1);
+    quiet_stream();
+    check_loop("reseed after presetn", PASS_UPDATES, 1, loop_status(1'b1, 1'b1, 1'b1));
+    read_expect_in("reseed after presetn", ADDR_UPDATE_CYC, update_cyc);
+
+    play_loop_ticks(PASS_TICKS - 1);
+    quiet_stream();
+    check_loop("second skip after presetn", 2 * PASS_UPDATES, 2, loop_status(1'b1, 1'b1, 1'b1));
+    play_loop_ticks(2);
+    quiet_stream();
+    check_loop("second reseed after presetn", 2 * PASS_UPDATES + 1, 2, loop_status(1'b1, 1'b1, 1'b1));
+    read_expect_in("second reseed after presetn", ADDR_CONTROL, CONTROL_RESET);
+    check_mirrors_against_model("second reseed after presetn");
+    $display("presetn with a reseed pending: checked, %0d errors in the run so far", error_count);
+  endtask
+
+  // Both resets with a reseed pending give a fresh block
+  task automatic auto_reseed_both_resets();
+    fresh_block();
+    start_loop(CONTROL_ENABLE | CONTROL_RESEED | CONTROL_AUTO_RESEED);
+    play_loop_ticks(PASS_TICKS);
+    quiet_stream();
+    check_loop("skip before both resets", PASS_UPDATES, 1, loop_status(1'b1, 1'b1, 1'b1));
+
+    fresh_block();
+    read_expect_in("both resets with a reseed pending", ADDR_CONTROL, CONTROL_RESET);
+    loop_tick = 0;
+    play_loop_ticks(2);
+    quiet_stream();
+    check_loop("two ticks after both resets with a reseed pending", 0, 0, STATUS_RESET);
+    check_mirrors_against_model("two ticks after both resets with a reseed pending");
+    $display("both resets with a reseed pending: checked, %0d errors in the run so far", error_count);
+
+    // CONTROL keeps only ENABLE and AUTO_RESEED
+    write_reg(ADDR_CONTROL, 32'hFFFF_FFF9);
+    read_expect_in("CONTROL written with ones outside its fields", ADDR_CONTROL, CONTROL_ENABLE | CONTROL_AUTO_RESEED);
+    play_loop_ticks(1);
+    quiet_stream();
+    check_loop("CONTROL written with ones outside its fields", 0, 0, loop_status(1'b0, 1'b0, 1'b1));
+  endtask
+
+  // A command near a tick may act at that tick or the next. COMMAND_TICK
+  // tells which, and the model follows it. earlier is the model as the
+  // command was written.
+  task automatic settle_command(int taken, int tick, counts_t earlier);
+    if (taken == tick && model.command_pending) begin
+      model.enable          = model.command_bits[0];
+      model.auto_reseed     = model.command_bits[3];
+      model.command_tick    = tick;
+      model.command_pending = 1'b0;
+      if (model.command_bits[2]) model.drops = 0;
+    end else if (taken != tick && !model.command_pending) begin
+      model.enable          = earlier.enable;
+      model.auto_reseed     = earlier.auto_reseed;
+      model.command_tick    = earlier.command_tick;
+      model.command_pending = 1'b1;
+    end
+  endtask
+
+  // A CONTROL write at an offset in clk_core cycles from the beat of the
+  // next tick of the pass, which it plays
+  task automatic command_near_tick(int offset, logic [31:0] control, string where);
+    int   start = core_now();
+    logic error;
+    fork
+      play_loop_ticks(1);
+      begin
+        // The stream's own process drives the beat inputs, so this one only waits
+        while (core_now() < start + SPACING * SPACING + offset) @(negedge clk_core);
+        apb_write(ADDR_CONTROL, control, 1'b0, error);
+        if (error !== 1'b0) fail($sformatf("%s: CONTROL write gave pslverr", where));
+      end
+    join
+    quiet_stream();
+  endtask
+
+  // CLEAR written at offsets from the beat of the tick after a skip. The
+  // reseed happens at that tick either way. The clear acts in the same slot
+  // where COMMAND_TICK names it, and SKIPS and UPDATE_SKIPPED then read 0
+  // before the next tick. Otherwise the skip still shows until the clear
+  // acts at the next tick. The sweep runs until two writes act late.
+  task automatic auto_reseed_command_sweep();
+    int early   = 0;
+    int late    = 0;
+    int updates = PASS_UPDATES;
+    int offset  = -28;
+
+    fresh_block();
+    start_loop(CONTROL_ENABLE | CONTROL_RESEED | CONTROL_AUTO_RESEED);
+    play_loop_ticks(PASS_TICKS);
+    quiet_stream();
+    check_loop("command sweep start", updates, 1, loop_status(1'b1, 1'b1, 1'b1));
+
+    while (late < 2 && offset <= 24) begin
+      int          tick     = model.ticks;
+      counts_t     earlier  = model;
+      logic [31:0] taken;
+      string       where    = $sformatf("CLEAR at offset %0d from the tick after a skip", offset);
+
+      quiet_stream();
+      command_near_tick(offset, CONTROL_ENABLE | CONTROL_CLEAR | CONTROL_AUTO_RESEED, where);
+      read_reg(ADDR_COMMAND_TICK, taken);
+      if (int'(taken) == tick) begin
+        early = early + 1;
+        settle_command(tick, tick, earlier);
+        check_loop(where, updates, 0, loop_status(1'b1, 1'b0, 1'b1));
+      end else if (int'(taken) == earlier.command_tick) begin
+        late = late + 1;
+        settle_command(earlier.command_tick, tick, earlier);
+        check_loop(where, updates, 1, loop_status(1'b1, 1'b1, 1'b1));
+      end else begin
+        fail($sformatf("%s: COMMAND_TICK %0d, expected %0d or %0d", where, taken, tick, earlier.command_tick));
+      end
+      if (late > 0 && int'(taken) == tick) fail($sformatf("%s: acted at its tick after an earlier offset acted late", where));
+      $display("%s: COMMAND_TICK %0d, the clear acted %0s", where, taken, int'(taken) == tick ? "in the consuming slot" : "one tick later");
+
+      play_loop_ticks(PASS_TICKS - 1);
+      quiet_stream();
+      updates = updates + PASS_UPDATES;
+      check_loop($sformatf("%s, next skip", where), updates, 1, loop_status(1'b1, 1'b1, 1'b1));
+      read_expect_in($sformatf("%s, next skip", where), ADDR_COMMAND_TICK, int'(taken) == tick ? tick : tick + 1);
+      check_mirrors_against_model($sformatf("%s, next skip", where));
+      offset = offset + 4;
+    end
+    $display("AUTO_RESEED command sweep: %0d writes acted in the consuming slot, %0d one tick later", early, late);
+    if (early == 0 || late == 0) fail("the AUTO_RESEED command sweep did not meet both ticks");
+  endtask
+
+  // AUTO_RESEED set at offsets from the beat of a skip's own tick. The skip
+  // is judged by the setting active after step 1 of its slot, so a reseed
+  // follows only where COMMAND_TICK names the skip's tick. Otherwise the
+  // next tick runs an update.
+  task automatic auto_reseed_setting_sweep();
+    int early   = 0;
+    int late    = 0;
+    int updates = 0;
+    int skips   = 0;
+    int offset  = -28;
+
+    fresh_block();
+    start_loop(CONTROL_ENABLE);
+    while (late < 2 && offset <= 24) begin
+      int          tick;
+      counts_t     earlier;
+      logic [31:0] taken;
+      string       where = $sformatf("AUTO_RESEED set at offset %0d from the skip's tick", offset);
+
+      quiet_stream();
+      write_reg(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_RESEED);
+      loop_tick = 0;
+      play_loop_ticks(PASS_TICKS - 1);
+      tick   = model.ticks;
+      earlier = model;
+      command_near_tick(offset, CONTROL_ENABLE | CONTROL_AUTO_RESEED, where);
+      updates = updates + PASS_UPDATES;
+      skips   = skips + 1;
+
+      read_reg(ADDR_COMMAND_TICK, taken);
+      if (int'(taken) == tick) begin
+        early = early + 1;
+        settle_command(tick, tick, earlier);
+        check_loop(where, updates, skips, loop_status(1'b1, 1'b1, 1'b1));
+      end else if (int'(taken) == earlier.command_tick) begin
+        late = late + 1;
+        settle_command(earlier.command_tick, tick, earlier);
+        check_loop(where, updates, skips, loop_status(1'b1, 1'b1, 1'b0));
+      end else begin
+        fail($sformatf("%s: COMMAND_TICK %0d, expected %0d or %0d", where, taken, tick, earlier.command_tick));
+      end
+      if (late > 0 && int'(taken) == tick) fail($sformatf("%s: acted at its tick after an earlier offset acted late", where));
+
+      // A reseed in the next slot, or an update
+      play_loop_ticks(1);
+      quiet_stream();
+      if (int'(taken) != tick) updates = updates + 1;
+      check_loop($sformatf("%s, next tick", where), updates, skips, loop_status(1'b1, 1'b1, 1'b1));
+      read_expect_in($sformatf("%s, next tick", where), ADDR_COMMAND_TICK, int'(taken) == tick ? tick : tick + 1);
+      check_mirrors_against_model($sformatf("%s, next tick", where));
+      $display("%s: COMMAND_TICK %0d, %0s", where, taken, int'(taken) == tick ? "reseed at the next tick" : "no reseed");
+      offset = offset + 4;
+    end
+    $display("AUTO_RESEED setting sweep: %0d skips judged with the setting, %0d without", early, late);
+    if (early == 0 || late == 0) fail("the AUTO_RESEED setting sweep did not meet both ticks");
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -2349,6 +2749,10 @@
     play_case(mid_beat, AUX_NONE);
     quiet_stream();
     check_mirrors_against_model("replay after rst_core_n");
+
+    play_auto_case("auto_loop", 1);
+    auto_reseed_core_reset();
+    release_probe();
   endtask
 
   task automatic run_reset_apb();
@@ -2364,6 +2768,7 @@
     presetn_window_sweep();
     presetn_status_sweep();
     presetn_mirror_age_probe();
+    auto_reseed_presetn();
   endtask
 
   task automatic run_reset_both();
@@ -2398,6 +2803,7 @@
     both_command_sweep();
     both_window_sweep();
     both_status_sweep();
+    auto_reseed_both_resets();
   endtask
 
   // ==========================================================================
@@ -2421,8 +2827,14 @@
       "reseed":      begin
         run_plain("reseed", AUX_NONE);
         irq_mask_probe();
+        play_auto_case("auto_requests", 3);
+        auto_reseed_command_sweep();
+        auto_reseed_setting_sweep();
+      end
+      "silent":      begin
+        run_plain("silent", AUX_NONE);
+        play_auto_case("auto_skip", 2);
       end
-      "silent":      run_plain("silent", AUX_NONE);
       "saturation":  run_saturation();
       "commits":     run_commits();
       "reset_core":  run_reset_core();
