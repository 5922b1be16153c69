// ============================================================================
// lane_miter.sv    Update lane against its mutated copy
// ============================================================================

module lane_miter #(
  parameter int RESET_CYCLES = 64,
  parameter int CHECK_FROM   = 0,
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
  input  logic [23:0] in_b_im,
  input  logic [3:0][29:0] product_3,
  input  logic [3:0][30:0] product_2,
  input  logic [3:0][30:0] product_1,
  input  logic [3:0][30:0] product_0,
  input  logic [3:0][29:0] other_3,
  input  logic [3:0][30:0] other_2,
  input  logic [3:0][30:0] other_1,
  input  logic [3:0][30:0] other_0
);

  // --------------------------------------------------------------------------
  // Reset of the first cycles
  // --------------------------------------------------------------------------

  // The lane clock is gated, so the proof runs with multiclock and clk is a
  // free input. A cycle is counted at each rising edge of clk.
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
  // Products
  // --------------------------------------------------------------------------

  // Both copies take their partial products from here. The original gets
  // any value, and the mutant the same value wherever its factors are the
  // original's, else a value of its own.
  logic [3:0][29:0] mutant_3;
  logic [3:0][30:0] mutant_2;
  logic [3:0][30:0] mutant_1;
  logic [3:0][30:0] mutant_0;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (u_gold.factor_a[index] == u_mutant.factor_a[index] &&
          u_gold.factor_b[index] == u_mutant.factor_b[index]) begin
        mutant_3[index] = product_3[index];
        mutant_2[index] = product_2[index];
        mutant_1[index] = product_1[index];
        mutant_0[index] = product_0[index];
      end else begin
        mutant_3[index] = other_3[index];
        mutant_2[index] = other_2[index];
        mutant_1[index] = other_1[index];
        mutant_0[index] = other_0[index];
      end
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
    .formal_3 (product_3),
    .formal_2 (product_2),
    .formal_1 (product_1),
    .formal_0 (product_0),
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
    .formal_3 (mutant_3),
    .formal_2 (mutant_2),
    .formal_1 (mutant_1),
    .formal_0 (mutant_0),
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

  logic valid_equal;
  logic operand_equal;
  logic part_equal;
  logic product_equal;
  logic sum_equal;
  logic shifted_equal;

  assign valid_equal = (u_gold.operand_valid == u_mutant.operand_valid) &
                       (u_gold.part_valid == u_mutant.part_valid) &
                       (u_gold.product_valid == u_mutant.product_valid) &
                       (u_gold.sum_valid == u_mutant.sum_valid) &
                       (u_gold.shifted_valid == u_mutant.shifted_valid) &
                       (u_gold.round_valid == u_mutant.round_valid) &
                       (u_gold.accumulate_re == u_mutant.accumulate_re) &
                       (u_gold.accumulate_im == u_mutant.accumulate_im) &
                       (u_gold.round_re == u_mutant.round_re) &
                       (u_gold.round_im == u_mutant.round_im);

  assign operand_equal = (u_gold.operand_first == u_mutant.operand_first) &
                         (u_gold.operand_last == u_mutant.operand_last) &
                         (u_gold.operand_conj == u_mutant.operand_conj) &
                         (u_gold.operand_round == u_mutant.operand_round) &
                         (u_gold.operand_shift == u_mutant.operand_shift) &
                         (u_gold.operand_a_re == u_mutant.operand_a_re) &
                         (u_gold.operand_a_im == u_mutant.operand_a_im) &
                         (u_gold.operand_b_re == u_mutant.operand_b_re) &
                         (u_gold.operand_b_im == u_mutant.operand_b_im);

  assign part_equal = (u_gold.part_first == u_mutant.part_first) &
                      (u_gold.part_last == u_mutant.part_last) &
                      (u_gold.part_conj == u_mutant.part_conj) &
                      (u_gold.part_round == u_mutant.part_round) &
                      (u_gold.part_shift == u_mutant.part_shift) &
                      (u_gold.part_3 == u_mutant.part_3) &
                      (u_gold.part_2 == u_mutant.part_2) &
                      (u_gold.part_1 == u_mutant.part_1) &
                      (u_gold.part_0 == u_mutant.part_0);

  assign product_equal = (u_gold.product_first == u_mutant.product_first) &
                         (u_gold.product_last == u_mutant.product_last) &
                         (u_gold.product_conj == u_mutant.product_conj) &
                         (u_gold.product_round == u_mutant.product_round) &
                         (u_gold.product_shift == u_mutant.product_shift) &
                         (u_gold.product == u_mutant.product);

  assign sum_equal = (u_gold.sum_round == u_mutant.sum_round) &
                     (u_gold.sum_shift == u_mutant.sum_shift);

  assign shifted_equal = (u_gold.shifted_re == u_mutant.shifted_re) &
                         (u_gold.shifted_im == u_mutant.shifted_im) &
                         (u_gold.sticky_re == u_mutant.sticky_re) &
                         (u_gold.sticky_im == u_mutant.sticky_im);

  always_comb begin
    if (cycle == '0) begin
      assume (valid_equal & operand_equal & part_equal & product_equal & sum_equal & shifted_equal);
      assume (u_gold.u_clock_gate.u_icg.enable_latched == u_mutant.u_clock_gate.u_icg.enable_latched);
    end
  end

  // --------------------------------------------------------------------------
  // Induction invariant
  // --------------------------------------------------------------------------

  // Valids, accumulators and round registers agree in every cycle, and the
  // tags and data of a stage wherever that stage is valid
  always_comb begin
    if (LEMMAS && cycle >= 8'(CHECK_FROM)) begin
      assert (valid_equal);
      assert (!u_gold.operand_valid || operand_equal);
      assert (!u_gold.part_valid || part_equal);
      assert (!u_gold.product_valid || product_equal);
      assert (!u_gold.sum_valid || sum_equal);
      assert (!u_gold.shifted_valid || shifted_equal);
    end
  end

  // --------------------------------------------------------------------------
  // Every output in every cycle
  // --------------------------------------------------------------------------

  always_comb begin
    if (cycle >= 8'(CHECK_FROM)) begin
      assert (gold_sum_re   == mutant_sum_re);
      assert (gold_sum_im   == mutant_sum_im);
      assert (gold_round_re == mutant_round_re);
      assert (gold_round_im == mutant_round_im);
    end
  end

endmodule
