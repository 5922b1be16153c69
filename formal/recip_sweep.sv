// ============================================================================
// recip_sweep.sv    Reciprocal against its mutated copy over every divisor
// ============================================================================

module recip_sweep;

  localparam int LATENCY = 15;
  localparam int VALUES  = 1 << 18;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [39:0] in_value = '0;
  logic [18:0] gold_y;
  logic [5:0]  gold_e;
  logic [18:0] mutant_y;
  logic [5:0]  mutant_e;

  lbf_recip u_gold (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_value (in_value),
    .out_y    (gold_y),
    .out_e    (gold_e)
  );

  lbf_recip_mutant u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_value (in_value),
    .out_y    (mutant_y),
    .out_e    (mutant_e)
  );

  always #1 clk = !clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Values 0 to 2^18 - 1 give every normalized divisor. Each is sent once
  // with in_valid, and its result is judged from the cycle in which it reaches
  // out_y, 15 cycles after the request.
  logic [39:0] sent [LATENCY+1];
  int          differences = 0;
  int          judged = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int value = 0; value < VALUES + LATENCY + 1; value++) begin
      @(negedge clk);
      in_valid = (value < VALUES);
      in_value = 40'(value);
    end

    $display("SWEEP judged %0d values, %0d differ", judged, differences);
    if (judged != VALUES) begin
      $display("SWEEP FAILED: %0d values judged, %0d expected", judged, VALUES);
    end else if (differences != 0) begin
      $display("SWEEP DIFFERS");
    end else begin
      $display("SWEEP EQUAL");
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  logic [LATENCY:0] sent_valid = '0;

  always_ff @(posedge clk) begin
    sent_valid <= {sent_valid[LATENCY-1:0], in_valid};
    sent[0]    <= in_value;
    for (int stage = 1; stage <= LATENCY; stage++) begin
      sent[stage] <= sent[stage-1];
    end
  end

  always @(negedge clk) begin
    if (sent_valid[LATENCY-1]) begin
      judged <= judged + 1;
      if (gold_y != mutant_y || gold_e != mutant_e) begin
        differences <= differences + 1;
        $display("DIFF value %h y %h %h e %0d %0d", sent[LATENCY-1], gold_y, mutant_y, gold_e, mutant_e);
      end
    end
  end

endmodule
