// ============================================================================
// lbf_tb_recip_unit.svh    Reciprocal unit checked at its own ports
// ============================================================================

  // The divisors that meet the rounding of the normalisation cannot be
  // steered from the block's pins, so the unit is instantiated on its own
  // beside the block and driven directly.
  localparam int RECIP_LATENCY = 15;
  localparam int RECIP_DRAWS   = 320;
  localparam int RECIP_SHOWN   = 8;

  logic        recip_rst_n = 1'b0;
  logic        recip_valid = 1'b0;
  logic [39:0] recip_value = '0;
  logic [18:0] recip_y;
  logic [5:0]  recip_e;

  lbf_recip recip_unit (
    .clk      (clk_core),
    .rst_n    (recip_rst_n),
    .in_valid (recip_valid),
    .in_value (recip_value),
    .out_y    (recip_y),
    .out_e    (recip_e)
  );

  int recip_checked = 0;
  int recip_misses  = 0;

  // Divisor of a random length from 1 to 40 bits
  logic [63:0] draw_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint recip_draw();
    int length;
    draw_state = draw_state ^ (draw_state << 13);
    draw_state = draw_state ^ (draw_state >> 7);
    draw_state = draw_state ^ (draw_state << 17);
    length = 1 + int'(draw_state[63:32] % 40);
    return longint'(draw_state[39:0] >> (40 - length)) | (64'sd1 <<< (length - 1));
  endfunction

  // One request. The result must appear exactly RECIP_LATENCY cycles after
  // it, and the result before must hold until then.
  task automatic recip_request(longint value);
    longint      y;
    int          e;
    int          request;
    int          early = 0;
    logic [24:0] held  = {recip_e, recip_y};

    recip(value, y, e);
    recip_valid = 1'b1;
    recip_value = value[39:0];
    request     = core_now();
    @(negedge clk_core);
    recip_valid = 1'b0;
    while (core_now() < request + RECIP_LATENCY) begin
      if (early == 0 && {recip_e, recip_y} !== held) early = core_now() - request;
      @(negedge clk_core);
    end

    recip_checked = recip_checked + 1;
    if (early != 0 || recip_y !== y[18:0] || recip_e !== e[5:0]) begin
      recip_misses = recip_misses + 1;
      if (recip_misses <= RECIP_SHOWN && early != 0)
        fail($sformatf("reciprocal of %0d: the output changed in cycle %0d of %0d after the request", value, early,
                       RECIP_LATENCY));
      else if (recip_misses <= RECIP_SHOWN)
        fail($sformatf("reciprocal of %0d: y %0d e %0d, expected y %0d e %0d", value, recip_y, recip_e, y, e));
    end
  endtask

  task automatic recip_unit_check();
    int shown;

    recip_rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    recip_rst_n = 1'b1;
    repeat (2) @(negedge clk_core);

    // Named divisors
    recip_request(1048583);
    recip_request((64'sd1 <<< 19) - 1);
    recip_request(64'sd1 <<< 17);
    recip_request((64'sd1 <<< 18) - 1);
    recip_request(64'sd1 <<< 11);
    recip_request(1);

    // At each exponent that rounds: the carry, then ties to an odd and to
    // an even mantissa
    for (int e = 18; e < 40; e++) begin
      recip_request((64'sd1 <<< (e + 1)) - 1);
      recip_request((((64'sd1 <<< 17) + 1) <<< (e - 17)) + (64'sd1 <<< (e - 18)));
      recip_request((((64'sd1 <<< 17) + 2) <<< (e - 17)) + (64'sd1 <<< (e - 18)));
    end

    repeat (RECIP_DRAWS) recip_request(recip_draw());

    shown = recip_misses < RECIP_SHOWN ? recip_misses : RECIP_SHOWN;
    $display("reciprocal unit: %0d divisors, %0d results differ", recip_checked, recip_misses);
    if (recip_misses > shown) fail($sformatf("reciprocal unit: %0d more results differ", recip_misses - shown));
    if (recip_checked == 0) fail("reciprocal unit: no divisor was checked");
  endtask
