// Dowitcher-CE testbench helpers

package dowitcher_tb_pkg;

  import dowitcher_model_pkg::*;

  typedef bit [7:0] register_image_t [256];

  localparam int ADDRESS_FORGET = 192;
  localparam int ADDRESS_CARRIER = 193;
  localparam int ADDRESS_COMMIT = 194;

  // Random numbers

  // The bench keeps its own generator so that a seed gives the same
  // traffic in every simulator and in every random start state.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned bits32();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(bits32() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      longint unsigned value;
      value = next() >> 11;
      return (real'(value) + 0.5) / 9007199254740992.0;
    endfunction

    function real gauss();
      real radius;
      radius = $sqrt(-2.0 * $ln(uniform()));
      return radius * $cos(6.283185307179586 * uniform());
    endfunction
  endclass

  // Codes, written from the definitions

  function automatic int code_chip(int k, int i);
    int reversed;
    int bits;
    reversed = ((k & 1) << 3) | ((k & 2) << 1) | ((k & 4) >> 1) | ((k & 8) >> 3);
    bits = i & reversed;
    return ($countones(bits[3:0]) % 2 == 0) ? 1 : -1;
  endfunction

  function automatic void unit_rotation(int negative, int i, output int re, output int im);
    int sign;
    sign = negative ? -1 : 1;
    case (i & 3)
      0: begin re = sign; im = 0; end
      1: begin re = 0; im = sign; end
      2: begin re = -sign; im = 0; end
      default: begin re = 0; im = -sign; end
    endcase
  endfunction

  // Compare the model's codes with the definitions
  function automatic int code_mismatches(cell_cfg_t settings);
    int count;
    int re;
    int im;
    cplx_t value;
    count = 0;
    for (int k = 0; k < 16; k++)
      for (int i = 0; i < 16; i++)
        if (ovsf(k, i) != code_chip(k, i))
          count++;
    for (int i = 0; i < 16; i++) begin
      unit_rotation(int'(settings.scrambling[i]), i, re, im);
      value = scrambling_chip(settings, i);
      if (value.i != re || value.q != im)
        count++;
    end
    for (int i = 0; i < 128; i++) begin
      unit_rotation(int'(settings.midamble[i]), i, re, im);
      value = midamble_element(settings, i);
      if (value.i != re || value.q != im)
        count++;
    end
    return count;
  endfunction

  // Register map

  function automatic bit staged_address(int address, int cells);
    int index;
    int offset;
    if (address == ADDRESS_FORGET)
      return 1;
    if (address >= 192)
      return 0;
    index = address / 48;
    offset = address % 48;
    if (index >= cells)
      return 0;
    return (offset <= 22) || (offset >= 24 && offset <= 39);
  endfunction

  function automatic void reset_image(output register_image_t image);
    for (int a = 0; a < 256; a++)
      image[a] = 8'h00;
    image[ADDRESS_FORGET] = 8'd4;
  endfunction

  function automatic int clamp_forget(bit [3:0] value);
    if (value < 4)
      return 4;
    if (value > 10)
      return 10;
    return int'(value);
  endfunction

  function automatic cfg_t image_to_cfg(register_image_t image);
    cfg_t cfg;
    int base;
    for (int c = 0; c < 4; c++) begin
      base = 48 * c;
      cfg.cells[c].enable = image[base][0];
      for (int i = 0; i < 16; i++)
        cfg.cells[c].midamble[8 * i +: 8] = image[base + 1 + i];
      cfg.cells[c].scrambling = {image[base + 18], image[base + 17]};
      cfg.cells[c].code_mask = {image[base + 20], image[base + 19]};
      cfg.cells[c].modulation = {image[base + 22], image[base + 21]};
      for (int k = 0; k < 16; k++)
        cfg.cells[c].gain[k] = image[base + 24 + k];
    end
    cfg.forget_exp = clamp_forget(image[ADDRESS_FORGET][3:0]);
    return cfg;
  endfunction

  // Registers of one cell, in the order the host writes them
  function automatic void cell_registers(cell_cfg_t settings, int c, ref int address [$], ref bit [7:0] data [$]);
    int base;
    base = 48 * c;
    for (int i = 0; i < 16; i++) begin
      address.push_back(base + 1 + i);
      data.push_back(settings.midamble[8 * i +: 8]);
    end
    address.push_back(base + 17);
    data.push_back(settings.scrambling[7:0]);
    address.push_back(base + 18);
    data.push_back(settings.scrambling[15:8]);
    address.push_back(base + 19);
    data.push_back(settings.code_mask[7:0]);
    address.push_back(base + 20);
    data.push_back(settings.code_mask[15:8]);
    address.push_back(base + 21);
    data.push_back(settings.modulation[7:0]);
    address.push_back(base + 22);
    data.push_back(settings.modulation[15:8]);
    for (int k = 0; k < 16; k++) begin
      address.push_back(base + 24 + k);
      data.push_back(settings.gain[k]);
    end
    address.push_back(base);
    data.push_back({7'd0, settings.enable});
  endfunction

  function automatic cell_cfg_t random_cell(bench_random rng, bit enable, bit [15:0] mask, bit [15:0] modulation,
                                            int gain_low, int gain_high);
    cell_cfg_t settings;
    settings.enable = enable;
    for (int i = 0; i < 4; i++)
      settings.midamble[32 * i +: 32] = rng.bits32();
    settings.scrambling = 16'(rng.bits32());
    settings.code_mask = mask;
    settings.modulation = modulation;
    for (int k = 0; k < 16; k++)
      settings.gain[k] = 8'(rng.range(gain_low, gain_high));
    return settings;
  endfunction

  // Records

  function automatic bit [63:0] record_header(int index, int field, int symbol, int slot_number, int carrier);
    bit [63:0] header;
    header = '0;
    header[1:0] = 2'(index);
    header[2] = 1'(field);
    header[7:3] = 5'(symbol);
    header[15:8] = 8'(slot_number);
    header[17:16] = 2'(carrier);
    return header;
  endfunction

  function automatic bit [31:0] tap_word(cplx_t tap);
    return {16'(tap.q), 16'(tap.i)};
  endfunction

  function automatic void record_beats(record_t record, bit [63:0] header, output bit [63:0] beats [9]);
    beats[0] = header;
    for (int b = 1; b <= 8; b++)
      beats[b] = {tap_word(record.taps[2 * (b - 1) + 1]), tap_word(record.taps[2 * (b - 1)])};
  endfunction

  // Channel and received signal

  class slot_source;
    real tap_i [4][16];
    real tap_q [4][16];
    int symbol_i [4][2][22][16];
    int symbol_q [4][2][22][16];

    // Draw a 16-tap channel with an exponential power profile, in tap units (2^12 is one)
    function void random_channel(bench_random rng, int index, real energy, real decay);
      real total;
      real weight;
      real scale;
      total = 0.0;
      for (int m = 0; m < 16; m++) begin
        weight = $pow(decay, real'(m));
        tap_i[index][m] = rng.gauss() * $sqrt(weight);
        tap_q[index][m] = rng.gauss() * $sqrt(weight);
        total += tap_i[index][m] * tap_i[index][m] + tap_q[index][m] * tap_q[index][m];
      end
      scale = 4096.0 * $sqrt(energy / total);
      for (int m = 0; m < 16; m++) begin
        tap_i[index][m] *= scale;
        tap_q[index][m] *= scale;
      end
    endfunction

    function void copy_channel(int from, int to);
      for (int m = 0; m < 16; m++) begin
        tap_i[to][m] = tap_i[from][m];
        tap_q[to][m] = tap_q[from][m];
      end
    endfunction

    function real tap_error(int index, cplx_t taps [16]);
      real total;
      real di;
      real dq;
      total = 0.0;
      for (int m = 0; m < 16; m++) begin
        di = real'(taps[m].i) - tap_i[index][m];
        dq = real'(taps[m].q) - tap_q[index][m];
        total += di * di + dq * dq;
      end
      return total / 16777216.0;
    endfunction

    // Draw the symbols of every active code
    function void random_symbols(bench_random rng, cfg_t tx);
      int level;
      for (int c = 0; c < 4; c++)
        for (int f = 0; f < 2; f++)
          for (int s = 0; s < 22; s++)
            for (int k = 0; k < 16; k++) begin
              level = tx.cells[c].modulation[k] ? 3 : 1;
              if (tx.cells[c].code_mask[k]) begin
                symbol_i[c][f][s][k] = (rng.chance(50) ? 1 : -1) * ((level == 3 && rng.chance(50)) ? 3 : 1);
                symbol_q[c][f][s][k] = (rng.chance(50) ? 1 : -1) * ((level == 3 && rng.chance(50)) ? 3 : 1);
              end else begin
                symbol_i[c][f][s][k] = 0;
                symbol_q[c][f][s][k] = 0;
              end
            end
    endfunction

    // Transmitted chip of one cell, at the scale of the reference chips
    function void transmitted(cfg_t tx, int c, int chip, output real re, output real im);
      int field;
      int symbol;
      int position;
      int sr;
      int si;
      real full_i;
      real full_q;
      re = 0.0;
      im = 0.0;
      if (chip < 0 || chip >= 848)
        return;
      if (chip >= 352 && chip <= 495) begin
        unit_rotation(int'(tx.cells[c].midamble[(chip - 368 + 128) % 128]), (chip - 368 + 128) % 128, sr, si);
        re = 256.0 * sr;
        im = 256.0 * si;
        return;
      end
      field = (chip < 352) ? 0 : 1;
      symbol = (field == 0) ? chip / 16 : (chip - 496) / 16;
      position = chip % 16;
      full_i = 0.0;
      full_q = 0.0;
      for (int k = 0; k < 16; k++) begin
        full_i += real'(tx.cells[c].gain[k]) * symbol_i[c][field][symbol][k] * code_chip(k, position);
        full_q += real'(tx.cells[c].gain[k]) * symbol_q[c][field][symbol][k] * code_chip(k, position);
      end
      unit_rotation(int'(tx.cells[c].scrambling[position]), position, sr, si);
      re = (full_i * sr - full_q * si) / 8.0;
      im = (full_i * si + full_q * sr) / 8.0;
    endfunction

    // Sum the cells through their channels, add noise and quantize to the port field
    function void received(bench_random rng, cfg_t tx, bit [3:0] on, real noise, int port_bits,
                           output logic [31:0] tdata [864]);
      real xr [4][864];
      real xi [4][864];
      real yr;
      real yi;
      longint qi;
      longint qq;
      for (int c = 0; c < 4; c++)
        for (int chip = 0; chip < 864; chip++)
          transmitted(tx, c, chip, xr[c][chip], xi[c][chip]);
      for (int chip = 0; chip < 864; chip++) begin
        yr = noise * rng.gauss();
        yi = noise * rng.gauss();
        for (int c = 0; c < 4; c++)
          if (on[c])
            for (int m = 0; m < 16; m++)
              if (chip - m >= 0) begin
                yr += (xr[c][chip - m] * tap_i[c][m] - xi[c][chip - m] * tap_q[c][m]) / 4096.0;
                yi += (xr[c][chip - m] * tap_q[c][m] + xi[c][chip - m] * tap_i[c][m]) / 4096.0;
              end
        qi = sat(longint'($rtoi(yr + ((yr < 0.0) ? -0.5 : 0.5))), port_bits);
        qq = sat(longint'($rtoi(yi + ((yi < 0.0) ? -0.5 : 0.5))), port_bits);
        tdata[chip] = {16'(qq), 16'(qi)};
      end
    endfunction
  endclass

  function automatic void port_chips(logic [31:0] tdata [864], output cplx_t y [864]);
    for (int chip = 0; chip < 864; chip++)
      y[chip] = port_chip(tdata[chip]);
  endfunction

endpackage
