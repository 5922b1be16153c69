// ============================================================================
// weight_miter.sv    Weight job and weight memory against a mutated copy
// ============================================================================

module weight_miter #(
  parameter int RESET_CYCLES = 64,
  parameter int CHECK_FROM   = 0,
  parameter bit LEMMAS       = 1,
  parameter bit ALL_WORDS    = 0,
  parameter bit RESET_CLEARS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              arm,
  input  logic              clear,
  input  logic              smp_valid,
  input  logic              smp_edge,
  input  logic [255:0]      steer0,
  input  logic [255:0]      steer1,
  input  logic [35:0]       mantissa0,
  input  logic [35:0]       mantissa1,
  input  logic [1:0][47:0]  sum_re,
  input  logic [1:0][47:0]  sum_im,
  input  logic [17:0]       round_re,
  input  logic [17:0]       round_im,
  input  logic [18:0]       recip_y,
  input  logic [5:0]        recip_e
);

  // --------------------------------------------------------------------------
  // Reset of the first cycles
  // --------------------------------------------------------------------------

  // The job registers sit behind a clock gate, so the proof runs with
  // multiclock and clk is a free input. A cycle is counted at each rising
  // edge of clk.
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
    logic             read0_enable;
    logic [4:0]       read0_address;
    logic             read1_enable;
    logic [4:0]       read1_address;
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
    logic             wgt_half;
    logic             wgt_valid;
    logic [31:0]      swaps;
    logic [31:0]      late_swaps;
    logic             flag_q0;
    logic             flag_q1;
  } outputs_t;

  outputs_t    gold;
  outputs_t    mutant;
  logic        gold_wen;
  logic [4:0]  gold_waddr;
  logic [45:0] gold_wdata;
  logic        mutant_wen;
  logic [4:0]  mutant_waddr;
  logic [45:0] mutant_wdata;

  lbf_weight_ctrl u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .done          (gold.done),
    .arm           (arm),
    .clear         (clear),
    .smp_valid     (smp_valid),
    .smp_edge      (smp_edge),
    .steer0        (steer0),
    .steer1        (steer1),
    .read0_enable  (gold.read0_enable),
    .read0_address (gold.read0_address),
    .read1_enable  (gold.read1_enable),
    .read1_address (gold.read1_address),
    .mantissa0     (mantissa0),
    .mantissa1     (mantissa1),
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
    .recip_e       (recip_e),
    .wgt_wen       (gold_wen),
    .wgt_waddr     (gold_waddr),
    .wgt_wdata     (gold_wdata),
    .wgt_half      (gold.wgt_half),
    .wgt_valid     (gold.wgt_valid),
    .swaps         (gold.swaps),
    .late_swaps    (gold.late_swaps),
    .flag_q0       (gold.flag_q0),
    .flag_q1       (gold.flag_q1)
  );

  lbf_weight_ctrl_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .done          (mutant.done),
    .arm           (arm),
    .clear         (clear),
    .smp_valid     (smp_valid),
    .smp_edge      (smp_edge),
    .steer0        (steer0),
    .steer1        (steer1),
    .read0_enable  (mutant.read0_enable),
    .read0_address (mutant.read0_address),
    .read1_enable  (mutant.read1_enable),
    .read1_address (mutant.read1_address),
    .mantissa0     (mantissa0),
    .mantissa1     (mantissa1),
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
    .recip_e       (recip_e),
    .wgt_wen       (mutant_wen),
    .wgt_waddr     (mutant_waddr),
    .wgt_wdata     (mutant_wdata),
    .wgt_half      (mutant.wgt_half),
    .wgt_valid     (mutant.wgt_valid),
    .swaps         (mutant.swaps),
    .late_swaps    (mutant.late_swaps),
    .flag_q0       (mutant.flag_q0),
    .flag_q1       (mutant.flag_q1)
  );

  // --------------------------------------------------------------------------
  // Weight memories
  // --------------------------------------------------------------------------

  // Each copy writes a memory of its own, as the register file does with its
  // write clock gated by wen and all 46 data bits unmasked. Both power up
  // with the same words.
  logic [31:0][45:0] gold_words;
  logic [31:0][45:0] mutant_words;

  // Word by word, because an indexed write of the packed array becomes a
  // 1472-bit shifter that slows the solver
  always_ff @(posedge clk) begin
    for (int word = 0; word < 32; word++) begin
      if (gold_wen && gold_waddr == 5'(word)) begin
        gold_words[word] <= gold_wdata;
      end
      if (mutant_wen && mutant_waddr == 5'(word)) begin
        mutant_words[word] <= mutant_wdata;
      end
    end
  end

  // A word is defined once the original has written it after the last core
  // reset. Before that the specification gives the weights no value, and the
  // beam unit reads no half until a job has written it. ALL_WORDS and
  // RESET_CLEARS = 0 show which words the mutant changes.
  logic [31:0] defined = '0;

  always_ff @(posedge clk) begin
    for (int word = 0; word < 32; word++) begin
      if (RESET_CLEARS && !rst_n) begin
        defined[word] <= 1'b0;
      end else if (gold_wen && gold_waddr == 5'(word)) begin
        defined[word] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Power-up state
  // --------------------------------------------------------------------------

  logic state_equal;

  assign state_equal = (u_gold.busy == u_mutant.busy) &
                       (u_gold.count == u_mutant.count) &
                       (u_gold.pair_re_q == u_mutant.pair_re_q) &
                       (u_gold.pair_im_q == u_mutant.pair_im_q) &
                       (u_gold.u_re == u_mutant.u_re) &
                       (u_gold.u_im == u_mutant.u_im) &
                       (u_gold.u_spread == u_mutant.u_spread) &
                       (u_gold.q_sum_q == u_mutant.q_sum_q) &
                       (u_gold.q_q == u_mutant.q_q) &
                       (u_gold.q_nonpositive == u_mutant.q_nonpositive) &
                       (u_gold.y_q == u_mutant.y_q) &
                       (u_gold.shift_q == u_mutant.shift_q) &
                       (u_gold.exponent_q == u_mutant.exponent_q) &
                       (u_gold.wgt_waddr == u_mutant.wgt_waddr) &
                       (u_gold.wgt_wdata == u_mutant.wgt_wdata) &
                       (u_gold.swap_pending == u_mutant.swap_pending) &
                       (u_gold.countdown == u_mutant.countdown) &
                       (u_gold.wgt_half == u_mutant.wgt_half) &
                       (u_gold.wgt_valid == u_mutant.wgt_valid) &
                       (u_gold.swaps == u_mutant.swaps) &
                       (u_gold.late_swaps == u_mutant.late_swaps) &
                       (u_gold.flag_q0 == u_mutant.flag_q0) &
                       (u_gold.flag_q1 == u_mutant.flag_q1) &
                       (u_gold.u_clock_gate.u_icg.enable_latched ==
                        u_mutant.u_clock_gate.u_icg.enable_latched);

  always_comb begin
    if (cycle == '0) begin
      assume (state_equal);
      assume (gold_words == mutant_words);
    end
  end

  // --------------------------------------------------------------------------
  // Induction invariant
  // --------------------------------------------------------------------------

  // Every register agrees but the write enable, which s2-7 keeps and never
  // uses. Between writes the write registers hold a defined word and its
  // contents, so a repeated write changes nothing.
  logic held_word;

  always_comb begin
    held_word = 1'b1;
    for (int word = 0; word < 32; word++) begin
      if (!gold_wen && defined[word] && gold_waddr == 5'(word) && gold_words[word] != gold_wdata) begin
        held_word = 1'b0;
      end
    end
  end

  always_comb begin
    if (LEMMAS && cycle >= 8'(CHECK_FROM)) begin
      assert (state_equal);
      assert (held_word);
    end
  end

  // --------------------------------------------------------------------------
  // Every output in every cycle, and the defined words
  // --------------------------------------------------------------------------

  always_comb begin
    if (cycle >= 8'(CHECK_FROM)) begin
      assert (gold == mutant);
      for (int word = 0; word < 32; word++) begin
        if (ALL_WORDS || defined[word]) begin
          assert (gold_words[word] == mutant_words[word]);
        end
      end
    end
  end

endmodule
