// ============================================================================
// status_side.sv    Crossings and register file, RTL or copy
// ============================================================================

module status_side #(
  parameter bit COPY = 1'b0
) (
  input  logic           clk_core,
  input  logic           core_rst_n,
  input  logic           pclk,
  input  logic           apb_rst_n,

  input  logic [542:0]   stimulus,
  output logic [13:0]    observed
);

  // Inputs, from one free vector
  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  logic           commit_take;
  logic           command_take;
  logic [31:0]    st_samples;
  logic [31:0]    st_drops;
  logic           st_flag_drop;
  logic [31:0]    st_ticks;
  logic [31:0]    st_updates;
  logic [31:0]    st_skips;
  logic [31:0]    st_swaps;
  logic [31:0]    st_late_swaps;
  logic [31:0]    st_update_cycles;
  logic [31:0]    st_commit_tick;
  logic [31:0]    st_command_tick;
  logic           st_inv_valid;
  logic           st_enabled;
  logic           st_auto_reseed;
  logic           st_flag_skip;
  logic           st_flag_q0;
  logic           st_flag_q1;
  logic [31:0]    st_windows;
  logic           wgt_valid;
  logic           wgt_half;
  logic [35:0]    st_trace;
  logic           win_rd_done;
  logic [63:0]    win_rd_data;
  logic [31:0]    win_rd_seq;

  assign {apb_psel,
          apb_penable,
          apb_pwrite,
          apb_paddr,
          apb_pwdata,
          commit_take,
          command_take,
          st_samples,
          st_drops,
          st_flag_drop,
          st_ticks,
          st_updates,
          st_skips,
          st_swaps,
          st_late_swaps,
          st_update_cycles,
          st_commit_tick,
          st_command_tick,
          st_inv_valid,
          st_enabled,
          st_auto_reseed,
          st_flag_skip,
          st_flag_q0,
          st_flag_q1,
          st_windows,
          wgt_valid,
          wgt_half,
          st_trace,
          win_rd_done,
          win_rd_data,
          win_rd_seq} = stimulus;

  // Outputs. The payloads have no reset and are left out of the comparison
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           irq;
  logic           commit_pending;
  logic [7:0]     commit_decim_m1;
  logic [3:0]     commit_forget_m;
  logic [11:0]    commit_window_m1;
  logic [4:0]     commit_load_shift;
  logic [31:0]    commit_load_min;
  logic [255:0]   commit_steer0;
  logic [255:0]   commit_steer1;
  logic           command_pending;
  logic           command_enable;
  logic           command_reseed;
  logic           command_clear;
  logic           command_auto_reseed;
  logic           win_rd_start;
  logic [5:0]     win_rd_addr;

  // Register file to crossings
  logic           commit_start_p;
  logic [7:0]     shadow_decim_m1;
  logic [3:0]     shadow_forget_m;
  logic [11:0]    shadow_window_m1;
  logic [4:0]     shadow_load_shift;
  logic [31:0]    shadow_load_min;
  logic [255:0]   shadow_steer0;
  logic [255:0]   shadow_steer1;
  logic           commit_busy_p;
  logic           command_start_p;
  logic           command_enable_p;
  logic           command_reseed_p;
  logic           command_clear_p;
  logic           command_auto_reseed_p;
  logic           command_busy_p;
  logic           win_start_p;
  logic [5:0]     win_addr_p;
  logic           win_done_p;
  logic           win_error_p;
  logic [63:0]    win_data_p;
  logic [31:0]    win_seq_p;

  // Crossings to register file
  logic           core_in_reset_p;
  logic [31:0]    mirror_samples;
  logic [31:0]    mirror_drops;
  logic [31:0]    mirror_ticks;
  logic [31:0]    mirror_updates;
  logic [31:0]    mirror_skips;
  logic [31:0]    mirror_windows;
  logic [31:0]    mirror_swaps;
  logic [31:0]    mirror_late_swaps;
  logic [31:0]    mirror_update_cycles;
  logic [31:0]    mirror_commit_tick;
  logic [31:0]    mirror_command_tick;
  logic [35:0]    mirror_trace;
  logic           mirror_inv_valid;
  logic           mirror_wgt_valid;
  logic           mirror_enabled;
  logic           mirror_auto_reseed;
  logic           mirror_wgt_half;
  logic [3:0]     mirror_sticky;

  if (COPY) begin : g_copy
    lbf_cdc_copy u_cdc (.*);
  end else begin : g_rtl
    lbf_cdc u_cdc (.*);
  end

  lbf_apb_regs u_apb_regs (
    .rst_n (apb_rst_n),
    .*
  );

  // The data buses repeat a nibble, so the low nibble of a read is enough
  assign observed = {apb_prdata[3:0],
                     apb_pready,
                     apb_pslverr,
                     irq,
                     commit_pending,
                     command_pending,
                     command_enable,
                     command_reseed,
                     command_clear,
                     command_auto_reseed,
                     win_rd_start};

endmodule

module status_side_rtl (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic [542:0] stimulus,
  output logic [13:0]  observed
);
  status_side #(.COPY(1'b0)) u_side (.*);
endmodule

module status_side_copy (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic [542:0] stimulus,
  output logic [13:0]  observed
);
  status_side #(.COPY(1'b1)) u_side (.*);
endmodule
