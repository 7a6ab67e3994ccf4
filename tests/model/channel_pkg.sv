// Synthetic slots for the model checks

package channel_pkg;
  import dowitcher_model_pkg::*;

  // Draw from a MINSTD generator, whose products stay below 2^47
  function automatic longint next_random(inout longint state);
    state = (state * 48271) % 2147483647;
    return state;
  endfunction

  function automatic int random_below(inout longint state, input int limit);
    return int'(next_random(state) % longint'(limit));
  endfunction

  function automatic longint random_between(inout longint state, input longint low, input longint high);
    return low + next_random(state) % (high - low + 1);
  endfunction

  // Chip i of code C(16,k), from the code tree C(2L,2k) = (C(L,k), C(L,k)), C(2L,2k+1) = (C(L,k), -C(L,k))
  function automatic int tree_chip(int k, int i);
    int sign;
    int code;
    int chip;
    sign = 1;
    code = k;
    chip = i;
    for (int length = 16; length > 1; length = length / 2) begin
      if (chip >= length / 2 && (code % 2) == 1)
        sign = -sign;
      chip = chip % (length / 2);
      code = code / 2;
    end
    return sign;
  endfunction

  // Unit complex (1 - 2 bit) j^i
  function automatic cplx_t unit_chip(bit negate, int i);
    longint table_i [4];
    longint table_q [4];
    longint sign;
    table_i = '{1, 0, -1, 0};
    table_q = '{0, 1, 0, -1};
    sign = negate ? -1 : 1;
    return cplx(sign * table_i[i % 4], sign * table_q[i % 4]);
  endfunction

  // Midamble bits whose code has zero periodic autocorrelation at lags 1 to 64
  // The sequence is (a, b, a, -b) for a Golay pair (a, b) of length 32.
  function automatic bit [127:0] golay_midamble();
    /* verilator no_inline_task */
    int a [128];
    int b [128];
    int a_next [128];
    int b_next [128];
    int length;
    bit [127:0] bits;
    a[0] = 1;
    b[0] = 1;
    length = 1;
    while (length < 32) begin
      for (int i = 0; i < length; i++) begin
        a_next[i] = a[i];
        a_next[i + length] = b[i];
        b_next[i] = a[i];
        b_next[i + length] = -b[i];
      end
      length = 2 * length;
      a = a_next;
      b = b_next;
    end
    for (int i = 0; i < 32; i++) begin
      bits[i] = (a[i] < 0);
      bits[32 + i] = (b[i] < 0);
      bits[64 + i] = (a[i] < 0);
      bits[96 + i] = (b[i] > 0);
    end
    return bits;
  endfunction

  function automatic bit [127:0] random_midamble(inout longint state);
    /* verilator no_inline_task */
    bit [127:0] bits;
    for (int i = 0; i < 128; i++)
      bits[i] = random_below(state, 2) == 1;
    return bits;
  endfunction

  // Random decisions for every active code of a cell
  function automatic void random_symbols(inout longint state, input cell_cfg_t c,
                                         output int sym_i [2][22][16], output int sym_q [2][22][16]);
    /* verilator no_inline_task */
    int levels [4];
    levels = '{-3, -1, 1, 3};
    for (int f = 0; f < 2; f++)
      for (int s = 0; s < 22; s++)
        for (int k = 0; k < 16; k++) begin
          sym_i[f][s][k] = 0;
          sym_q[f][s][k] = 0;
          if (c.code_mask[k]) begin
            if (c.modulation[k]) begin
              sym_i[f][s][k] = levels[random_below(state, 4)];
              sym_q[f][s][k] = levels[random_below(state, 4)];
            end else begin
              sym_i[f][s][k] = 2 * random_below(state, 2) - 1;
              sym_q[f][s][k] = 2 * random_below(state, 2) - 1;
            end
          end
        end
  endfunction

  // Transmit chips of one cell, written from the code definitions
  // The gains must be multiples of 8, so every data chip is exact.
  function automatic void transmit_chips(input cell_cfg_t c, input int sym_i [2][22][16], input int sym_q [2][22][16],
                                         output cplx_t x [864]);
    /* verilator no_inline_task */
    cplx_t spread;
    cplx_t scramble;
    int f;
    int s;
    int i;
    for (int chip = 0; chip < 864; chip++) begin
      x[chip] = cplx(0, 0);
      if (chip >= 352 && chip <= 495) begin
        x[chip] = unit_chip(c.midamble[(chip - 240) % 128], (chip - 240) % 128);
        x[chip] = cplx(256 * x[chip].i, 256 * x[chip].q);
      end else if (chip < 848) begin
        f = (chip < 352) ? 0 : 1;
        s = (f == 0) ? chip / 16 : (chip - 496) / 16;
        i = chip % 16;
        spread = cplx(0, 0);
        for (int k = 0; k < 16; k++) begin
          spread.i += longint'(c.gain[k]) * tree_chip(k, i) * sym_i[f][s][k];
          spread.q += longint'(c.gain[k]) * tree_chip(k, i) * sym_q[f][s][k];
        end
        scramble = unit_chip(c.scrambling[i], i);
        x[chip].i = (spread.i * scramble.i - spread.q * scramble.q) / 8;
        x[chip].q = (spread.i * scramble.q + spread.q * scramble.i) / 8;
      end
    end
  endfunction

  // Add one cell seen through taps h, in units of 2^-12 samples
  function automatic void add_channel(input cplx_t x [864], input cplx_t h [16], inout cplx_t sum [864]);
    /* verilator no_inline_task */
    for (int chip = 0; chip < 864; chip++)
      for (int m = 0; m < 16; m++)
        if (chip - m >= 0) begin
          sum[chip].i += x[chip - m].i * h[m].i - x[chip - m].q * h[m].q;
          sum[chip].q += x[chip - m].i * h[m].q + x[chip - m].q * h[m].i;
        end
  endfunction

  // Round to whole samples, halves away from zero, and count the chips beyond 12 bits
  function automatic longint to_sample(longint v);
    return (v >= 0) ? (v + 2048) / 4096 : -((-v + 2048) / 4096);
  endfunction

  function automatic int quantize(input cplx_t sum [864], output cplx_t y [864]);
    /* verilator no_inline_task */
    int clipped;
    clipped = 0;
    for (int chip = 0; chip < 864; chip++) begin
      y[chip] = cplx(to_sample(sum[chip].i), to_sample(sum[chip].q));
      if (y[chip].i > 2047 || y[chip].i < -2048 || y[chip].q > 2047 || y[chip].q < -2048)
        clipped++;
    end
    return clipped;
  endfunction

  // Add white noise of up to +-amplitude samples on each part
  function automatic void add_noise(inout longint state, input longint amplitude, inout cplx_t y [864]);
    /* verilator no_inline_task */
    for (int chip = 0; chip < 864; chip++) begin
      y[chip].i += random_between(state, -amplitude, amplitude);
      y[chip].q += random_between(state, -amplitude, amplitude);
    end
  endfunction

  function automatic real tap_distance(input cplx_t a [16], input cplx_t b [16]);
    real sum;
    sum = 0.0;
    for (int m = 0; m < 16; m++)
      sum += real'((a[m].i - b[m].i) * (a[m].i - b[m].i) + (a[m].q - b[m].q) * (a[m].q - b[m].q));
    return $sqrt(sum);
  endfunction

  function automatic real tap_norm(input cplx_t a [16]);
    real sum;
    sum = 0.0;
    for (int m = 0; m < 16; m++)
      sum += real'(a[m].i * a[m].i + a[m].q * a[m].q);
    return $sqrt(sum);
  endfunction

endpackage
