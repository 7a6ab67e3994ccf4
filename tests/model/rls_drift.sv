// Model taps against a floating-point RLS
//
// The define BREAK_<NAME> makes the check NAME fail (make -C tests/model break).

module rls_drift;
  import dowitcher_model_pkg::*;
  import channel_pkg::*;

  localparam int N = 4;
  localparam int CODE = 5;

  int passed = 0;
  int failed = 0;

  cfg_t cfg;
  cplx_t h_true [16];
  cplx_t y [864];
  record_t rec [4][2][22];
  cplx_t model_taps [22][16];
  real model_diagonal [176];

  // Floating-point engine, fed the regressors and received chips of the model engine
  real p_re [16][16];
  real p_im [16][16];
  real k_re [16];
  real k_im [16];
  real pu_re [16];
  real pu_im [16];
  real h_re [16];
  real h_im [16];
  bit float_prev;
  bit float_hold;
  real float_taps_re [22][16];
  real float_taps_im [22][16];
  real float_diagonal [176];

  function automatic void report(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // Build one cell with one QPSK code through a three-path channel
  task automatic build_slot();
    longint state;
    int sym_i [2][22][16];
    int sym_q [2][22][16];
    cplx_t x [864];
    cplx_t sum [864];
    int clipped;
    state = 99;
    cfg.forget_exp = N;
    for (int c = 0; c < 4; c++) begin
      cfg.cells[c].enable = (c == 0);
      cfg.cells[c].midamble = random_midamble(state);
      cfg.cells[c].scrambling = 16'(random_below(state, 65536));
      cfg.cells[c].code_mask = 16'(1 << CODE);
      cfg.cells[c].modulation = 16'h0000;
      for (int k = 0; k < 16; k++)
        cfg.cells[c].gain[k] = 8'd200;
    end
    for (int m = 0; m < 16; m++)
      h_true[m] = cplx(0, 0);
    h_true[0] = cplx(2600, -900);
    h_true[2] = cplx(-700, 500);
    h_true[6] = cplx(300, 350);
    random_symbols(state, cfg.cells[0], sym_i, sym_q);
    transmit_chips(cfg.cells[0], sym_i, sym_q, x);
    for (int i = 0; i < 864; i++)
      sum[i] = cplx(0, 0);
    add_channel(x, h_true, sum);
    clipped = quantize(sum, y);
    add_noise(state, 1, y);
    if (clipped != 0)
      $display("  %0d received chips clipped", clipped);
  endtask

  function automatic void float_start(input cplx_t seed [16]);
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 16; b++) begin
        p_re[a][b] = (a == b) ? 16.0 : 0.0;
        p_im[a][b] = 0.0;
      end
      h_re[a] = real'(seed[a].i);
      h_im[a] = real'(seed[a].q);
    end
    float_prev = 0;
    float_hold = 0;
  endfunction

  // One exponentially weighted RLS step on u = conj(R) / 2048, with P in the same units as the model
  function automatic void float_update(input cplx_t r [16], input cplx_t received);
    real u_re [16];
    real u_im [16];
    real quadratic;
    real denominator;
    real lambda;
    real e_re;
    real e_im;
    real largest;

    // Apply the previous gain, then the inverse forgetting factor
    if (float_prev)
      for (int a = 0; a < 16; a++)
        for (int b = 0; b < 16; b++) begin
          p_re[a][b] -= k_re[a] * pu_re[b] + k_im[a] * pu_im[b];
          p_im[a][b] -= k_im[a] * pu_re[b] - k_re[a] * pu_im[b];
        end
    if (!float_hold)
      for (int a = 0; a < 16; a++)
        for (int b = 0; b < 16; b++) begin
          p_re[a][b] *= 1.0 + 2.0 ** (-N);
          p_im[a][b] *= 1.0 + 2.0 ** (-N);
        end
    largest = 0.0;
    for (int a = 0; a < 16; a++)
      if (p_re[a][a] > largest)
        largest = p_re[a][a];
    float_hold = largest > 16.0;

    // Gain
    for (int a = 0; a < 16; a++) begin
      u_re[a] = real'(r[a].i) / 2048.0;
      u_im[a] = -real'(r[a].q) / 2048.0;
    end
    quadratic = 0.0;
    for (int a = 0; a < 16; a++) begin
      pu_re[a] = 0.0;
      pu_im[a] = 0.0;
      for (int b = 0; b < 16; b++) begin
        pu_re[a] += p_re[a][b] * u_re[b] - p_im[a][b] * u_im[b];
        pu_im[a] += p_re[a][b] * u_im[b] + p_im[a][b] * u_re[b];
      end
      quadratic += u_re[a] * pu_re[a] + u_im[a] * pu_im[a];
    end
    if (quadratic < 0.0)
      quadratic = 0.0;
    lambda = 1.0 / (1.0 + 2.0 ** (-N));
    denominator = lambda + quadratic;
    for (int a = 0; a < 16; a++) begin
      k_re[a] = pu_re[a] / denominator;
      k_im[a] = pu_im[a] / denominator;
    end

    // Error and taps, with h in units of 2^-12 and the prediction sum of R h over 2^12
    e_re = real'(received.i);
    e_im = real'(received.q);
    for (int m = 0; m < 16; m++) begin
      e_re -= (real'(r[m].i) * h_re[m] - real'(r[m].q) * h_im[m]) / 4096.0;
      e_im -= (real'(r[m].i) * h_im[m] + real'(r[m].q) * h_re[m]) / 4096.0;
    end
    for (int a = 0; a < 16; a++) begin
      h_re[a] += 2.0 * (k_re[a] * e_re - k_im[a] * e_im);
      h_im[a] += 2.0 * (k_re[a] * e_im + k_im[a] * e_re);
    end
    float_prev = 1;
  endfunction

  // Run the backward field through the unit functions and the floating-point engine side by side
  task automatic run_field();
    engine_t e;
    cplx_t seed [16];
    cplx_t taps [16];
    int dec_i [22][16];
    int dec_q [22][16];
    longint gp [4];
    cplx_t pr [4];
    bit en [4];
    longint gj;
    cplx_t err;
    int chip;
    int symbol;
    int u;
    longint md;
    en = '{1, 0, 0, 0};
    gp = '{0, 0, 0, 0};
    for (int c = 0; c < 4; c++)
      pr[c] = cplx(0, 0);
    for (int s = 0; s < 22; s++)
      for (int k = 0; k < 16; k++) begin
        dec_i[s][k] = 0;
        dec_q[s][k] = 0;
      end
    seed_estimate(cfg.cells[0], y, seed);
    engine_field_start(e, seed);
    float_start(seed);
    for (int pair = 0; pair < 7; pair++) begin
      e.pend0 = midamble_reference(cfg.cells[0], 364 - 2 * pair);
      e.pend1 = midamble_reference(cfg.cells[0], 365 - 2 * pair);
      engine_shift(e, 0);
    end
    for (int q = 0; q < 2; q++) begin
      symbol = 21 - q;
      detect_symbol(cfg.cells[0], y, 16 * symbol, e.h, dec_i[symbol], dec_q[symbol]);
    end
    for (int q = 0; q < 22; q++) begin
      if (q <= 19) begin
        symbol = 19 - q;
        detect_symbol(cfg.cells[0], y, 16 * symbol, e.h, dec_i[symbol], dec_q[symbol]);
      end
      for (int step = 0; step < 8; step++) begin
        u = 8 * q + step;
        chip = 350 - 2 * u;
        symbol = chip / 16;
        e.pend0 = remod_data_chip(cfg.cells[0], dec_i[symbol], dec_q[symbol], chip % 16);
        e.pend1 = remod_data_chip(cfg.cells[0], dec_i[symbol], dec_q[symbol], (chip + 1) % 16);
        engine_shift(e, 0);
        engine_first_half(e, N, gp[0], pr[0]);
        combine(gp, pr, en, y[365 - 2 * u], N, gj, err);
        engine_second_half(e, N, gp[0], gj, err);
        float_update(e.r, y[365 - 2 * u]);
        md = 0;
        for (int a = 0; a < 16; a++)
          if (e.pm[word_index(a, a)].i > md)
            md = e.pm[word_index(a, a)].i;
        model_diagonal[u] = real'(md) * (2.0 ** e.ep);
        float_diagonal[u] = 0.0;
        for (int a = 0; a < 16; a++)
          if (p_re[a][a] > float_diagonal[u])
            float_diagonal[u] = p_re[a][a];
      end
      taps = e.h;
