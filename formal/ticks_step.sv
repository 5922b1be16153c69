// ============================================================================
// ticks_step.sv    Step of TICKS in the scheduler
// ============================================================================

// CLEAR leaves TICKS alone, so the command inputs stay free
bind lbf_sched counter_step u_ticks_step (
  .clk       (clk),
  .rst_n     (rst_n),
  .clear     (1'b0),
  .increment (tick),
  .count     (st_ticks)
);
