// ============================================================================
// lbf_tb_probes.svh    Distortionless gain of the beams on probe beats
// ============================================================================

  // A probe along steering vector b is round(a_b / 2), so beam b gives
  // w^H a / 2, which is PROBE_GAIN within the tolerance of judge_probe. The
  // tolerance takes the largest weight exponent and the smallest q of the
  // case's weight jobs, beam by beam, as the model gives them.
  localparam int PROBE_PERIOD       = 16;
  localparam int PROBE_FIRST        = 5;
  localparam int PROBE_GAIN         = 16384;
  localparam int PROBE_EXPONENT [2] = '{0, 3};
  localparam int PROBE_Q        [2] = '{184935, 341};

  bit           probes_armed  = 1'b0;
  int           probes_before = 0;
  int           probe_beam [RING];
  int           probe_beat [RING];
  logic [255:0] probe_data [RING];
  int           probes_judged   [2];
  real          probe_error_max [2][2];
  real          probe_tolerance [2][2];

  initial begin
    for (int i = 0; i < RING; i++) probe_beam[i] = -1;
    for (int b = 0; b < 2; b++) begin
      probes_judged[b] = 0;
      for (int part = 0; part < 2; part++) begin
        probe_error_max[b][part] = 0.0;
        probe_tolerance[b][part] = 0.0;
      end
    end
  end

  // Beats 16k + 5 along STEER0 and 16k + 6 along STEER1, judged once the
  // weights are valid
  task automatic note_probe(int slot, int beat, logic [255:0] data);
    int beam = beat % PROBE_PERIOD - PROBE_FIRST;
    probe_beam[slot] = -1;
    if (!probes_armed || beat < 0 || beam < 0 || beam > 1) return;
    if (!model.weights_valid) begin
      probes_before = probes_before + 1;
      return;
    end
    probe_beam[slot] = beam;
    probe_beat[slot] = beat;
    probe_data[slot] = data;
  endtask

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // Each part adds the output rounding and the rounding of the weight
  // mantissas and of the probe at the largest exponent. The I part adds the
  // reciprocal's error and the rounding of q, the Q part the rounding of u.
  task automatic judge_probe(int slot, logic [63:0] beams);
    int     beam = probe_beam[slot];
    longint steer_i;
    longint steer_q;
    longint steer_sum = 0;
    int     odd_parts = 0;
    real    common;
    real    tolerance_i;
    real    tolerance_q;
    real    error_i;
    real    error_q;

    if (beam < 0) return;
    probe_beam[slot] = -1;
    for (int a = 0; a < 8; a++) begin
      steer_i = longint'($signed(commit_steer[8 * beam + a][15:0]));
      steer_q = longint'($signed(commit_steer[8 * beam + a][31:16]));
      if (magnitude(2 * antenna_i(probe_data[slot], a) - steer_i) > 1
          || magnitude(2 * antenna_q(probe_data[slot], a) - steer_q) > 1) begin
        fail($sformatf("beat %0d is no probe along STEER%0d: antenna %0d holds %h", probe_beat[slot], beam, a,
                       probe_data[slot][32 * a +: 32]));
        return;
      end
      steer_sum = steer_sum + magnitude(steer_i) + magnitude(steer_q);
      odd_parts = odd_parts + int'(steer_i[0]) + int'(steer_q[0]);
    end

    common      = 0.5 + steer_sum * 2.0 ** (PROBE_EXPONENT[beam] - 18) + odd_parts * 2.0 ** (PROBE_EXPONENT[beam] - 1);
    tolerance_i = common + 0.25 + 8192.0 / PROBE_Q[beam];
    tolerance_q = common + steer_sum / (4.0 * PROBE_Q[beam]);
    error_i     = real'($signed(beams[32 * beam +: 16])) - PROBE_GAIN;
    error_q     = real'($signed(beams[32 * beam + 16 +: 16]));
    if (error_i < 0.0) error_i = -error_i;
    if (error_q < 0.0) error_q = -error_q;
    if (error_i > tolerance_i || error_q > tolerance_q)
      fail($sformatf("probe beat %0d: beam %0d is (%0d, %0d), expected (%0d, 0) within (%0.1f, %0.1f)", probe_beat[slot],
                     beam, $signed(beams[32 * beam +: 16]), $signed(beams[32 * beam + 16 +: 16]), PROBE_GAIN,
                     tolerance_i, tolerance_q));

    probes_judged[beam] = probes_judged[beam] + 1;
    if (error_i > probe_error_max[beam][0]) probe_error_max[beam][0] = error_i;
    if (error_q > probe_error_max[beam][1]) probe_error_max[beam][1] = error_q;
    if (tolerance_i > probe_tolerance[beam][0]) probe_tolerance[beam][0] = tolerance_i;
    if (tolerance_q > probe_tolerance[beam][1]) probe_tolerance[beam][1] = tolerance_q;
  endtask

  task automatic run_strong_user();
    probes_armed = 1'b1;
    run_plain("strong_user", AUX_NONE);
    probes_armed = 1'b0;

    $display("strong user probes: %0d before the first swap", probes_before);
    for (int b = 0; b < 2; b++) begin
      $display("strong user probes: beam %0d, %0d judged, largest error (%0.0f, %0.0f) against (%0.1f, %0.1f)", b,
               probes_judged[b], probe_error_max[b][0], probe_error_max[b][1], probe_tolerance[b][0],
               probe_tolerance[b][1]);
      if (probes_judged[b] == 0) fail($sformatf("strong user probes: no probe of beam %0d was judged", b));
    end
  endtask
