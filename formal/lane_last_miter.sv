// ============================================================================
// lane_last_miter.sv    Update lane against its mutated copy
// ============================================================================

module lane_last_miter #(
  parameter int RESET_CYCLES = 64,
  parameter bit CONTEXT      = 1,
  parameter bit LEMMAS       = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_conj,
  input  logic        in_round,
  input  logic [4:0]  in_shift,
  input  logic [23:0] in_a_re,
  input  logic [23:0] in_a_im,
  input  logic [23:0] in_b_re,
  input  logic [23:0] in_b_im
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
  // Operations that lane 1 receives
  // --------------------------------------------------------------------------

  // In lbf_sched every operation of lane 1 that rounds is also the last of
  // its sum, in any state of the sequencers (sched_lane_check.sv)
  always_comb begin
    if (CONTEXT && in_valid && in_round) begin
      assume (in_last);
    end
  end

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  logic [47:0] gold_sum_re;
  logic [47:0] gold_sum_im;
  logic [23:0] gold_round_re;
  logic [23:0] gold_round_im;
  logic [47:0] mutant_sum_re;
  logic [47:0] mutant_sum_im;
  logic [23:0] mutant_round_re;
  logic [23:0] mutant_round_im;

  lbf_lane u_gold (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_last  (in_last),
    .in_conj  (in_conj),
    .in_round (in_round),
    .in_shift (in_shift),
    .in_a_re  (in_a_re),
    .in_a_im  (in_a_im),
    .in_b_re  (in_b_re),
    .in_b_im  (in_b_im),
    .sum_re   (gold_sum_re),
    .sum_im   (gold_sum_im),
    .round_re (gold_round_re),
    .round_im (gold_round_im)
  );

  lbf_lane_mutant u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_last  (in_last),
    .in_conj  (in_conj),
    .in_round (in_round),
    .in_shift (in_shift),
    .in_a_re  (in_a_re),
    .in_a_im  (in_a_im),
    .in_b_re  (in_b_re),
    .in_b_im  (in_b_im),
    .sum_re   (mutant_sum_re),
    .sum_im   (mutant_sum_im),
    .round_re (mutant_round_re),
    .round_im (mutant_round_im)
  );

  // --------------------------------------------------------------------------
  // Power-up state
  // --------------------------------------------------------------------------

  logic state_equal;

  assign state_equal = (u_gold.operand_valid == u_mutant.operand_valid) &
                       (u_gold.operand_first == u_mutant.operand_first) &
                       (u_gold.operand_last == u_mutant.operand_last) &
                       (u_gold.operand_conj == u_mutant.operand_conj) &
                       (u_gold.operand_round == u_mutant.operand_round) &
                       (u_gold.operand_shift == u_mutant.operand_shift) &
                       (u_gold.operand_a_re == u_mutant.operand_a_re) &
                       (u_gold.operand_a_im == u_mutant.operand_a_im) &
                       (u_gold.operand_b_re == u_mutant.operand_b_re) &
                       (u_gold.operand_b_im == u_mutant.operand_b_im) &
                       (u_gold.part_valid == u_mutant.part_valid) &
                       (u_gold.part_first == u_mutant.part_first) &
                       (u_gold.part_last == u_mutant.part_last) &
                       (u_gold.part_conj == u_mutant.part_conj) &
                       (u_gold.part_round == u_mutant.part_round) &
                       (u_gold.part_shift == u_mutant.part_shift) &
                       (u_gold.part_3 == u_mutant.part_3) &
                       (u_gold.part_2 == u_mutant.part_2) &
                       (u_gold.part_1 == u_mutant.part_1) &
                       (u_gold.part_0 == u_mutant.part_0) &
                       (u_gold.product_valid == u_mutant.product_valid) &
                       (u_gold.product_first == u_mutant.product_first) &
                       (u_gold.product_last == u_mutant.product_last) &
                       (u_gold.product_conj == u_mutant.product_conj) &
                       (u_gold.product_round == u_mutant.product_round) &
                       (u_gold.product_shift == u_mutant.product_shift) &
                       (u_gold.product == u_mutant.product) &
                       (u_gold.sum_valid == u_mutant.sum_valid) &
                       (u_gold.sum_round == u_mutant.sum_round) &
                       (u_gold.sum_shift == u_mutant.sum_shift) &
                       (u_gold.accumulate_re == u_mutant.accumulate_re) &
                       (u_gold.accumulate_im == u_mutant.accumulate_im) &
                       (u_gold.shifted_valid == u_mutant.shifted_valid) &
                       (u_gold.round_valid == u_mutant.round_valid) &
                       (u_gold.shifted_re == u_mutant.shifted_re) &
                       (u_gold.shifted_im == u_mutant.shifted_im) &
                       (u_gold.sticky_re == u_mutant.sticky_re) &
                       (u_gold.sticky_im == u_mutant.sticky_im) &
                       (u_gold.round_re == u_mutant.round_re) &
                       (u_gold.round_im == u_mutant.round_im) &
                       (u_gold.u_clock_gate.u_icg.enable_latched == u_mutant.u_clock_gate.u_icg.enable_latched);

  always_comb begin
    if (cycle == '0) begin
      assume (state_equal);
    end
  end

  // --------------------------------------------------------------------------
  // Induction invariant
  // --------------------------------------------------------------------------

  // The mutant's gate opens whenever the original's does, and once more after
  // an operation that is not the last of its sum. Each stage agrees with the
  // original's wherever the original's stage is valid. A valid stage is the
  // last in the mutant, and rounds only if it is the last in the original.
  always_comb begin
    if (LEMMAS && cycle != '0) begin
      assert (u_gold.operand_valid == u_mutant.operand_valid);
      assert (u_gold.part_valid == u_mutant.part_valid);
      assert (u_gold.product_valid == u_mutant.product_valid);
      assert (u_gold.shifted_valid == u_mutant.shifted_valid);
      assert (u_gold.round_valid == u_mutant.round_valid);
      assert (!u_gold.u_clock_gate.u_icg.enable_latched || u_mutant.u_clock_gate.u_icg.enable_latched);
      assert (!u_gold.operand_valid || (u_gold.operand_first == u_mutant.operand_first &&
                                        u_gold.operand_conj == u_mutant.operand_conj &&
                                        u_gold.operand_round == u_mutant.operand_round &&
                                        u_gold.operand_shift == u_mutant.operand_shift &&
                                        u_gold.operand_a_re == u_mutant.operand_a_re &&
                                        u_gold.operand_a_im == u_mutant.operand_a_im &&
                                        u_gold.operand_b_re == u_mutant.operand_b_re &&
                                        u_gold.operand_b_im == u_mutant.operand_b_im &&
                                        u_mutant.operand_last &&
                                        (!u_gold.operand_round || u_gold.operand_last)));
      assert (!u_gold.part_valid || (u_gold.part_first == u_mutant.part_first &&
                                     u_gold.part_conj == u_mutant.part_conj &&
                                     u_gold.part_round == u_mutant.part_round &&
                                     u_gold.part_shift == u_mutant.part_shift &&
                                     u_gold.part_3 == u_mutant.part_3 &&
                                     u_gold.part_2 == u_mutant.part_2 &&
                                     u_gold.part_1 == u_mutant.part_1 &&
                                     u_gold.part_0 == u_mutant.part_0 &&
                                     u_mutant.part_last &&
                                     (!u_gold.part_round || u_gold.part_last)));
      assert (!u_gold.product_valid || (u_gold.product_first == u_mutant.product_first &&
                                        u_gold.product_conj == u_mutant.product_conj &&
                                        u_gold.product_round == u_mutant.product_round &&
                                        u_gold.product_shift == u_mutant.product_shift &&
                                        u_gold.product == u_mutant.product &&
                                        u_mutant.product_last &&
                                        (!u_gold.product_round || u_gold.product_last)));
      assert (!u_gold.sum_valid || (u_mutant.sum_valid &&
                                    u_gold.sum_round == u_mutant.sum_round &&
                                    u_gold.sum_shift == u_mutant.sum_shift));
      assert (u_gold.sum_valid || !u_mutant.sum_valid || !u_mutant.sum_round);
      assert (!u_gold.shifted_valid || (u_gold.shifted_re == u_mutant.shifted_re &&
                                        u_gold.shifted_im == u_mutant.shifted_im &&
                                        u_gold.sticky_re == u_mutant.sticky_re &&
                                        u_gold.sticky_im == u_mutant.sticky_im));
      assert (u_gold.accumulate_re == u_mutant.accumulate_re);
      assert (u_gold.accumulate_im == u_mutant.accumulate_im);
      assert (u_gold.round_re == u_mutant.round_re);
      assert (u_gold.round_im == u_mutant.round_im);
    end
  end

  // --------------------------------------------------------------------------
  // Every output at every step
  // --------------------------------------------------------------------------

  always_comb begin
    assert (gold_sum_re   == mutant_sum_re);
    assert (gold_sum_im   == mutant_sum_im);
    assert (gold_round_re == mutant_round_re);
    assert (gold_round_im == mutant_round_im);
  end

endmodule
