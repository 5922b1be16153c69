// ============================================================================
// sched_lane_check.sv    Operations of lane 1 in any scheduler state
// ============================================================================

module sched_lane_check
  import lbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         smp_valid,
  input  logic         smp_edge,
  input  logic         smp_tick,
  input  logic [255:0] smp_x,
  input  logic         commit_pending,
  input  logic [7:0]   commit_decim_m1,
  input  logic [3:0]   commit_forget_m,
  input  logic [11:0]  commit_window_m1,
  input  logic [4:0]   commit_load_shift,
  input  logic [31:0]  commit_load_min,
  input  logic [255:0] commit_steer0,
  input  logic [255:0] commit_steer1,
  input  logic         command_pending,
  input  logic         command_enable,
  input  logic         command_reseed,
  input  logic         command_clear,
  input  logic         command_auto_reseed,
  input  logic [35:0]  closed_trace,
  input  logic [35:0]  inv0_rdata,
  input  logic [35:0]  inv1_rdata
);

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  logic         commit_take;
  logic         command_take;
  logic [7:0]   cfg_decim_m1;
  logic [11:0]  cfg_window_m1;
  logic         clear_pulse;
  logic         cov_add;
  logic         wgt_half;
  logic         wgt_valid;
  logic         inv0_ren;
  logic [4:0]   inv0_raddr;
  logic         inv0_wen;
  logic [4:0]   inv0_waddr;
  logic [35:0]  inv0_wdata;
  logic         inv1_ren;
  logic [4:0]   inv1_raddr;
  logic         inv1_wen;
  logic [4:0]   inv1_waddr;
  logic [35:0]  inv1_wdata;
  logic         wgt_wen;
  logic [4:0]   wgt_waddr;
  logic [45:0]  wgt_wdata;
  logic [31:0]  st_ticks;
  logic [31:0]  st_updates;
  logic [31:0]  st_skips;
  logic [31:0]  st_swaps;
  logic [31:0]  st_late_swaps;
  logic [31:0]  st_update_cycles;
  logic [31:0]  st_commit_tick;
  logic [31:0]  st_command_tick;
  logic         st_inv_valid;
  logic         st_enabled;
  logic         st_auto_reseed;
  logic         st_flag_skip;
  logic         st_flag_q0;
  logic         st_flag_q1;

  lbf_sched u_sched (.*);

  // --------------------------------------------------------------------------
  // Operations of lane 1
  // --------------------------------------------------------------------------

  // Checked from any state, reset or not, which is what lane_last_miter.sv assumes
  always_comb begin
    if (u_sched.lane_valid[1] && u_sched.lane_round[1]) begin
      assert (u_sched.lane_last[1]);
    end
  end

endmodule
