// Dowitcher-CE reference model

package dowitcher_model_pkg;

  typedef struct { longint i; longint q; } cplx_t;

  typedef struct {
    bit         enable;
    bit [127:0] midamble;
    bit [15:0]  scrambling;
    bit [15:0]  code_mask;
    bit [15:0]  modulation;
    bit [7:0]   gain [16];
  } cell_cfg_t;

  // The member is cells because cell is a reserved word of the language.
  typedef struct { cell_cfg_t cells [4]; int forget_exp; } cfg_t;

  typedef struct {
    cplx_t pm [136];
    int    ep;
    cplx_t h  [16];
    cplx_t kv [16];
    cplx_t ps [16];
    bit    prev;
    int    ns;
    bit    hold;
    cplx_t r  [16];
    cplx_t pend0, pend1;
  } engine_t;

  // ep is the engine's exponent eP after the pass of the symbol's last update, which header bits 47:40 carry
  typedef struct { cplx_t taps [16]; int ep; } record_t;

  // The larger functions are kept out of line with verilator no_inline_task, because Verilator 5.046
  // can split a long inlined procedure into several functions and reset its block-local variables.

  localparam int EP0 = -9;
  localparam int EP_MIN = -128;
  localparam int EP_MAX = 127;
  localparam longint P_INIT = 8192;

  `include "recip_table.svh"

  // Rounding and saturation

  function automatic longint rne(longint v, int s);
    longint quotient;
    longint remainder;
    longint half;
    int k;
    if (s >= 0)
      return v * (longint'(1) << s);
    k = -s;
    if (k >= 64)
      return 0;
    // A shift of 63 cannot build its mask without overflow, and only -2^63 to -2^62-1 round to -1.
    if (k == 63)
      return (v < -(longint'(1) << 62)) ? -1 : 0;
    quotient = v >>> k;
    remainder = v & ((longint'(1) << k) - 1);
    half = longint'(1) << (k - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat(longint v, int n);
    longint high;
    longint low;
    high = (longint'(1) << (n - 1)) - 1;
    low = -(longint'(1) << (n - 1));
    if (v > high)
      return high;
    if (v < low)
      return low;
    return v;
  endfunction

  function automatic longint usat(longint v, int n);
    longint high;
    high = (longint'(1) << n) - 1;
    if (v > high)
      return high;
    if (v < 0)
      return 0;
    return v;
  endfunction

  function automatic int bitlen(longint m);
    int n;
    n = 0;
    while (m > 0) begin
      m = m >>> 1;
      n++;
    end
    return n;
  endfunction

  function automatic int clamp_shift(int s);
    if (s < -48)
      return -48;
    if (s > 15)
      return 15;
    return s;
  endfunction

  // Complex helpers

  function automatic cplx_t cplx(longint i, longint q);
    cplx_t c;
    c.i = i;
    c.q = q;
    return c;
  endfunction

  function automatic cplx_t cadd(cplx_t a, cplx_t b);
    return cplx(a.i + b.i, a.q + b.q);
  endfunction

  function automatic cplx_t csub(cplx_t a, cplx_t b);
    return cplx(a.i - b.i, a.q - b.q);
  endfunction

  function automatic cplx_t cmul(cplx_t a, cplx_t b);
    return cplx(a.i * b.i - a.q * b.q, a.i * b.q + a.q * b.i);
  endfunction

  function automatic cplx_t cconj(cplx_t a);
    return cplx(a.i, -a.q);
  endfunction

  function automatic cplx_t cscale(cplx_t a, longint g);
    return cplx(a.i * g, a.q * g);
  endfunction

  function automatic cplx_t crne(cplx_t a, int s);
    return cplx(rne(a.i, s), rne(a.q, s));
  endfunction

  function automatic cplx_t csat(cplx_t a, int n);
    return cplx(sat(a.i, n), sat(a.q, n));
  endfunction

  function automatic longint labs(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic longint cmax_part(cplx_t a);
    longint mi;
    longint mq;
    mi = labs(a.i);
    mq = labs(a.q);
    return (mi > mq) ? mi : mq;
  endfunction

  // Multiply by j^i
  function automatic cplx_t rotate_j(cplx_t a, int i);
    case (i & 3)
      0: return a;
      1: return cplx(-a.q, a.i);
      2: return cplx(-a.i, -a.q);
      default: return cplx(a.q, -a.i);
    endcase
  endfunction

  // Codes

  function automatic int ovsf(int k, int i);
    int reversed;
    int bits;
    reversed = ((k & 1) << 3) | ((k & 2) << 1) | ((k & 4) >> 1) | ((k & 8) >> 3);
    bits = i & reversed & 15;
    return ($countones(bits) % 2 == 0) ? 1 : -1;
  endfunction

  function automatic cplx_t scrambling_chip(cell_cfg_t c, int i);
    longint sign;
    sign = c.scrambling[i & 15] ? -1 : 1;
    return rotate_j(cplx(sign, 0), i);
  endfunction

  function automatic cplx_t midamble_element(cell_cfg_t c, int i);
    longint sign;
    sign = c.midamble[i & 127] ? -1 : 1;
    return rotate_j(cplx(sign, 0), i);
  endfunction

  function automatic cplx_t midamble_reference(cell_cfg_t c, int chip);
    int index;
    index = (chip - 368) % 128;
    if (index < 0)
      index += 128;
    return cscale(midamble_element(c, index), 256);
  endfunction

  function automatic cplx_t port_chip(logic [31:0] tdata);
    longint i;
    longint q;
    i = longint'($signed(tdata[15:0]));
    q = longint'($signed(tdata[31:16]));
    return cplx(sat(i, 12), sat(q, 12));
  endfunction

  // Midamble estimation

  function automatic void seed_estimate(input cell_cfg_t c, input cplx_t y [864], output cplx_t seed [16]);
    /* verilator no_inline_task */
    cplx_t acc;
    int index;
    for (int k = 0; k < 16; k++) begin
      acc = cplx(0, 0);
      for (int i = 0; i < 128; i++) begin
        index = (i - k + 128) % 128;
        acc = cadd(acc, cmul(y[368 + i], cconj(midamble_element(c, index))));
      end
      seed[k] = csat(crne(acc, -3), 16);
    end
  endfunction

  // Detection

  function automatic void detect_symbol(input cell_cfg_t c, input cplx_t y [864], input int c0, input cplx_t h [16],
                                        output int dec_i [16], output int dec_q [16]);
    /* verilator no_inline_task */
    cplx_t window [31];
    cplx_t mfn [16];
    cplx_t mf;
    cplx_t z;
    longint energy;
    longint amplitude;
    longint threshold;
    longint parts [2];
    int decision [2];

    // Take the window
    for (int t = 0; t < 31; t++)
      window[t] = (c0 + t < 864) ? y[c0 + t] : cplx(0, 0);

    // Matched filter
    for (int i = 0; i < 16; i++) begin
      mf = cplx(0, 0);
      for (int k = 0; k < 16; k++)
        mf = cadd(mf, cmul(cconj(h[k]), window[i + k]));
      mfn[i] = csat(crne(mf, -12), 20);
    end

    // Tap energy
    energy = 0;
    for (int k = 0; k < 16; k++)
      energy += h[k].i * h[k].i + h[k].q * h[k].q;
    amplitude = usat(rne(energy, -15), 24);

    // Despread and slice
    for (int k = 0; k < 16; k++) begin
      dec_i[k] = 0;
      dec_q[k] = 0;
      if (c.code_mask[k]) begin
        z = cplx(0, 0);
        for (int i = 0; i < 16; i++)
          z = cadd(z, cscale(cmul(cconj(scrambling_chip(c, i)), mfn[i]), longint'(ovsf(k, i))));
        threshold = rne(amplitude * longint'(c.gain[k]), -7);
        parts[0] = z.i;
        parts[1] = z.q;
        for (int p = 0; p < 2; p++) begin
          decision[p] = (c.modulation[k] && labs(parts[p]) >= threshold) ? 3 : 1;
          if (parts[p] < 0)
            decision[p] = -decision[p];
        end
        dec_i[k] = decision[0];
        dec_q[k] = decision[1];
      end
    end
  endfunction

  // Remodulation

  function automatic cplx_t remod_data_chip(input cell_cfg_t c, input int dec_i [16], input int dec_q [16], input int i);
    /* verilator no_inline_task */
    cplx_t full;
    cplx_t symbol;
    full = cplx(0, 0);
    for (int k = 0; k < 16; k++) begin
      symbol = cplx(longint'(dec_i[k]), longint'(dec_q[k]));
      full = cadd(full, cscale(symbol, longint'(c.gain[k]) * ovsf(k, i)));
    end
    full = cmul(full, scrambling_chip(c, i));
    return csat(crne(full, -3), 12);
  endfunction

  // Reciprocal

  function automatic void recip(input longint g, output longint r, output int b);
    /* verilator no_inline_task */
    longint mantissa;
    longint r0;
    longint u;
    bit [7:0] index;
    b = bitlen(g) - 1;
    mantissa = rne(g, 15 - b);
    if (mantissa == (longint'(1) << 16)) begin
      mantissa = longint'(1) << 15;
      b = b + 1;
    end
    index = 8'(mantissa >>> 7);
    r0 = longint'(recip_table(index));
    u = rne((longint'(1) << 32) - mantissa * r0, -15);
    r = rne(r0 * u, -16);
    if (r > 65535)
      r = 65535;
  endfunction

  function automatic longint lambda_m(int n);
    longint divisor;
    divisor = (longint'(1) << n) + 1;
    return ((longint'(1) << (17 + n)) / divisor + 1) >>> 1;
  endfunction

  // RLS engine

  function automatic int word_index(int a, int b);
    return a * 16 - a * (a - 1) / 2 + (b - a);
  endfunction

  function automatic void engine_field_start(inout engine_t e, input cplx_t seed [16]);
    /* verilator no_inline_task */
    for (int a = 0; a < 16; a++)
      for (int b = a; b < 16; b++)
        e.pm[word_index(a, b)] = (a == b) ? cplx(P_INIT, 0) : cplx(0, 0);
    e.ep = EP0;
    e.prev = 0;
    e.ns = 0;
    e.hold = 0;
    for (int m = 0; m < 16; m++) begin
      e.h[m] = seed[m];
      e.kv[m] = cplx(0, 0);
      e.ps[m] = cplx(0, 0);
      e.r[m] = cplx(0, 0);
    end
  endfunction

  function automatic void engine_shift(inout engine_t e, input bit forward);
    /* verilator no_inline_task */
    if (forward) begin
      for (int m = 15; m >= 2; m--)
        e.r[m] = e.r[m - 2];
      e.r[1] = e.pend0;
      e.r[0] = e.pend1;
    end else begin
      for (int m = 0; m <= 13; m++)
        e.r[m] = e.r[m + 2];
      e.r[14] = e.pend1;
      e.r[15] = e.pend0;
    end
  endfunction

  // Product P x conj(R) over the stored words
  function automatic void engine_product(input engine_t e, output cplx_t p [16]);
    /* verilator no_inline_task */
    cplx_t word;
    for (int a = 0; a < 16; a++)
      p[a] = cplx(0, 0);
    for (int a = 0; a < 16; a++)
      for (int b = a; b < 16; b++) begin
        word = e.pm[word_index(a, b)];
        p[a] = cadd(p[a], cmul(word, cconj(e.r[b])));
        if (a < b)
          p[b] = cadd(p[b], cmul(cconj(word), cconj(e.r[a])));
      end
  endfunction

  function automatic int normalize_shift(input cplx_t p [16]);
    longint largest;
    int shift;
    largest = 0;
    for (int a = 0; a < 16; a++)
      if (cmax_part(p[a]) > largest)
        largest = cmax_part(p[a]);
    shift = bitlen(largest) - 15;
    return (shift > 0) ? shift : 0;
  endfunction

  // Exact test of md x 2^(ep - EP0) > 2^13
  function automatic bit diagonal_over(longint md, int ep);
    int limit;
    if (md <= 0)
      return 0;
    limit = 13 - (ep - EP0);
    if (limit < 0)
      return 1;
    if (limit > 62)
      return 0;
    return md > (longint'(1) << limit);
  endfunction

  function automatic void engine_first_half(inout engine_t e, input int n, output longint gp, output cplx_t pr);
    /* verilator no_inline_task */
    cplx_t t;
    cplx_t p [16];
    longint mx;
    longint md;
    longint qs;
    int sp;
    bit [7:0] index;

    // Pass over P
    mx = 0;
    md = -(longint'(1) << 16);
    for (int a = 0; a < 16; a++)
      for (int b = a; b < 16; b++) begin
        index = 8'(word_index(a, b));
        t = e.pm[index];
        if (e.prev)
          t = csub(t, crne(cmul(e.kv[a], cconj(e.ps[b])), -14));
        if (!e.hold)
          t = cadd(t, crne(t, -n));
        t = crne(t, -e.ns);
        if (a == b)
          t.q = 0;
        e.pm[index] = csat(t, 16);
        if (cmax_part(e.pm[index]) > mx)
          mx = cmax_part(e.pm[index]);
        if (a == b && e.pm[index].i > md)
          md = e.pm[index].i;
      end
    e.ep = e.ep + e.ns;

    // Scaling for the next update
    if (mx >= (longint'(1) << 14))
      e.ns = 1;
    else if (mx < (longint'(1) << 13))
      e.ns = -1;
    else
      e.ns = 0;
    if (e.ep + e.ns < EP_MIN || e.ep + e.ns > EP_MAX)
      e.ns = 0;
    // Judge hold with the exponent after the pass, which is the exponent of the words just written.
    e.hold = diagonal_over(md, e.ep);

    // Normalize the product
    engine_product(e, p);
    sp = normalize_shift(p);
    for (int a = 0; a < 16; a++)
      e.ps[a] = csat(crne(p[a], -sp), 16);

    // Quadratic form
    qs = 0;
    for (int a = 0; a < 16; a++)
      qs += e.r[a].i * e.ps[a].i - e.r[a].q * e.ps[a].q;
    if (qs < 0)
      qs = 0;
    gp = usat(rne(qs, clamp_shift(sp + e.ep - 6)), 48);

    // Prediction
    pr = cplx(0, 0);
    for (int m = 0; m < 16; m++)
      pr = cadd(pr, cmul(e.r[m], e.h[m]));
  endfunction

  function automatic void combine(input longint gp [4], input cplx_t pr [4], input bit en [4], input cplx_t y, input int n,
                                  output longint gj, output cplx_t err);
    /* verilator no_inline_task */
    longint gain_sum;
    cplx_t residual;
    gain_sum = lambda_m(n);
    residual = cscale(y, 4096);
    for (int c = 0; c < 4; c++)
      if (en[c]) begin
        gain_sum += gp[c];
        residual = csub(residual, pr[c]);
      end
    gj = usat(gain_sum, 48);
    err = csat(crne(residual, -8), 16);
  endfunction

  function automatic void engine_second_half(inout engine_t e, input int n, input longint gp, input longint gj, input cplx_t err);
    /* verilator no_inline_task */
    cplx_t p [16];
    cplx_t wv;
    longint go;
    longint ro;
    longint rj;
    int bo;
    int bj;
    int sp;

    // Form the product again for sp, which engine_t does not hold, from the unchanged words and regressor
    engine_product(e, p);
    sp = normalize_shift(p);

    // Denominators and reciprocals
    go = usat(lambda_m(n) + gp, 48);
    recip(go, ro, bo);
    recip(gj, rj, bj);

    // Gain for P and taps
    for (int a = 0; a < 16; a++) begin
      e.kv[a] = csat(crne(cscale(e.ps[a], ro), clamp_shift(2 * sp + e.ep - 8 - bo)), 16);
      wv = csat(crne(cscale(e.ps[a], rj), -16), 16);
      e.h[a] = csat(cadd(e.h[a], crne(cmul(wv, err), clamp_shift(sp + e.ep + 2 - bj))), 16);
    end
    e.prev = 1;
  endfunction

  // Slot tracking

  function automatic cplx_t reference_chip(input cell_cfg_t c, input int dec_i [22][16], input int dec_q [22][16], input int chip);
    /* verilator no_inline_task */
    bit [4:0] symbol;
    int position;
    if (chip >= 352 && chip <= 495)
      return midamble_reference(c, chip);
    if (chip < 352) begin
      symbol = 5'(chip / 16);
      position = chip % 16;
    end else begin
      symbol = 5'((chip - 496) / 16);
      position = (chip - 496) % 16;
    end
    return remod_data_chip(c, dec_i[symbol], dec_q[symbol], position);
  endfunction

  function automatic int symbol_chip(int field, int symbol);
    return (field == 0) ? 16 * symbol : 496 + 16 * symbol;
  endfunction

  function automatic int field_symbol(int field, int q);
    return (field == 0) ? 21 - q : q;
  endfunction

  function automatic void track_slot(input cfg_t cfg, input cplx_t y [864], input int cells,
                                     output record_t rec [4][2][22]);
    /* verilator no_inline_task */
    engine_t engine [4];
    cplx_t seed [4][16];
    bit en [4];
    int dec_i [4][22][16];
    int dec_q [4][22][16];
    longint gp [4];
    cplx_t pr [4];
    longint gj;
    cplx_t err;
    cplx_t received;
    bit forward;
    int n;
    int chip;
    int symbol;
    int u;

    n = cfg.forget_exp;
    for (int c = 0; c < 4; c++) begin
      en[c] = (c < cells) && cfg.cells[c].enable;
      gp[c] = 0;
      pr[c] = cplx(0, 0);
      for (int f = 0; f < 2; f++)
        for (int s = 0; s < 22; s++) begin
          for (int m = 0; m < 16; m++)
            rec[c][f][s].taps[m] = cplx(0, 0);
          rec[c][f][s].ep = 0;
        end
    end

    // Seed every enabled cell
    for (int c = 0; c < 4; c++)
      if (en[c])
        seed_estimate(cfg.cells[c], y, seed[c]);

    for (int f = 0; f < 2; f++) begin
      forward = (f == 1);

      // Field start and preload
      for (int c = 0; c < 4; c++)
        if (en[c]) begin
          for (int s = 0; s < 22; s++)
            for (int k = 0; k < 16; k++) begin
              dec_i[c][s][k] = 0;
              dec_q[c][s][k] = 0;
            end
          engine_field_start(engine[c], seed[c]);
          for (int pair = 0; pair < 7; pair++) begin
            chip = forward ? 481 + 2 * pair : 364 - 2 * pair;
            engine[c].pend0 = midamble_reference(cfg.cells[c], chip);
            engine[c].pend1 = midamble_reference(cfg.cells[c], chip + 1);
            engine_shift(engine[c], forward);
          end
        end

      // Detect processing indices 0 and 1 with the seed
      for (int q = 0; q < 2; q++)
        for (int c = 0; c < 4; c++)
          if (en[c]) begin
            symbol = field_symbol(f, q);
            detect_symbol(cfg.cells[c], y, symbol_chip(f, symbol), engine[c].h, dec_i[c][symbol], dec_q[c][symbol]);
          end

      for (int q = 0; q < 22; q++) begin

        // Detect two symbols ahead with the taps of the previous period
        if (q <= 19)
          for (int c = 0; c < 4; c++)
            if (en[c]) begin
              symbol = field_symbol(f, q + 2);
              detect_symbol(cfg.cells[c], y, symbol_chip(f, symbol), engine[c].h, dec_i[c][symbol], dec_q[c][symbol]);
            end

        // Eight updates of the period
        for (int step = 0; step < 8; step++) begin
          u = 8 * q + step;
          chip = forward ? 495 + 2 * u : 350 - 2 * u;
          received = forward ? y[496 + 2 * u] : y[365 - 2 * u];
          for (int c = 0; c < 4; c++)
            if (en[c]) begin
              engine[c].pend0 = reference_chip(cfg.cells[c], dec_i[c], dec_q[c], chip);
              engine[c].pend1 = reference_chip(cfg.cells[c], dec_i[c], dec_q[c], chip + 1);
              engine_shift(engine[c], forward);
              engine_first_half(engine[c], n, gp[c], pr[c]);
            end
          combine(gp, pr, en, received, n, gj, err);
          for (int c = 0; c < 4; c++)
            if (en[c])
              engine_second_half(engine[c], n, gp[c], gj, err);
        end

        // Record the taps and the exponent after the last update
        symbol = field_symbol(f, q);
        for (int c = 0; c < 4; c++)
          if (en[c]) begin
            rec[c][f][symbol].taps = engine[c].h;
            rec[c][f][symbol].ep = engine[c].ep;
          end
      end
    end
  endfunction

endpackage
