// ============================================================================
// update_miter.sv    Update sequencer against its mutated copy
// ============================================================================

module update_miter #(
  parameter int RESET_CYCLES = 64,
  parameter int CHECK_FROM   = 0,
  parameter bit LEMMAS       = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_update,
  input  logic              start_reseed,
  input  logic              tick,
  input  logic [255:0]      smp_x,
  input  logic [3:0]        forget_m,
  input  logic [4:0]        load_shift,
  input  logic [31:0]       load_min,
  input  logic [35:0]       closed_trace,
  input  logic [35:0]       mantissa0,
  input  logic [35:0]       mantissa1,
  input  logic [1:0][47:0]  sum_re,
  input  logic [1:0][47:0]  sum_im,
  input  logic [1:0][23:0]  round_re,
  input  logic [1:0][23:0]  round_im,
  input  logic [18:0]       recip_y,
  input  logic [5:0]        recip_e
);

  // --------------------------------------------------------------------------
  // Reset of the first cycles
  // --------------------------------------------------------------------------

  // The core reset is held for the minimum length of 64 cycles after power-up
  // and is free from then on
  logic [7:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 8'(RESET_CYCLES)) begin
      cycle <= cycle + 8'd1;
    end
  end

  always_comb begin
    if (cycle < 8'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic             done;
    logic             updated;
    logic             skipped;
    logic [4:0]       shift_p;
    logic             read0_enable;
    logic             read1_enable;
    logic [4:0]       read1_address;
    logic             inv0_wen;
    logic [4:0]       inv0_waddr;
    logic [35:0]      inv0_wdata;
    logic             inv1_wen;
    logic [4:0]       inv1_waddr;
    logic [35:0]      inv1_wdata;
    logic [1:0]       lane_valid;
    logic [1:0]       lane_first;
    logic [1:0]       lane_last;
    logic [1:0]       lane_conj;
    logic [1:0]       lane_round;
    logic [1:0][4:0]  lane_shift;
    logic [1:0][23:0] lane_a_re;
    logic [1:0][23:0] lane_a_im;
    logic [1:0][23:0] lane_b_re;
    logic [1:0][23:0] lane_b_im;
    logic             recip_valid;
    logic [39:0]      recip_value;
  } outputs_t;

  outputs_t   gold;
  outputs_t   mutant;
  logic [4:0] gold_read0_address;
  logic [4:0] mutant_read0_address;

  lbf_update_ctrl u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_update  (start_update),
    .start_reseed  (start_reseed),
    .done          (gold.done),
    .updated       (gold.updated),
    .skipped       (gold.skipped),
    .tick          (tick),
    .smp_x         (smp_x),
    .forget_m      (forget_m),
    .load_shift    (load_shift),
    .load_min      (load_min),
    .closed_trace  (closed_trace),
    .shift_p       (gold.shift_p),
    .read0_enable  (gold.read0_enable),
    .read0_address (gold_read0_address),
    .read1_enable  (gold.read1_enable),
    .read1_address (gold.read1_address),
    .mantissa0     (mantissa0),
    .mantissa1     (mantissa1),
    .inv0_wen      (gold.inv0_wen),
    .inv0_waddr    (gold.inv0_waddr),
    .inv0_wdata    (gold.inv0_wdata),
    .inv1_wen      (gold.inv1_wen),
    .inv1_waddr    (gold.inv1_waddr),
    .inv1_wdata    (gold.inv1_wdata),
    .lane_valid    (gold.lane_valid),
    .lane_first    (gold.lane_first),
    .lane_last     (gold.lane_last),
    .lane_conj     (gold.lane_conj),
    .lane_round    (gold.lane_round),
    .lane_shift    (gold.lane_shift),
    .lane_a_re     (gold.lane_a_re),
    .lane_a_im     (gold.lane_a_im),
    .lane_b_re     (gold.lane_b_re),
    .lane_b_im     (gold.lane_b_im),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .round_re      (round_re),
    .round_im      (round_im),
    .recip_valid   (gold.recip_valid),
    .recip_value   (gold.recip_value),
    .recip_y       (recip_y),
    .recip_e       (recip_e)
  );

  lbf_update_ctrl_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_update  (start_update),
    .start_reseed  (start_reseed),
    .done          (mutant.done),
    .updated       (mutant.updated),
    .skipped       (mutant.skipped),
    .tick          (tick),
    .smp_x         (smp_x),
    .forget_m      (forget_m),
    .load_shift    (load_shift),
    .load_min      (load_min),
    .closed_trace  (closed_trace),
    .shift_p       (mutant.shift_p),
    .read0_enable  (mutant.read0_enable),
    .read0_address (mutant_read0_address),
    .read1_enable  (mutant.read1_enable),
    .read1_address (mutant.read1_address),
    .mantissa0     (mantissa0),
    .mantissa1     (mantissa1),
    .inv0_wen      (mutant.inv0_wen),
    .inv0_waddr    (mutant.inv0_waddr),
    .inv0_wdata    (mutant.inv0_wdata),
    .inv1_wen      (mutant.inv1_wen),
    .inv1_waddr    (mutant.inv1_waddr),
    .inv1_wdata    (mutant.inv1_wdata),
    .lane_valid    (mutant.lane_valid),
    .lane_first    (mutant.lane_first),
    .lane_last     (mutant.lane_last),
    .lane_conj     (mutant.lane_conj),
    .lane_round    (mutant.lane_round),
    .lane_shift    (mutant.lane_shift),
    .lane_a_re     (mutant.lane_a_re),
    .lane_a_im     (mutant.lane_a_im),
    .lane_b_re     (mutant.lane_b_re),
    .lane_b_im     (mutant.lane_b_im),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .round_re      (round_re),
    .round_im      (round_im),
    .recip_valid   (mutant.recip_valid),
    .recip_value   (mutant.recip_value),
    .recip_y       (recip_y),
    .recip_e       (recip_e)
  );

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Both copies power up alike. Equal state is also asserted in every cycle,
  // as the invariant of the induction, which holds while the mutant changes
  // no register.
  logic state_equal;

  assign state_equal = (u_gold.updating == u_mutant.updating) &
                       (u_gold.reseeding == u_mutant.reseeding) &
                       (u_gold.count == u_mutant.count) &
                       (u_gold.x_q == u_mutant.x_q) &
                       (u_gold.s_q == u_mutant.s_q) &
                       (u_gold.p_q == u_mutant.p_q) &
                       (u_gold.scaled_q == u_mutant.scaled_q) &
                       (u_gold.forget_term_q == u_mutant.forget_term_q) &
                       (u_gold.forgotten_q == u_mutant.forgotten_q) &
                       (u_gold.s1_q == u_mutant.s1_q) &
                       (u_gold.load_q == u_mutant.load_q) &
                       (u_gold.pair_re_q == u_mutant.pair_re_q) &
                       (u_gold.pair_im_q == u_mutant.pair_im_q) &
                       (u_gold.k_re == u_mutant.k_re) &
                       (u_gold.k_im == u_mutant.k_im) &
                       (u_gold.alpha_sum_q == u_mutant.alpha_sum_q) &
                       (u_gold.d_q == u_mutant.d_q) &
                       (u_gold.round_shift == u_mutant.round_shift) &
                       (u_gold.g_re == u_mutant.g_re) &
                       (u_gold.g_im == u_mutant.g_im) &
                       (u_gold.element_re == u_mutant.element_re) &
                       (u_gold.element_im == u_mutant.element_im) &
                       (u_gold.inv0_wen == u_mutant.inv0_wen) &
                       (u_gold.inv0_waddr == u_mutant.inv0_waddr) &
                       (u_gold.inv0_wdata == u_mutant.inv0_wdata) &
                       (u_gold.inv1_wen == u_mutant.inv1_wen) &
                       (u_gold.inv1_waddr == u_mutant.inv1_waddr) &
                       (u_gold.inv1_wdata == u_mutant.inv1_wdata) &
                       (u_gold.headroom_q == u_mutant.headroom_q);

  always_comb begin
    if (cycle == '0) begin
      assume (state_equal);
    end
    if (LEMMAS && cycle >= 8'(CHECK_FROM)) begin
      assert (state_equal);
    end
  end

  // --------------------------------------------------------------------------
  // Every output in every cycle
  // --------------------------------------------------------------------------

  // The bank 0 read address is compared only with its read enable high,
  // because the register file ignores it otherwise
  always_comb begin
    if (cycle >= 8'(CHECK_FROM)) begin
      assert (gold == mutant);
      if (gold.read0_enable) begin
        assert (gold_read0_address == mutant_read0_address);
      end
    end
  end

endmodule
