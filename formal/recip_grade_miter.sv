// ============================================================================
// recip_grade_miter.sv    Rebalanced reciprocal against release 1.3.1
// ============================================================================

module recip_grade_miter #(
  parameter bit LEMMAS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_value
);

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  logic [18:0] release_y;
  logic [5:0]  release_e;
  logic [18:0] grade_y;
  logic [5:0]  grade_e;

  lbf_recip_r131 u_release (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_value (in_value),
    .out_y    (release_y),
    .out_e    (release_e)
  );

  lbf_recip u_grade (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_value (in_value),
    .out_y    (grade_y),
    .out_e    (grade_e)
  );

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  // The proof script feeds product_1 and product_2 of each Newton step of
  // u_grade from u_release while the flag of that stage is set, that is
  // while both copies loaded its partial products from equal operands at the
  // last edge. The flags start set, because every partial value of the grade
  // form has a release value of the same sum.
  logic [1:0] first_equal;
  logic [1:0] second_equal;
  (* keep *) logic [1:0] first_loaded  = 2'b11;
  (* keep *) logic [1:0] second_loaded = 2'b11;

  assign first_equal[0]  = (u_release.g_step[0].divisor_in == u_grade.g_step[0].divisor_in) &
                           (u_release.g_step[0].estimate_in == u_grade.g_step[0].estimate_in);
  assign first_equal[1]  = (u_release.g_step[1].divisor_in == u_grade.g_step[1].divisor_in) &
                           (u_release.g_step[1].estimate_in == u_grade.g_step[1].estimate_in);
  assign second_equal[0] = (u_release.g_step[0].estimate_residual == u_grade.g_step[0].estimate_residual) &
                           (u_release.g_step[0].residual == u_grade.g_step[0].residual);
  assign second_equal[1] = (u_release.g_step[1].estimate_residual == u_grade.g_step[1].estimate_residual) &
                           (u_release.g_step[1].residual == u_grade.g_step[1].residual);

  always_ff @(posedge clk) begin
    first_loaded  <= first_equal;
    second_loaded <= second_equal;
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Every register but the partial products, which differ in form
  logic [1:0] step_equal;
  logic       state_equal;

  for (genvar step = 0; step < 2; step++) begin : g_step
    assign step_equal[step] =
      (u_release.g_step[step].estimate_partial  == u_grade.g_step[step].estimate_partial) &
      (u_release.g_step[step].estimate_product  == u_grade.g_step[step].estimate_product) &
      (u_release.g_step[step].product_1         == u_grade.g_step[step].product_1) &
      (u_release.g_step[step].estimate_residual == u_grade.g_step[step].estimate_residual) &
      (u_release.g_step[step].residual          == u_grade.g_step[step].residual) &
      (u_release.g_step[step].product_2         == u_grade.g_step[step].product_2);
  end

  assign state_equal = (u_release.stage_valid    == u_grade.stage_valid) &
                       (u_release.stage_exponent == u_grade.stage_exponent) &
                       (u_release.value_1        == u_grade.value_1) &
                       (u_release.zeros_1        == u_grade.zeros_1) &
                       (u_release.divisor_2      == u_grade.divisor_2) &
                       (u_release.divisor_3      == u_grade.divisor_3) &
                       (u_release.estimate_3     == u_grade.estimate_3) &
                       (u_release.divisor_delay  == u_grade.divisor_delay) &
                       (u_release.step_result    == u_grade.step_result) &
                       (u_release.out_e          == u_grade.out_e) &
                       (&step_equal);

  // Both copies power up alike
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (state_equal);
    end
  end

  always_comb begin
    if (LEMMAS) begin
      assert (state_equal);
      assert (&first_loaded);
      assert (&second_loaded);
    end
  end

  // --------------------------------------------------------------------------
  // Every output in every cycle
  // --------------------------------------------------------------------------

  always_comb begin
    assert (release_y == grade_y);
    assert (release_e == grade_e);
  end

endmodule
