// ============================================================================
// beam_miter.sv    Beam apply MAC against its mutated copy
// ============================================================================

module beam_miter #(
  parameter int RESET_CYCLES = 64,
  parameter int CHECK_FROM   = 0,
  parameter bit LEMMAS       = 1,
  parameter bit HOLD_EVERY_RESET = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic         smp_edge,
  input  logic [255:0] smp_x,
  input  logic         wgt_half,
  input  logic         wgt_valid,
  input  logic [45:0]  wgt_rdata,
  input  logic [45:0]  idle_rdata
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

  // With HOLD_EVERY_RESET each later reset is also held for the minimum
  // length of the specification, which a mutant that only differs after a
  // shorter pulse needs
  logic [7:0] reset_length = '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_length <= '0;
    end else if (reset_length != 8'(RESET_CYCLES)) begin
      reset_length <= reset_length + 8'd1;
    end
  end

  always_comb begin
    if (HOLD_EVERY_RESET && reset_length != '0 && reset_length < 8'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Weight memory read data
  // --------------------------------------------------------------------------

  // The macro's output is undefined after a cycle without ren, so each copy
  // gets data of its own there
  logic        gold_ren;
  logic        mutant_ren;
  logic        read_done;
  logic [45:0] mutant_rdata;

  always_ff @(posedge clk) begin
    read_done <= gold_ren;
  end

  assign mutant_rdata = read_done ? wgt_rdata : idle_rdata;

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  logic [4:0]  gold_raddr;
  logic [63:0] gold_tdata;
  logic        gold_tvalid;
  logic        gold_tuser;
  logic [4:0]  mutant_raddr;
  logic [63:0] mutant_tdata;
  logic        mutant_tvalid;
  logic        mutant_tuser;

  lbf_beam u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_edge      (smp_edge),
    .smp_x         (smp_x),
    .wgt_half      (wgt_half),
    .wgt_valid     (wgt_valid),
    .wgt_ren       (gold_ren),
    .wgt_raddr     (gold_raddr),
    .wgt_rdata     (wgt_rdata),
    .m_axis_tdata  (gold_tdata),
    .m_axis_tvalid (gold_tvalid),
    .m_axis_tuser  (gold_tuser)
  );

  lbf_beam_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_edge      (smp_edge),
    .smp_x         (smp_x),
    .wgt_half      (wgt_half),
    .wgt_valid     (wgt_valid),
    .wgt_ren       (mutant_ren),
    .wgt_raddr     (mutant_raddr),
    .wgt_rdata     (mutant_rdata),
    .m_axis_tdata  (mutant_tdata),
    .m_axis_tvalid (mutant_tvalid),
    .m_axis_tuser  (mutant_tuser)
  );

  // --------------------------------------------------------------------------
  // Power-up state
  // --------------------------------------------------------------------------

  // Both copies power up alike. Control and output registers stay equal in
  // every cycle, the stage registers only where the invariant below says.
  logic control_equal;
  logic state_equal;

  assign control_equal = (u_gold.start == u_mutant.start) &
                         (u_gold.start_edge == u_mutant.start_edge) &
                         (u_gold.sample == u_mutant.sample) &
                         (u_gold.sample_edge == u_mutant.sample_edge) &
                         (u_gold.read_half == u_mutant.read_half) &
                         (u_gold.read_weights_valid == u_mutant.read_weights_valid) &
                         (u_gold.read_active == u_mutant.read_active) &
                         (u_gold.read_index == u_mutant.read_index) &
                         (u_gold.data_index == u_mutant.data_index) &
                         (u_gold.weight_index == u_mutant.weight_index) &
                         (u_gold.multiply_index == u_mutant.multiply_index) &
                         (u_gold.accumulate_index == u_mutant.accumulate_index) &
                         (u_gold.data_weights_valid == u_mutant.data_weights_valid) &
                         (u_gold.data_edge == u_mutant.data_edge) &
                         (u_gold.weight_edge == u_mutant.weight_edge) &
                         (u_gold.multiply_edge == u_mutant.multiply_edge) &
                         (u_gold.accumulate_edge == u_mutant.accumulate_edge) &
                         (u_gold.antenna == u_mutant.antenna) &
                         (u_gold.beam0_done == u_mutant.beam0_done) &
                         (u_gold.beam1_done == u_mutant.beam1_done) &
                         (u_gold.beam1_edge == u_mutant.beam1_edge) &
                         (u_gold.beam0 == u_mutant.beam0) &
                         (u_gold.m_axis_tdata == u_mutant.m_axis_tdata) &
                         (u_gold.m_axis_tvalid == u_mutant.m_axis_tvalid) &
                         (u_gold.m_axis_tuser == u_mutant.m_axis_tuser);

  assign state_equal = control_equal &
                       (u_gold.data_valid == u_mutant.data_valid) &
                       (u_gold.weight_valid == u_mutant.weight_valid) &
                       (u_gold.multiply_valid == u_mutant.multiply_valid) &
                       (u_gold.accumulate_valid == u_mutant.accumulate_valid) &
                       (u_gold.ii_digits == u_mutant.ii_digits) &
                       (u_gold.qq_digits == u_mutant.qq_digits) &
                       (u_gold.iq_digits == u_mutant.iq_digits) &
                       (u_gold.qi_digits == u_mutant.qi_digits) &
                       (u_gold.w_i == u_mutant.w_i) &
                       (u_gold.w_q == u_mutant.w_q) &
                       (u_gold.beam_exponent == u_mutant.beam_exponent) &
                       (u_gold.ii_sum == u_mutant.ii_sum) &
                       (u_gold.ii_carry == u_mutant.ii_carry) &
                       (u_gold.qq_sum == u_mutant.qq_sum) &
                       (u_gold.qq_carry == u_mutant.qq_carry) &
                       (u_gold.iq_sum == u_mutant.iq_sum) &
                       (u_gold.iq_carry == u_mutant.iq_carry) &
                       (u_gold.qi_sum == u_mutant.qi_sum) &
                       (u_gold.qi_carry == u_mutant.qi_carry) &
                       (u_gold.product_i == u_mutant.product_i) &
                       (u_gold.product_q == u_mutant.product_q) &
                       (u_gold.accumulator_i == u_mutant.accumulator_i) &
                       (u_gold.accumulator_q == u_mutant.accumulator_q) &
                       (u_gold.window_select == u_mutant.window_select) &
                       (u_gold.range_select == u_mutant.range_select) &
                       (u_gold.sticky_select == u_mutant.sticky_select);

  always_comb begin
    if (cycle == '0) begin
      assume (state_equal);
    end
  end

  // --------------------------------------------------------------------------
  // Induction invariant
  // --------------------------------------------------------------------------

  // Stage registers of the two copies agree wherever the original's stage is
  // valid. A stage valid in the mutant alone carries index 0, and the
  // original's stages are contiguous within a beam. These hold from the
  // first reset cycle on.
  logic       pipe_equal;
  logic [1:0] exponent_equal;

  // A beam's exponent is compared from the cycle after its first word until
  // its last product is decoded. A mutant with data_valid held at 1 loads
  // beam 0's register again between samples, at data index 0.
  for (genvar beam = 0; beam < 2; beam++) begin : g_exponent
    assign exponent_equal[beam] =
      !(u_gold.data_valid && u_gold.data_index[3] == 1'(beam) && u_gold.data_index[2:0] != 3'd0 ||
        u_gold.weight_valid && u_gold.weight_index[3] == 1'(beam) ||
        u_gold.multiply_valid && u_gold.multiply_index[3] == 1'(beam)) ||
      u_gold.beam_exponent[beam] == u_mutant.beam_exponent[beam];
  end

  assign pipe_equal =
    (u_gold.read_active || u_gold.read_index == 4'd0) &&
    (!u_gold.data_valid || read_done) &&
    (!u_gold.data_valid || u_mutant.data_valid) &&
    (!u_gold.weight_valid || u_mutant.weight_valid) &&
    (!u_gold.multiply_valid || u_mutant.multiply_valid) &&
    (!u_gold.accumulate_valid || u_mutant.accumulate_valid) &&
    (u_gold.data_valid || !u_mutant.data_valid || u_gold.data_index == 4'd0) &&
    (u_gold.weight_valid || !u_mutant.weight_valid || u_gold.weight_index == 4'd0) &&
    (u_gold.multiply_valid || !u_mutant.multiply_valid || u_gold.multiply_index == 4'd0) &&
    (u_gold.accumulate_valid || !u_mutant.accumulate_valid || u_gold.accumulate_index == 4'd0) &&
    (!u_gold.read_active || u_gold.read_index[2:0] == 3'd0 || u_gold.data_valid) &&
    (!u_gold.data_valid || u_gold.data_index[2:0] == 3'd0 || u_gold.weight_valid) &&
    (!u_gold.weight_valid || u_gold.weight_index[2:0] == 3'd0 || u_gold.multiply_valid) &&
    (!u_gold.multiply_valid || u_gold.multiply_index[2:0] == 3'd0 || u_gold.accumulate_valid) &&
    (!u_gold.weight_valid || (u_gold.w_i == u_mutant.w_i && u_gold.w_q == u_mutant.w_q &&
                              u_gold.ii_digits == u_mutant.ii_digits &&
                              u_gold.qq_digits == u_mutant.qq_digits &&
                              u_gold.iq_digits == u_mutant.iq_digits &&
                              u_gold.qi_digits == u_mutant.qi_digits)) &&
    (!u_gold.multiply_valid || (u_gold.ii_sum == u_mutant.ii_sum && u_gold.ii_carry == u_mutant.ii_carry &&
                                u_gold.qq_sum == u_mutant.qq_sum && u_gold.qq_carry == u_mutant.qq_carry &&
                                u_gold.iq_sum == u_mutant.iq_sum && u_gold.iq_carry == u_mutant.iq_carry &&
                                u_gold.qi_sum == u_mutant.qi_sum && u_gold.qi_carry == u_mutant.qi_carry)) &&
    (!u_gold.accumulate_valid || (u_gold.product_i == u_mutant.product_i &&
                                  u_gold.product_q == u_mutant.product_q)) &&
    (!(u_gold.accumulate_valid && u_gold.accumulate_index[2:0] != 3'd0 ||
       u_gold.beam0_done || u_gold.beam1_done) ||
     (u_gold.accumulator_i == u_mutant.accumulator_i &&
      u_gold.accumulator_q == u_mutant.accumulator_q)) &&
    (!(u_gold.accumulate_valid && u_gold.accumulate_index[2:0] == 3'd7 ||
       u_gold.beam0_done || u_gold.beam1_done) ||
     (u_gold.window_select == u_mutant.window_select &&
      u_gold.range_select == u_mutant.range_select &&
      u_gold.sticky_select == u_mutant.sticky_select)) &&
    (&exponent_equal);

  always_comb begin
    if (LEMMAS && cycle >= 8'(CHECK_FROM)) begin
      assert (control_equal);
      if (cycle != '0) begin
        assert (pipe_equal);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Every output in every cycle
  // --------------------------------------------------------------------------

  always_comb begin
    if (cycle >= 8'(CHECK_FROM)) begin
      assert (gold_ren    == mutant_ren);
      assert (gold_raddr  == mutant_raddr);
      assert (gold_tdata  == mutant_tdata);
      assert (gold_tvalid == mutant_tvalid);
      assert (gold_tuser  == mutant_tuser);
    end
  end

endmodule
