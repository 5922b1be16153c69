--- a/rtl/lbf_apb_regs.sv
+++ b/rtl/lbf_apb_regs.sv
@@ -35,6 +35,7 @@
   output logic           command_enable_p,
   output logic           command_reseed_p,
   output logic           command_clear_p,
+  output logic           command_auto_reseed_p,
   input  logic           command_busy_p,
 
   // Window read
@@ -62,6 +63,7 @@
   input  logic           mirror_inv_valid,
   input  logic           mirror_wgt_valid,
   input  logic           mirror_enabled,
+  input  logic           mirror_auto_reseed,
   input  logic           mirror_wgt_half,
   input  logic [3:0]     mirror_sticky
 );
@@ -205,13 +207,14 @@
         end
         ADDR_CONTROL: begin
           writable   = 1'b1;
-          read_value = {31'd0, command_enable_p};
+          read_value = {28'd0, command_auto_reseed_p, 2'd0, command_enable_p};
         end
         ADDR_IRQ_MASK: begin
           writable   = 1'b1;
           read_value = {28'd0, irq_mask};
         end
-        ADDR_STATUS:       read_value = {21'd0,
+        ADDR_STATUS:       read_value = {20'd0,
+                                         mirror_auto_reseed,
                                          core_in_reset_p,
                                          command_busy_p,
                                          commit_busy_p,
@@ -362,18 +365,20 @@
   // Commit and command starts
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
-      commit_start_p   <= 1'b0;
-      command_start_p  <= 1'b0;
-      command_enable_p <= 1'b1;
-      command_reseed_p <= 1'b0;
-      command_clear_p  <= 1'b0;
+      commit_start_p        <= 1'b0;
+      command_start_p       <= 1'b0;
+      command_enable_p      <= 1'b1;
+      command_reseed_p      <= 1'b0;
+      command_clear_p       <= 1'b0;
+      command_auto_reseed_p <= 1'b0;
     end else begin
       commit_start_p  <= write_ok & to_commit;
       command_start_p <= write_ok & to_control;
       if (write_ok && to_control) begin
-        command_enable_p <= apb_pwdata[0];
-        command_reseed_p <= apb_pwdata[1];
-        command_clear_p  <= apb_pwdata[2];
+        command_enable_p      <= apb_pwdata[0];
+        command_reseed_p      <= apb_pwdata[1];
+        command_clear_p       <= apb_pwdata[2];
+        command_auto_reseed_p <= apb_pwdata[3];
       end
     end
   end
--- a/rtl/lbf_cdc.sv
+++ b/rtl/lbf_cdc.sv
@@ -26,6 +26,7 @@
   input  logic           command_enable_p,
   input  logic           command_reseed_p,
   input  logic           command_clear_p,
+  input  logic           command_auto_reseed_p,
   output logic           command_busy_p,
 
   // Window read, pclk side
@@ -53,6 +54,7 @@
   output logic           mirror_inv_valid,
   output logic           mirror_wgt_valid,
   output logic           mirror_enabled,
+  output logic           mirror_auto_reseed,
   output logic           mirror_wgt_half,
   output logic [3:0]     mirror_sticky,
 
@@ -72,6 +74,7 @@
   output logic           command_enable,
   output logic           command_reseed,
   output logic           command_clear,
+  output logic           command_auto_reseed,
   input  logic           command_take,
 
   // Status, core side
@@ -88,6 +91,7 @@
   input  logic [31:0]    st_command_tick,
   input  logic           st_inv_valid,
   input  logic           st_enabled,
+  input  logic           st_auto_reseed,
   input  logic           st_flag_skip,
   input  logic           st_flag_q0,
   input  logic           st_flag_q1,
@@ -129,8 +133,10 @@
   // Status channel
   // ==========================================================================
 
-  // Low byte follows STATUS[7:0], so the reset word only sets ENABLED
-  localparam int STATUS_W = 11 * 32 + TRACE_W + 8;
+  // Low byte follows STATUS[7:0], so the reset word only sets ENABLED.
+  // AUTO_RESEED sits above the samples count, so every release bit keeps
+  // its index and its register name.
+  localparam int STATUS_W = 1 + 11 * 32 + TRACE_W + 8;
 
   localparam logic [STATUS_W-1:0] STATUS_RESET = STATUS_W'(8'b0000_0100);
 
@@ -156,7 +162,8 @@
 
   always_ff @(posedge clk_core) begin
     if (status_send_c) begin
-      status_word_c <= {st_samples,
+      status_word_c <= {st_auto_reseed,
+                        st_samples,
                         st_drops,
                         st_ticks,
                         st_updates,
@@ -224,7 +231,8 @@
 
   assign core_in_reset_p = ~status_live_p;
 
-  assign {mirror_samples,
+  assign {mirror_auto_reseed,
+          mirror_samples,
           mirror_drops,
           mirror_ticks,
           mirror_updates,
@@ -344,13 +352,15 @@
   logic hold_enable;
   logic hold_reseed;
   logic hold_clear;
+  logic hold_auto_reseed;
 
   // pclk payload, no reset
   always_ff @(posedge pclk) begin
     if (command_start_p) begin
-      hold_enable <= command_enable_p;
-      hold_reseed <= command_reseed_p;
-      hold_clear  <= command_clear_p;
+      hold_enable      <= command_enable_p;
+      hold_reseed      <= command_reseed_p;
+      hold_clear       <= command_clear_p;
+      hold_auto_reseed <= command_auto_reseed_p;
     end
   end
 
@@ -390,18 +400,20 @@
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
-      command_ack_c   <= 1'b0;
-      command_pending <= 1'b0;
-      command_enable  <= 1'b1;
-      command_reseed  <= 1'b0;
-      command_clear   <= 1'b0;
+      command_ack_c       <= 1'b0;
+      command_pending     <= 1'b0;
+      command_enable      <= 1'b1;
+      command_reseed      <= 1'b0;
+      command_clear       <= 1'b0;
+      command_auto_reseed <= 1'b0;
     end else begin
       command_ack_c <= command_req_c;
       if (command_arrive_c) begin
-        command_pending <= 1'b1;
-        command_enable  <= hold_enable;
-        command_reseed  <= hold_reseed | (command_merge_c & command_reseed);
-        command_clear   <= hold_clear | (command_merge_c & command_clear);
+        command_pending     <= 1'b1;
+        command_enable      <= hold_enable;
+        command_reseed      <= hold_reseed | (command_merge_c & command_reseed);
+        command_clear       <= hold_clear | (command_merge_c & command_clear);
+        command_auto_reseed <= hold_auto_reseed;
       end else if (command_take) begin
         command_pending <= 1'b0;
       end
--- a/rtl/lbf_sched.sv
+++ b/rtl/lbf_sched.sv
@@ -31,6 +31,7 @@
   input  logic         command_enable,
   input  logic         command_reseed,
   input  logic         command_clear,
+  input  logic         command_auto_reseed,
   output logic         command_take,
 
   // Active configuration and covariance control
@@ -76,6 +77,7 @@
   output logic [31:0]  st_command_tick,
   output logic         st_inv_valid,
   output logic         st_enabled,
+  output logic         st_auto_reseed,
   output logic         st_flag_skip,
   output logic         st_flag_q0,
   output logic         st_flag_q1
@@ -127,6 +129,7 @@
   logic enabled_q;
   logic inv_valid_q;
   logic edge_pending_q;
+  logic auto_reseed_pending_q;
   logic enable_now;
   logic reseed_now;
   logic edge_pending_now;
@@ -136,7 +139,7 @@
   logic weight_due;
 
   assign enable_now       = command_take ? command_enable : enabled_q;
-  assign reseed_now       = command_take & command_reseed;
+  assign reseed_now       = (command_take & command_reseed) | auto_reseed_pending_q;
   assign edge_pending_now = edge_pending_q | (smp_valid & smp_edge);
   assign inv_valid_now    = inv_valid_q | reseed_now;
 
@@ -211,6 +214,32 @@
   end
 
   // --------------------------------------------------------------------------
+  // Automatic reseed
+  // --------------------------------------------------------------------------
+
+  // The skip comes 47 cycles after its own tick and ticks are at least 256
+  // cycles apart, so setting the pending reseed never meets a tick
+  logic auto_reseed_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      auto_reseed_q         <= 1'b0;
+      auto_reseed_pending_q <= 1'b0;
+    end else begin
+      if (command_take) begin
+        auto_reseed_q <= command_auto_reseed;
+      end
+      if (skipped & auto_reseed_q) begin
+        auto_reseed_pending_q <= 1'b1;
+      end else if (tick) begin
+        auto_reseed_pending_q <= 1'b0;
+      end
+    end
+  end
+
+  assign st_auto_reseed = auto_reseed_q;
+
+  // --------------------------------------------------------------------------
   // Counters and flags
   // --------------------------------------------------------------------------
 
--- a/rtl/libourne_bf.sv
+++ b/rtl/libourne_bf.sv
@@ -180,6 +180,7 @@
   logic         command_enable;
   logic         command_reseed;
   logic         command_clear;
+  logic         command_auto_reseed;
   logic         command_take;
 
   // Weights
@@ -217,67 +218,70 @@
   logic [31:0]  st_command_tick;
   logic         st_inv_valid;
   logic         st_enabled;
+  logic         st_auto_reseed;
   logic         st_flag_skip;
   logic         st_flag_q0;
   logic         st_flag_q1;
 
   lbf_sched u_sched (
-    .clk               (clk_core),
-    .rst_n             (core_rst_n),
-    .scan_en           (scan_en),
-    .smp_valid         (smp_valid),
-    .smp_edge          (smp_edge),
-    .smp_tick          (smp_tick),
-    .smp_x             (smp_x),
-    .commit_pending    (commit_pending),
-    .commit_decim_m1   (commit_decim_m1),
-    .commit_forget_m   (commit_forget_m),
-    .commit_window_m1  (commit_window_m1),
-    .commit_load_shift (commit_load_shift),
-    .commit_load_min   (commit_load_min),
-    .commit_steer0     (commit_steer0),
-    .commit_steer1     (commit_steer1),
-    .commit_take       (commit_take),
-    .command_pending   (command_pending),
-    .command_enable    (command_enable),
-    .command_reseed    (command_reseed),
-    .command_clear     (command_clear),
-    .command_take      (command_take),
-    .cfg_decim_m1      (cfg_decim_m1),
-    .cfg_window_m1     (cfg_window_m1),
-    .clear_pulse       (clear_pulse),
-    .cov_add           (cov_add),
-    .closed_trace      (closed_trace),
-    .wgt_half          (wgt_half),
-    .wgt_valid         (wgt_valid),
-    .inv0_ren          (inv0_ren),
-    .inv0_raddr        (inv0_raddr),
-    .inv0_rdata        (inv0_rdata),
-    .inv0_wen          (inv0_wen),
-    .inv0_waddr        (inv0_waddr),
-    .inv0_wdata        (inv0_wdata),
-    .inv1_ren          (inv1_ren),
-    .inv1_raddr        (inv1_raddr),
-    .inv1_rdata        (inv1_rdata),
-    .inv1_wen          (inv1_wen),
-    .inv1_waddr        (inv1_waddr),
-    .inv1_wdata        (inv1_wdata),
-    .wgt_wen           (wgt_wen),
-    .wgt_waddr         (wgt_waddr),
-    .wgt_wdata         (wgt_wdata),
-    .st_ticks          (st_ticks),
-    .st_updates        (st_updates),
-    .st_skips          (st_skips),
-    .st_swaps          (st_swaps),
-    .st_late_swaps     (st_late_swaps),
-    .st_update_cycles  (st_update_cycles),
-    .st_commit_tick    (st_commit_tick),
-    .st_command_tick   (st_command_tick),
-    .st_inv_valid      (st_inv_valid),
-    .st_enabled        (st_enabled),
-    .st_flag_skip      (st_flag_skip),
-    .st_flag_q0        (st_flag_q0),
-    .st_flag_q1        (st_flag_q1)
+    .clk                 (clk_core),
+    .rst_n               (core_rst_n),
+    .scan_en             (scan_en),
+    .smp_valid           (smp_valid),
+    .smp_edge            (smp_edge),
+    .smp_tick            (smp_tick),
+    .smp_x               (smp_x),
+    .commit_pending      (commit_pending),
+    .commit_decim_m1     (commit_decim_m1),
+    .commit_forget_m     (commit_forget_m),
+    .commit_window_m1    (commit_window_m1),
+    .commit_load_shift   (commit_load_shift),
+    .commit_load_min     (commit_load_min),
+    .commit_steer0       (commit_steer0),
+    .commit_steer1       (commit_steer1),
+    .commit_take         (commit_take),
+    .command_pending     (command_pending),
+    .command_enable      (command_enable),
+    .command_reseed      (command_reseed),
+    .command_clear       (command_clear),
+    .command_auto_reseed (command_auto_reseed),
+    .command_take        (command_take),
+    .cfg_decim_m1        (cfg_decim_m1),
+    .cfg_window_m1       (cfg_window_m1),
+    .clear_pulse         (clear_pulse),
+    .cov_add             (cov_add),
+    .closed_trace        (closed_trace),
+    .wgt_half            (wgt_half),
+    .wgt_valid           (wgt_valid),
+    .inv0_ren            (inv0_ren),
+    .inv0_raddr          (inv0_raddr),
+    .inv0_rdata          (inv0_rdata),
+    .inv0_wen            (inv0_wen),
+    .inv0_waddr          (inv0_waddr),
+    .inv0_wdata          (inv0_wdata),
+    .inv1_ren            (inv1_ren),
+    .inv1_raddr          (inv1_raddr),
+    .inv1_rdata          (inv1_rdata),
+    .inv1_wen            (inv1_wen),
+    .inv1_waddr          (inv1_waddr),
+    .inv1_wdata          (inv1_wdata),
+    .wgt_wen             (wgt_wen),
+    .wgt_waddr           (wgt_waddr),
+    .wgt_wdata           (wgt_wdata),
+    .st_ticks            (st_ticks),
+    .st_updates          (st_updates),
+    .st_skips            (st_skips),
+    .st_swaps            (st_swaps),
+    .st_late_swaps       (st_late_swaps),
+    .st_update_cycles    (st_update_cycles),
+    .st_commit_tick      (st_commit_tick),
+    .st_command_tick     (st_command_tick),
+    .st_inv_valid        (st_inv_valid),
+    .st_enabled          (st_enabled),
+    .st_auto_reseed      (st_auto_reseed),
+    .st_flag_skip        (st_flag_skip),
+    .st_flag_q0          (st_flag_q0),
+    .st_flag_q1          (st_flag_q1)
   );
 
   lbf_sram_32x46 u_inv_mem0 (
@@ -350,6 +354,7 @@
   logic         command_enable_p;
   logic         command_reseed_p;
   logic         command_clear_p;
+  logic         command_auto_reseed_p;
   logic         command_busy_p;
 
   // Window read, pclk side
@@ -377,143 +382,150 @@
   logic         mirror_inv_valid;
   logic         mirror_wgt_valid;
   logic         mirror_enabled;
+  logic         mirror_auto_reseed;
   logic         mirror_wgt_half;
   logic [3:0]   mirror_sticky;
 
   lbf_cdc u_cdc (
-    .clk_core             (clk_core),
-    .core_rst_n           (core_rst_n),
-    .pclk                 (pclk),
-    .apb_rst_n            (apb_rst_n),
-    .commit_start_p       (commit_start_p),
-    .shadow_decim_m1      (shadow_decim_m1),
-    .shadow_forget_m      (shadow_forget_m),
-    .shadow_window_m1     (shadow_window_m1),
-    .shadow_load_shift    (shadow_load_shift),
-    .shadow_load_min      (shadow_load_min),
-    .shadow_steer0        (shadow_steer0),
-    .shadow_steer1        (shadow_steer1),
-    .commit_busy_p        (commit_busy_p),
-    .command_start_p      (command_start_p),
-    .command_enable_p     (command_enable_p),
-    .command_reseed_p     (command_reseed_p),
-    .command_clear_p      (command_clear_p),
-    .command_busy_p       (command_busy_p),
-    .win_start_p          (win_start_p),
-    .win_addr_p           (win_addr_p),
-    .win_done_p           (win_done_p),
-    .win_error_p          (win_error_p),
-    .win_data_p           (win_data_p),
-    .win_seq_p            (win_seq_p),
-    .core_in_reset_p      (core_in_reset_p),
-    .mirror_samples       (mirror_samples),
-    .mirror_drops         (mirror_drops),
-    .mirror_ticks         (mirror_ticks),
-    .mirror_updates       (mirror_updates),
-    .mirror_skips         (mirror_skips),
-    .mirror_windows       (mirror_windows),
-    .mirror_swaps         (mirror_swaps),
-    .mirror_late_swaps    (mirror_late_swaps),
-    .mirror_update_cycles (mirror_update_cycles),
-    .mirror_commit_tick   (mirror_commit_tick),
-    .mirror_command_tick  (mirror_command_tick),
-    .mirror_trace         (mirror_trace),
-    .mirror_inv_valid     (mirror_inv_valid),
-    .mirror_wgt_valid     (mirror_wgt_valid),
-    .mirror_enabled       (mirror_enabled),
-    .mirror_wgt_half      (mirror_wgt_half),
-    .mirror_sticky        (mirror_sticky),
-    .commit_pending       (commit_pending),
-    .commit_decim_m1      (commit_decim_m1),
-    .commit_forget_m      (commit_forget_m),
-    .commit_window_m1     (commit_window_m1),
-    .commit_load_shift    (commit_load_shift),
-    .commit_load_min      (commit_load_min),
-    .commit_steer0        (commit_steer0),
-    .commit_steer1        (commit_steer1),
-    .commit_take          (commit_take),
-    .command_pending      (command_pending),
-    .command_enable       (command_enable),
-    .command_reseed       (command_reseed),
-    .command_clear        (command_clear),
-    .command_take         (command_take),
-    .st_samples           (st_samples),
-    .st_drops             (st_drops),
-    .st_ticks             (st_ticks),
-    .st_updates           (st_updates),
-    .st_skips             (st_skips),
-    .st_windows           (st_windows),
-    .st_swaps             (st_swaps),
-    .st_late_swaps        (st_late_swaps),
-    .st_update_cycles     (st_update_cycles),
-    .st_commit_tick       (st_commit_tick),
-    .st_command_tick      (st_command_tick),
-    .st_trace             (closed_trace),
-    .st_inv_valid         (st_inv_valid),
-    .st_enabled           (st_enabled),
-    .st_flag_skip         (st_flag_skip),
-    .st_flag_q0           (st_flag_q0),
-    .st_flag_q1           (st_flag_q1),
-    .st_flag_drop         (st_flag_drop),
-    .wgt_valid            (wgt_valid),
-    .wgt_half             (wgt_half),
-    .win_rd_start         (win_rd_start),
-    .win_rd_addr          (win_rd_addr),
-    .win_rd_done          (win_rd_done),
-    .win_rd_data          (win_rd_data),
-    .win_rd_seq           (win_rd_seq)
+    .clk_core              (clk_core),
+    .core_rst_n            (core_rst_n),
+    .pclk                  (pclk),
+    .apb_rst_n             (apb_rst_n),
+    .commit_start_p        (commit_start_p),
+    .shadow_decim_m1       (shadow_decim_m1),
+    .shadow_forget_m       (shadow_forget_m),
+    .shadow_window_m1      (shadow_window_m1),
+    .shadow_load_shift     (shadow_load_shift),
+    .shadow_load_min       (shadow_load_min),
+    .shadow_steer0         (shadow_steer0),
+    .shadow_steer1         (shadow_steer1),
+    .commit_busy_p         (commit_busy_p),
+    .command_start_p       (command_start_p),
+    .command_enable_p      (command_enable_p),
+    .command_reseed_p      (command_reseed_p),
+    .command_clear_p       (command_clear_p),
+    .command_auto_reseed_p (command_auto_reseed_p),
+    .command_busy_p        (command_busy_p),
+    .win_start_p           (win_start_p),
+    .win_addr_p            (win_addr_p),
+    .win_done_p            (win_done_p),
+    .win_error_p           (win_error_p),
+    .win_data_p            (win_data_p),
+    .win_seq_p             (win_seq_p),
+    .core_in_reset_p       (core_in_reset_p),
+    .mirror_samples        (mirror_samples),
+    .mirror_drops          (mirror_drops),
+    .mirror_ticks          (mirror_ticks),
+    .mirror_updates        (mirror_updates),
+    .mirror_skips          (mirror_skips),
+    .mirror_windows        (mirror_windows),
+    .mirror_swaps          (mirror_swaps),
+    .mirror_late_swaps     (mirror_late_swaps),
+    .mirror_update_cycles  (mirror_update_cycles),
+    .mirror_commit_tick    (mirror_commit_tick),
+    .mirror_command_tick   (mirror_command_tick),
+    .mirror_trace          (mirror_trace),
+    .mirror_inv_valid      (mirror_inv_valid),
+    .mirror_wgt_valid      (mirror_wgt_valid),
+    .mirror_enabled        (mirror_enabled),
+    .mirror_auto_reseed    (mirror_auto_reseed),
+    .mirror_wgt_half       (mirror_wgt_half),
+    .mirror_sticky         (mirror_sticky),
+    .commit_pending        (commit_pending),
+    .commit_decim_m1       (commit_decim_m1),
+    .commit_forget_m       (commit_forget_m),
+    .commit_window_m1      (commit_window_m1),
+    .commit_load_shift     (commit_load_shift),
+    .commit_load_min       (commit_load_min),
+    .commit_steer0         (commit_steer0),
+    .commit_steer1         (commit_steer1),
+    .commit_take           (commit_take),
+    .command_pending       (command_pending),
+    .command_enable        (command_enable),
+    .command_reseed        (command_reseed),
+    .command_clear         (command_clear),
+    .command_auto_reseed   (command_auto_reseed),
+    .command_take          (command_take),
+    .st_samples            (st_samples),
+    .st_drops              (st_drops),
+    .st_ticks              (st_ticks),
+    .st_updates            (st_updates),
+    .st_skips              (st_skips),
+    .st_windows            (st_windows),
+    .st_swaps              (st_swaps),
+    .st_late_swaps         (st_late_swaps),
+    .st_update_cycles      (st_update_cycles),
+    .st_commit_tick        (st_commit_tick),
+    .st_command_tick       (st_command_tick),
+    .st_trace              (closed_trace),
+    .st_inv_valid          (st_inv_valid),
+    .st_enabled            (st_enabled),
+    .st_auto_reseed        (st_auto_reseed),
+    .st_flag_skip          (st_flag_skip),
+    .st_flag_q0            (st_flag_q0),
+    .st_flag_q1            (st_flag_q1),
+    .st_flag_drop          (st_flag_drop),
+    .wgt_valid             (wgt_valid),
+    .wgt_half              (wgt_half),
+    .win_rd_start          (win_rd_start),
+    .win_rd_addr           (win_rd_addr),
+    .win_rd_done           (win_rd_done),
+    .win_rd_data           (win_rd_data),
+    .win_rd_seq            (win_rd_seq)
   );
 
   lbf_apb_regs u_apb_regs (
-    .pclk                 (pclk),
-    .rst_n                (apb_rst_n),
-    .apb_psel             (apb_psel),
-    .apb_penable          (apb_penable),
-    .apb_pwrite           (apb_pwrite),
-    .apb_paddr            (apb_paddr),
-    .apb_pwdata           (apb_pwdata),
-    .apb_prdata           (apb_prdata),
-    .apb_pready           (apb_pready),
-    .apb_pslverr          (apb_pslverr),
-    .irq                  (irq),
-    .commit_start_p       (commit_start_p),
-    .shadow_decim_m1      (shadow_decim_m1),
-    .shadow_forget_m      (shadow_forget_m),
-    .shadow_window_m1     (shadow_window_m1),
-    .shadow_load_shift    (shadow_load_shift),
-    .shadow_load_min      (shadow_load_min),
-    .shadow_steer0        (shadow_steer0),
-    .shadow_steer1        (shadow_steer1),
-    .commit_busy_p        (commit_busy_p),
-    .command_start_p      (command_start_p),
-    .command_enable_p     (command_enable_p),
-    .command_reseed_p     (command_reseed_p),
-    .command_clear_p      (command_clear_p),
-    .command_busy_p       (command_busy_p),
-    .win_start_p          (win_start_p),
-    .win_addr_p           (win_addr_p),
-    .win_done_p           (win_done_p),
-    .win_error_p          (win_error_p),
-    .win_data_p           (win_data_p),
-    .win_seq_p            (win_seq_p),
-    .core_in_reset_p      (core_in_reset_p),
-    .mirror_samples       (mirror_samples),
-    .mirror_drops         (mirror_drops),
-    .mirror_ticks         (mirror_ticks),
-    .mirror_updates       (mirror_updates),
-    .mirror_skips         (mirror_skips),
-    .mirror_windows       (mirror_windows),
-    .mirror_swaps         (mirror_swaps),
-    .mirror_late_swaps    (mirror_late_swaps),
-    .mirror_update_cycles (mirror_update_cycles),
-    .mirror_commit_tick   (mirror_commit_tick),
-    .mirror_command_tick  (mirror_command_tick),
-    .mirror_trace         (mirror_trace),
-    .mirror_inv_valid     (mirror_inv_valid),
-    .mirror_wgt_valid     (mirror_wgt_valid),
-    .mirror_enabled       (mirror_enabled),
-    .mirror_wgt_half      (mirror_wgt_half),
-    .mirror_sticky        (mirror_sticky)
+    .pclk                  (pclk),
+    .rst_n                 (apb_rst_n),
+    .apb_psel              (apb_psel),
+    .apb_penable           (apb_penable),
+    .apb_pwrite            (apb_pwrite),
+    .apb_paddr             (apb_paddr),
+    .apb_pwdata            (apb_pwdata),
+    .apb_prdata            (apb_prdata),
+    .apb_pready            (apb_pready),
+    .apb_pslverr           (apb_pslverr),
+    .irq                   (irq),
+    .commit_start_p        (commit_start_p),
+    .shadow_decim_m1       (shadow_decim_m1),
+    .shadow_forget_m       (shadow_forget_m),
+    .shadow_window_m1      (shadow_window_m1),
+    .shadow_load_shift     (shadow_load_shift),
+    .shadow_load_min       (shadow_load_min),
+    .shadow_steer0         (shadow_steer0),
+    .shadow_steer1         (shadow_steer1),
+    .commit_busy_p         (commit_busy_p),
+    .command_start_p       (command_start_p),
+    .command_enable_p      (command_enable_p),
+    .command_reseed_p      (command_reseed_p),
+    .command_clear_p       (command_clear_p),
+    .command_auto_reseed_p (command_auto_reseed_p),
+    .command_busy_p        (command_busy_p),
+    .win_start_p           (win_start_p),
+    .win_addr_p            (win_addr_p),
+    .win_done_p            (win_done_p),
+    .win_error_p           (win_error_p),
+    .win_data_p            (win_data_p),
+    .win_seq_p             (win_seq_p),
+    .core_in_reset_p       (core_in_reset_p),
+    .mirror_samples        (mirror_samples),
+    .mirror_drops          (mirror_drops),
+    .mirror_ticks          (mirror_ticks),
+    .mirror_updates        (mirror_updates),
+    .mirror_skips          (mirror_skips),
+    .mirror_windows        (mirror_windows),
+    .mirror_swaps          (mirror_swaps),
+    .mirror_late_swaps     (mirror_late_swaps),
+    .mirror_update_cycles  (mirror_update_cycles),
+    .mirror_commit_tick    (mirror_commit_tick),
+    .mirror_command_tick   (mirror_command_tick),
+    .mirror_trace          (mirror_trace),
+    .mirror_inv_valid      (mirror_inv_valid),
+    .mirror_wgt_valid      (mirror_wgt_valid),
+    .mirror_enabled        (mirror_enabled),
+    .mirror_auto_reseed    (mirror_auto_reseed),
+    .mirror_wgt_half       (mirror_wgt_half),
+    .mirror_sticky         (mirror_sticky)
   );
 
 endmodule
