// ============================================================================
// samples_step.sv    Step of SAMPLES in the ingress unit
// ============================================================================

// CLEAR leaves SAMPLES alone, so the clear pulse stays a free input
bind lbf_ingress counter_step u_samples_step (
  .clk       (clk),
  .rst_n     (rst_n),
  .clear     (1'b0),
  .increment (accept),
  .count     (st_samples)
);
