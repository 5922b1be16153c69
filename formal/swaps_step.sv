// ============================================================================
// swaps_step.sv    Step of SWAPS in the weight unit
// ============================================================================

bind lbf_weight_ctrl counter_step u_swaps_step (
  .clk       (clk),
  .rst_n     (rst_n),
  .clear     (clear),
  .increment (swap_now),
  .count     (swaps)
);
