// ============================================================================
// counter_step.sv    Step of a 32-bit status counter
// ============================================================================

module counter_step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  input  logic [31:0] count
);

  // --------------------------------------------------------------------------
  // Previous cycle
  // --------------------------------------------------------------------------

  // Only the first-cycle flag has an initial value, so the counter and every
  // input start from any value
  logic        past_valid = 1'b0;
  logic        past_reset;
  logic        past_clear;
  logic        past_increment;
  logic [31:0] past_count;

  always_ff @(posedge clk) begin
    past_valid     <= 1'b1;
    past_reset     <= !rst_n;
    past_clear     <= clear;
    past_increment <= increment;
    past_count     <= count;
  end

  // --------------------------------------------------------------------------
  // Next value
  // --------------------------------------------------------------------------

  logic [31:0] expected;

  always_comb begin
    if (past_reset || past_clear) begin
      expected = '0;
    end else if (!past_increment) begin
      expected = past_count;
    end else if (past_count == 32'hFFFF_FFFF) begin
      expected = '0;
    end else begin
      expected = past_count + 32'd1;
    end
  end

  always_comb begin
    if (past_valid) begin
      assert (count == expected);
    end
  end

endmodule
