// Reference model self-check
//
// The define BREAK_<NAME> corrupts the expected value or input of the check NAME,
// so that check fails (make -C tests/model break builds each one once).

module model_check;
  import dowitcher_model_pkg::*;
  import channel_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void report(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // Nearest integer to v / 2^k, ties to even, in real arithmetic
  function automatic longint real_round(longint v, int k);
    real value;
    real low;
    longint result;
    value = real'(v) / (2.0 ** k);
    low = $floor(value);
    result = longint'(low);
    if (value - low > 0.5 || (value - low == 0.5 && (result % 2) != 0))
      result = result + 1;
    return result;
  endfunction

  function automatic void default_cell(inout cell_cfg_t c, inout longint state);
    c.enable = 1;
    c.midamble = golay_midamble();
    c.scrambling = 16'(random_below(state, 65536));
    c.code_mask = 16'hffff;
    c.modulation = 16'h0000;
    for (int k = 0; k < 16; k++)
      c.gain[k] = 8'd64;
  endfunction

  // Check the forgetting factors against the listed values
  task automatic check_lambda();
    longint listed [7];
    bit ok;
    string text;
    listed = '{61681, 63550, 64528, 65028, 65281, 65408, 65472};
`ifdef BREAK_LAMBDA
    listed[3] = 65029;
`endif
    ok = 1;
    text = "";
    for (int n = 4; n <= 10; n++) begin
      if (lambda_m(n) != listed[n - 4])
        ok = 0;
      text = {text, $sformatf(" %0d", lambda_m(n))};
    end
    report("lambda", ok, {"Lm(4..10) =", text});
  endtask

  // Check rounding, saturation and bit length against real arithmetic
  task automatic check_rounding();
    longint state;
    longint v;
    int shift;
    int errors;
    longint ties [6][3];
    state = 7;
    errors = 0;
    ties = '{'{5, -1, 2}, '{7, -1, 4}, '{-5, -1, -2}, '{-7, -1, -4}, '{10, -2, 2}, '{-6, -2, -2}};
`ifdef BREAK_ROUND
    ties[0][2] = 3;
`endif
    for (int t = 0; t < 6; t++)
      if (rne(ties[t][0], int'(ties[t][1])) != ties[t][2])
        errors++;
    for (int t = 0; t < 20000; t++) begin
      v = next_random(state) * 8192;
      v += next_random(state) % 8192;
      if (random_below(state, 2) == 1)
        v = -v;
      shift = 1 + random_below(state, 40);
      if (rne(v, -shift) != real_round(v, shift))
        errors++;
    end
    if (rne(-3, 4) != -48 || sat(70000, 16) != 32767 || sat(-70000, 16) != -32768 || sat(-32768, 16) != -32768)
      errors++;
    if (usat(-1, 24) != 0 || usat(longint'(1) << 48, 48) != (longint'(1) << 48) - 1 || usat(12345, 24) != 12345)
      errors++;
    if (bitlen(0) != 0 || bitlen(1) != 1 || bitlen(255) != 8 || bitlen(256) != 9 || bitlen((longint'(1) << 47) - 1) != 47)
      errors++;
    report("round", errors == 0, $sformatf("%0d mismatches in 20,006 rne cases and the sat, usat and bitlen edges", errors));
  endtask

  // Check the reciprocal against 1/G in real arithmetic
  // The table and one Newton step leave 2.08 x 2^-16 at worst (G = 66311), so
  // the bound is 3 x 2^-16.
  task automatic check_recip();
    longint state;
    longint g;
    longint r;
    int b;
    real error;
    real worst;
    real bound;
    longint worst_g;
    int count;
    int outside;
    longint edge_index;
    state = 11;
    worst = 0.0;
    worst_g = 0;
    count = 0;
    outside = 0;
    bound = 3.0 / 65536.0;
`ifdef BREAK_RECIP
    bound = 1.0 / 65536.0;
`endif
    for (int t = 0; t < 98304 + 100000 + 141; t++) begin
      if (t < 98304) begin
        g = 32768 + longint'(t);
      end else if (t < 198304) begin
        g = next_random(state) * 131072;
        g = 1 + (g + next_random(state) % 131072) % ((longint'(1) << 48) - 1);
      end else begin
        edge_index = longint'(t) - 198304;
        g = (longint'(1) << (edge_index / 3 + 1)) + edge_index % 3 - 1;
      end
      recip(g, r, b);
      error = real'(r) * (2.0 ** (-16 - b)) * real'(g) - 1.0;
      if (error < 0.0)
        error = -error;
      if (error > worst) begin
        worst = error;
        worst_g = g;
      end
      if (error > bound || r > 65535 || r < 32768)
        outside++;
      count++;
    end
    report("recip", outside == 0, $sformatf("%0d values of G, largest relative error %.3f x 2^-16 at G = %0d, bound %.0f x 2^-16, %0d outside",
                                            count, worst * 65536.0, worst_g, bound * 65536.0, outside));
  endtask

  // Check the OVSF codes against the code tree and for orthogonality
  task automatic check_ovsf();
    int errors;
    int product;
    int expected;
    errors = 0;
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 16; i++)
        if (ovsf(k, i) != tree_chip(k, i))
          errors++;
      for (int l = 0; l < 16; l++) begin
        product = 0;
        for (int i = 0; i < 16; i++)
          product += ovsf(k, i) * ovsf(l, i);
        expected = (k == l) ? 16 : 0;
`ifdef BREAK_OVSF
        if (k == 2 && l == 5)
          expected = 1;
`endif
        if (product != expected)
          errors++;
      end
    end
    for (int i = 0; i < 16; i++)
      if (ovsf(0, i) != 1)
        errors++;
    report("ovsf", errors == 0, $sformatf("%0d errors over the code tree, the 256 cross products and code 0", errors));
  endtask

  // Check the code chips, the midamble reference and the port format
  task automatic check_codes();
    cell_cfg_t c;
    longint state;
    int errors;
    cplx_t expected;
    cplx_t chip;
    state = 21;
    errors = 0;
    default_cell(c, state);
    c.midamble = random_midamble(state);
    for (int i = 0; i < 16; i++)
      if (scrambling_chip(c, i) != unit_chip(c.scrambling[i], i))
        errors++;
    for (int i = 0; i < 128; i++)
      if (midamble_element(c, i) != unit_chip(c.midamble[i], i))
        errors++;
    for (int chip_index = 352; chip_index <= 495; chip_index++) begin
      expected = unit_chip(c.midamble[(chip_index - 240) % 128], (chip_index - 240) % 128);
      expected = cplx(256 * expected.i, 256 * expected.q);
`ifdef BREAK_CODES
      if (chip_index == 352)
        expected.i = -expected.i;
`endif
      if (midamble_reference(c, chip_index) != expected)
        errors++;
    end
    chip = port_chip(32'h8000_7fff);
    if (chip.i != 2047 || chip.q != -2048)
      errors++;
    chip = port_chip(32'hf801_07ff);
    if (chip.i != 2047 || chip.q != -2047)
      errors++;
    chip = port_chip(32'hfedc_0123);
    if (chip.i != 291 || chip.q != -292)
      errors++;
    report("codes", errors == 0, $sformatf("%0d errors over scrambling, midamble elements, chips 352 to 495 and port chips", errors));
  endtask

  // Check that transmit chips rebuilt from decisions match remodulation
  task automatic check_remod();
    cell_cfg_t c;
    longint state;
    int sym_i [2][22][16];
    int sym_q [2][22][16];
    cplx_t x [864];
    cplx_t chip;
    int errors;
    int chip_index;
    state = 33;
    errors = 0;
    default_cell(c, state);
    c.modulation = 16'h5a3c;
    for (int k = 0; k < 16; k++)
      c.gain[k] = 8'(8 * (1 + random_below(state, 31)));
    random_symbols(state, c, sym_i, sym_q);
    transmit_chips(c, sym_i, sym_q, x);
    for (int f = 0; f < 2; f++)
      for (int s = 0; s < 22; s++)
        for (int i = 0; i < 16; i++) begin
          chip_index = (f == 0) ? 16 * s + i : 496 + 16 * s + i;
          chip = remod_data_chip(c, sym_i[f][s], sym_q[f][s], i);
`ifdef BREAK_REMOD
          if (chip_index == 500)
            chip.q = chip.q + 1;
`endif
          if (chip != x[chip_index])
            errors++;
        end
    report("remod", errors == 0, $sformatf("%0d of 704 data chips differ from chips built from the code tree", errors));
  endtask

  // Check the seed on a noise-free cell whose midamble has zero autocorrelation at lags 1 to 15
  task automatic check_seed();
    cell_cfg_t c;
    longint state;
    int sym_i [2][22][16];
    int sym_q [2][22][16];
    cplx_t x [864];
    cplx_t sum [864];
    cplx_t y [864];
    cplx_t h [16];
    cplx_t seed [16];
    cplx_t code [128];
    cplx_t lag;
    int errors;
    int clipped;
    longint worst;
    longint bound;
    real square;
    int count;
    state = 45;
    errors = 0;
    default_cell(c, state);

    // Midamble autocorrelation
`ifdef BREAK_ZONE
    c.midamble[17] = !c.midamble[17];
`endif
    for (int i = 0; i < 128; i++)
      code[i] = unit_chip(c.midamble[i], i);
    for (int l = 1; l < 16; l++) begin
      lag = cplx(0, 0);
      for (int i = 0; i < 128; i++)
        lag = cadd(lag, cmul(code[i], cconj(code[(i + 128 - l) % 128])));
      if (lag.i != 0 || lag.q != 0)
        errors++;
    end
    report("zone", errors == 0, $sformatf("%0d of lags 1 to 15 nonzero", errors));

    // Channel of whole multiples of 16, so every received chip is exact
    worst = 0;
    errors = 0;
    for (int trial = 0; trial < 2; trial++) begin
      for (int m = 0; m < 16; m++) begin
        h[m].i = 16 * random_between(state, -60, 60);
        h[m].q = 16 * random_between(state, -60, 60);
      end
      for (int i = 0; i < 864; i++)
        sum[i] = cplx(0, 0);
      random_symbols(state, c, sym_i, sym_q);
      transmit_chips(c, sym_i, sym_q, x);
      add_channel(x, h, sum);
      clipped = quantize(sum, y);
      seed_estimate(c, y, seed);
`ifdef BREAK_SEED
      seed[7].q = seed[7].q + 1;
`endif
      for (int m = 0; m < 16; m++)
        if (seed[m] != h[m])
          errors++;
      errors += clipped;
    end
    report("seed", errors == 0, $sformatf("%0d of 32 taps differ on channels of multiples of 16", errors));

    // Random channel, rounded received chips
    // Each received chip is off by at most 1/2, and 128 of them over 8 bound a tap at 8.5.
    errors = 0;
    square = 0.0;
    count = 0;
    bound = 8;
`ifdef BREAK_ROUNDED
    bound = 1;
`endif
    for (int trial = 0; trial < 20; trial++) begin
      for (int m = 0; m < 16; m++) begin
        h[m].i = random_between(state, -800, 800);
        h[m].q = random_between(state, -800, 800);
      end
      for (int i = 0; i < 864; i++)
        sum[i] = cplx(0, 0);
      random_symbols(state, c, sym_i, sym_q);
      transmit_chips(c, sym_i, sym_q, x);
      add_channel(x, h, sum);
      errors += quantize(sum, y);
      seed_estimate(c, y, seed);
      for (int m = 0; m < 16; m++) begin
        if (labs(seed[m].i - h[m].i) > worst)
          worst = labs(seed[m].i - h[m].i);
        if (labs(seed[m].q - h[m].q) > worst)
          worst = labs(seed[m].q - h[m].q);
        square += real'((seed[m].i - h[m].i) ** 2 + (seed[m].q - h[m].q) ** 2);
        count += 2;
      end
    end
    report("rounded", errors == 0 && worst <= bound, $sformatf("20 channels, largest tap error %0d, rms %.2f, bound %0d (2^-12 units)",
                                                            worst, $sqrt(square / count), bound));
  endtask

  // Check detection of a noise-free cell for QPSK, 16QAM and a mixed mask
  task automatic check_detect();
    cell_cfg_t c;
    longint state;
    int sym_i [2][22][16];
    int sym_q [2][22][16];
    int dec_i [16];
    int dec_q [16];
    cplx_t x [864];
    cplx_t sum [864];
    cplx_t y [864];
    cplx_t h [16];
    bit [15:0] masks [3];
    bit [15:0] modulations [3];
    string names [3];
    int errors;
    int symbols;
    int clipped;
    state = 57;
    masks = '{16'hffff, 16'hffff, 16'h39c6};
    modulations = '{16'h0000, 16'hffff, 16'h0f0f};
    names = '{"QPSK on 16 codes", "16QAM on 16 codes", "mixed on 8 codes"};
    for (int m = 0; m < 16; m++)
      h[m] = cplx(0, 0);
    h[3] = cplx(2100, -1300);
    for (int trial = 0; trial < 3; trial++) begin
      default_cell(c, state);
      c.code_mask = masks[trial];
      c.modulation = modulations[trial];
      for (int k = 0; k < 16; k++)
        c.gain[k] = 8'(8 * (4 + random_below(state, 28)));
      random_symbols(state, c, sym_i, sym_q);
      transmit_chips(c, sym_i, sym_q, x);
      for (int i = 0; i < 864; i++)
        sum[i] = cplx(0, 0);
      add_channel(x, h, sum);
      clipped = quantize(sum, y);
      errors = clipped;
      symbols = 0;
      for (int f = 0; f < 2; f++)
        for (int s = 0; s < 22; s++) begin
          detect_symbol(c, y, (f == 0) ? 16 * s : 496 + 16 * s, h, dec_i, dec_q);
`ifdef BREAK_DETECT
          if (trial == 1 && s == 4)
            dec_q[6] = -dec_q[6];
`endif
          for (int k = 0; k < 16; k++) begin
            if (dec_i[k] != sym_i[f][s][k] || dec_q[k] != sym_q[f][s][k])
              errors++;
            if (c.code_mask[k])
              symbols++;
          end
        end
      report("detect", errors == 0, $sformatf("%s, %0d symbols, %0d wrong or clipped", names[trial], symbols, errors));
    end
  endtask

  // Check the preload against the processing order, R(m) = x(j + 15 - m)
  task automatic check_shift();
    cell_cfg_t c;
    longint state;
    engine_t e;
    cplx_t seed [16];
    int errors;
    int first;
    int start;
    state = 69;
    errors = 0;
    default_cell(c, state);
    c.midamble = random_midamble(state);
    for (int m = 0; m < 16; m++)
      seed[m] = cplx(longint'(m), -longint'(m));
    for (int f = 0; f < 2; f++) begin
      engine_field_start(e, seed);
      for (int pair = 0; pair < 8; pair++) begin
        first = (f == 1) ? 481 + 2 * pair : 364 - 2 * pair;
        e.pend0 = midamble_reference(c, first);
        e.pend1 = midamble_reference(c, first + 1);
        engine_shift(e, f == 1);
      end
      start = (f == 1) ? 481 : 350;
`ifdef BREAK_SHIFT
      start = start + 1;
`endif
      for (int m = 0; m < 16; m++)
        if (e.r[m] != midamble_reference(c, start + 15 - m))
          errors++;
      for (int m = 0; m < 16; m++)
        if (e.h[m] != seed[m])
          errors++;
      if (e.pm[0] != cplx(8192, 0) || e.pm[1] != cplx(0, 0) || e.pm[135] != cplx(8192, 0) || e.ep != -9 || e.prev)
        errors++;
    end
    report("shift", errors == 0, $sformatf("%0d errors in the field start and the first regressor of each field", errors));
  endtask

  // Track three cells and compare the taps with the true channels
  task automatic check_track();
    cfg_t cfg;
    longint state;
    int sym_i [2][22][16];
    int sym_q [2][22][16];
    cplx_t x [864];
    cplx_t sum [864];
    cplx_t y [864];
    cplx_t h [4][16];
    cplx_t seed [16];
    record_t rec [4][2][22];
    real seed_distance;
    real end_distance [2];
    real scale [3];
    int clipped;
    int nonzero;
    bit ok;
    state = 81;
    scale = '{1.0, 0.6, 0.4};
    for (int c = 0; c < 4; c++) begin
      default_cell(cfg.cells[c], state);
      if (c > 0)
        cfg.cells[c].midamble = random_midamble(state);
      cfg.cells[c].code_mask = 16'h0303 << c;
      cfg.cells[c].modulation = (c == 0) ? 16'h0100 : 16'h0000;
      for (int k = 0; k < 16; k++)
        cfg.cells[c].gain[k] = 8'd160;
    end
    cfg.forget_exp = 6;
    for (int i = 0; i < 864; i++)
      sum[i] = cplx(0, 0);
    for (int c = 0; c < 3; c++) begin
      for (int m = 0; m < 16; m++) begin
        h[c][m].i = longint'(scale[c] * real'(random_between(state, -1000, 1000)) / (1.0 + real'(m) * 0.5));
        h[c][m].q = longint'(scale[c] * real'(random_between(state, -1000, 1000)) / (1.0 + real'(m) * 0.5));
      end
      h[c][c].i += longint'(scale[c] * 2500.0);
      random_symbols(state, cfg.cells[c], sym_i, sym_q);
      transmit_chips(cfg.cells[c], sym_i, sym_q, x);
      add_channel(x, h[c], sum);
    end
    clipped = quantize(sum, y);
    add_noise(state, 2, y);

    // Cell 3 is enabled but lies beyond the tracked count, so it must get no records.
    track_slot(cfg, y, 3, rec);
    ok = (clipped == 0);
    for (int c = 0; c < 3; c++) begin
      seed_estimate(cfg.cells[c], y, seed);
      seed_distance = tap_distance(seed, h[c]);
      end_distance[0] = tap_distance(rec[c][0][0].taps, h[c]);
      end_distance[1] = tap_distance(rec[c][1][21].taps, h[c]);
`ifdef BREAK_TRACK
      if (c == 1)
        end_distance[1] = seed_distance + 1.0;
`endif
      if (end_distance[0] >= seed_distance || end_distance[1] >= seed_distance)
        ok = 0;
      $display("  cell %0d: channel norm %.0f, distance from the channel: seed %.1f, field 1 end (symbol 0) %.1f, field 2 end (symbol 21) %.1f",
               c, tap_norm(h[c]), seed_distance, end_distance[0], end_distance[1]);
      for (int f = 0; f < 2; f++) begin
        $write("  cell %0d field %0d by processing index:", c, f + 1);
        for (int q = 0; q < 22; q++)
          $write(" %.0f", tap_distance(rec[c][f][(f == 0) ? 21 - q : q].taps, h[c]));
        $write("\n");
      end
    end
    nonzero = 0;
    for (int f = 0; f < 2; f++)
      for (int s = 0; s < 22; s++)
        for (int m = 0; m < 16; m++)
          if (rec[3][f][s].taps[m] != cplx(0, 0))
            nonzero++;
    report("track", ok && nonzero == 0, $sformatf("three cells, field ends nearer the channel than the seed, %0d clipped chips, %0d nonzero taps of the untracked cell",
                                                  clipped, nonzero));
  endtask

  initial begin
    $display("model check: units");
    check_lambda();
    check_rounding();
    check_recip();
    check_ovsf();
    check_codes();
    check_remod();
    check_shift();
    $display("model check: seed and detection");
    check_seed();
    check_detect();
    $display("model check: tracking");
    check_track();
    $display("model check: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model check failed");
    $finish;
  end

endmodule
