// ============================================================================
// lane_clock_miter.sv    Update-engine MAC lane against its mutated copy
// ============================================================================

module lane_clock_miter #(
  parameter int RESET_CYCLES = 64,
  parameter int CHECK_FROM   = 0,
  parameter bit LEMMAS       = 1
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
  // Clock and reset of the first cycles
  // --------------------------------------------------------------------------

  logic clk;

  clock_source u_clock (
    .clk (clk)
  );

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
    logic [47:0] sum_re;
    logic [47:0] sum_im;
    logic [23:0] round_re;
    logic [23:0] round_im;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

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
    .sum_re   (gold.sum_re),
    .sum_im   (gold.sum_im),
    .round_re (gold.round_re),
    .round_im (gold.round_im)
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
    .sum_re   (mutant.sum_re),
    .sum_im   (mutant.sum_im),
    .round_re (mutant.round_re),
    .round_im (mutant.round_im)
  );

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Valid bits and the registers loaded only under a valid agree in every
  // cycle. Tags and data of a stage agree wherever the stage is valid.
  logic control_equal;
  logic operand_equal;
  logic part_equal;
  logic product_equal;
  logic shifted_equal;
  logic state_equal;

  assign control_equal = (u_gold.operand_valid == u_mutant.operand_valid) &
                         (u_gold.part_valid == u_mutant.part_valid) &
                         (u_gold.product_valid == u_mutant.product_valid) &
                         (u_gold.sum_valid == u_mutant.sum_valid) &
                         (u_gold.shifted_valid == u_mutant.shifted_valid) &
                         (u_gold.sum_round == u_mutant.sum_round) &
                         (u_gold.sum_shift == u_mutant.sum_shift) &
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

  assign shifted_equal = (u_gold.shifted_re == u_mutant.shifted_re) &
                         (u_gold.shifted_im == u_mutant.shifted_im) &
                         (u_gold.sticky_re == u_mutant.sticky_re) &
                         (u_gold.sticky_im == u_mutant.sticky_im);

  assign state_equal = control_equal & operand_equal & part_equal & product_equal & shifted_equal &
                       (u_gold.round_valid == u_mutant.round_valid) &
                       (u_gold.u_clock_gate.u_icg.enable_latched == u_mutant.u_clock_gate.u_icg.enable_latched);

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
    if (LEMMAS && cycle >= 8'(CHECK_FROM)) begin
      assert (control_equal);
      assert (!u_gold.operand_valid || operand_equal);
      assert (!u_gold.part_valid || part_equal);
      assert (!u_gold.product_valid || product_equal);
      assert (!u_gold.shifted_valid || shifted_equal);
    end
  end

  // --------------------------------------------------------------------------
  // Every output in every cycle
  // --------------------------------------------------------------------------

  always_comb begin
    if (cycle >= 8'(CHECK_FROM)) begin
      assert (gold == mutant);
    end
  end

endmodule