`ifdef BREAK_RECORD
      if (q == 9)
        taps[4].i = taps[4].i + 1;
`endif
      model_taps[q] = taps;
      float_taps_re[q] = h_re;
      float_taps_im[q] = h_im;
    end
  endtask

  function automatic real float_distance(input int q, input cplx_t taps [16]);
    real sum;
    sum = 0.0;
    for (int m = 0; m < 16; m++)
      sum += (float_taps_re[q][m] - real'(taps[m].i)) ** 2 + (float_taps_im[q][m] - real'(taps[m].q)) ** 2;
    return $sqrt(sum);
  endfunction

  task automatic check_results();
    int mismatches;
    real largest_model;
    real largest_float;
    real drift;
    real worst_drift;
    real bound;
    real norm;
    real limit;

    // Records of track_slot against the field run here
    mismatches = 0;
    for (int q = 0; q < 22; q++)
      if (rec[0][0][21 - q].taps != model_taps[q])
        mismatches++;
    report("record", mismatches == 0, $sformatf("%0d of 22 records of track_slot differ from the unit functions run in the schedule order", mismatches));

    // Largest diagonal of P, which the hold rule keeps near 16
    largest_model = 0.0;
    largest_float = 0.0;
    for (int u = 0; u < 176; u++) begin
      if (model_diagonal[u] > largest_model)
        largest_model = model_diagonal[u];
      if (float_diagonal[u] > largest_float)
        largest_float = float_diagonal[u];
    end
    limit = 16.0 * (1.0 + 2.0 ** (-N));
`ifdef BREAK_HOLD
    limit = 16.0;
`endif
    report("hold", largest_model <= limit, $sformatf("largest diagonal of P over 176 updates %.3f (floating point %.3f), limit %.3f", largest_model, largest_float, limit));

    // Drift of the model taps from the floating-point taps
    norm = tap_norm(h_true);
    worst_drift = 0.0;
    $display("  processing index, distance of the model from the floating-point taps, of the model and the floating-point taps from the channel");
    for (int q = 0; q < 22; q++) begin
      drift = float_distance(q, model_taps[q]);
      if (drift > worst_drift)
        worst_drift = drift;
      $display("  %2d  %9.1f  %9.1f  %9.1f", q, drift, tap_distance(model_taps[q], h_true), float_distance(q, h_true));
    end
    bound = 0.02 * norm;
`ifdef BREAK_DRIFT
    bound = 0.0;
`endif
    report("drift", worst_drift <= bound, $sformatf("largest distance from the floating-point taps %.1f, bound %.1f (2%% of the channel norm %.0f)", worst_drift, bound, norm));
  endtask

  initial begin
    $display("rls drift: one code, n = %0d, backward field", N);
    build_slot();
    track_slot(cfg, y, 1, rec);
    run_field();
    check_results();
    $display("rls drift: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "rls drift failed");
    $finish;
  end

endmodule
