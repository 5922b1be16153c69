// ============================================================================
// lane_grade_miter.sv    Rebalanced MAC lane against release 1.3.1
// ============================================================================

module lane_grade_miter #(
  parameter bit LEMMAS = 1
) (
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
  // Clock
  // --------------------------------------------------------------------------

  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [47:0] sum_re;
    logic [47:0] sum_im;
    logic [23:0] round_re;
    logic [23:0] round_im;
  } outputs_t;

  outputs_t release_out;
  outputs_t grade_out;

  lbf_lane_r131 u_release (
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
    .sum_re   (release_out.sum_re),
    .sum_im   (release_out.sum_im),
    .round_re (release_out.round_re),
    .round_im (release_out.round_im)
  );

  lbf_lane u_grade (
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
    .sum_re   (grade_out.sum_re),
    .sum_im   (grade_out.sum_im),
    .round_re (grade_out.round_re),
    .round_im (grade_out.round_im)
  );

  // --------------------------------------------------------------------------
  // Stage 1 operands
  // --------------------------------------------------------------------------

  // The proof script feeds the product register of u_grade from u_release
  // while operands_loaded is set. It is set when both gates opened at the
  // last edge with equal operands, and cleared when only one did. It starts
  // set, because every part value of the grade form has a release part pair
  // of the same sum.
  logic release_latch;
  logic grade_latch;
  logic operands_equal;
  (* keep *) logic operands_loaded = 1'b1;

  assign release_latch  = u_release.u_clock_gate.u_icg.enable_latched;
  assign grade_latch    = u_grade.u_clock_gate.u_icg.enable_latched;
  assign operands_equal = (u_release.factor_a == u_grade.factor_a) &
                          (u_release.factor_b == u_grade.factor_b);

  always_ff @(posedge clk) begin
    if (release_latch | grade_latch) begin
      operands_loaded <= release_latch & grade_latch & operands_equal;
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Every register but the stage 1 parts, which differ in form
  logic control_equal;
  logic data_equal;
  logic state_equal;

  assign control_equal = (u_release.operand_valid == u_grade.operand_valid) &
                         (u_release.operand_first == u_grade.operand_first) &
                         (u_release.operand_last  == u_grade.operand_last) &
                         (u_release.operand_conj  == u_grade.operand_conj) &
                         (u_release.operand_round == u_grade.operand_round) &
                         (u_release.operand_shift == u_grade.operand_shift) &
                         (u_release.part_valid    == u_grade.part_valid) &
                         (u_release.part_first    == u_grade.part_first) &
                         (u_release.part_last     == u_grade.part_last) &
                         (u_release.part_conj     == u_grade.part_conj) &
                         (u_release.part_round    == u_grade.part_round) &
                         (u_release.part_shift    == u_grade.part_shift) &
                         (u_release.product_valid == u_grade.product_valid) &
                         (u_release.product_first == u_grade.product_first) &
                         (u_release.product_last  == u_grade.product_last) &
                         (u_release.product_conj  == u_grade.product_conj) &
                         (u_release.product_round == u_grade.product_round) &
                         (u_release.product_shift == u_grade.product_shift) &
                         (u_release.sum_valid     == u_grade.sum_valid) &
                         (u_release.sum_round     == u_grade.sum_round) &
                         (u_release.sum_shift     == u_grade.sum_shift) &
                         (u_release.shifted_valid == u_grade.shifted_valid) &
                         (u_release.round_valid   == u_grade.round_valid) &
                         (release_latch == grade_latch);

  assign data_equal = (u_release.operand_a_re  == u_grade.operand_a_re) &
                      (u_release.operand_a_im  == u_grade.operand_a_im) &
                      (u_release.operand_b_re  == u_grade.operand_b_re) &
                      (u_release.operand_b_im  == u_grade.operand_b_im) &
                      (u_release.product       == u_grade.product) &
                      (u_release.accumulate_re == u_grade.accumulate_re) &
                      (u_release.accumulate_im == u_grade.accumulate_im) &
                      (u_release.shifted_re    == u_grade.shifted_re) &
                      (u_release.shifted_im    == u_grade.shifted_im) &
                      (u_release.sticky_re     == u_grade.sticky_re) &
                      (u_release.sticky_im     == u_grade.sticky_im) &
                      (u_release.round_re      == u_grade.round_re) &
                      (u_release.round_im      == u_grade.round_im);

  assign state_equal = control_equal & data_equal;

  // Both copies power up alike
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started && !clk) begin
      assume (state_equal);
    end
  end

  always_comb begin
    if (LEMMAS) begin
      assert (state_equal);
      assert (operands_loaded);
    end
  end

  // --------------------------------------------------------------------------
  // Every output in every cycle
  // --------------------------------------------------------------------------

  always_comb begin
    assert (release_out == grade_out);
  end

endmodule
