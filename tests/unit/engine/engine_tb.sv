// RLS engine and error combiner testbench

module engine_tb;
    import dowitcher_model_pkg::*;

    parameter int CELLS = 4;
    parameter int FIELDS = 16;
    parameter int UPDATES = 176;

    localparam int HALF = 3052;
    localparam int PERIOD_CYCLES = 256;
    localparam int STREAM_TIMEOUT = 64;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              clock_gate_test = 1'b0;
    logic [CELLS-1:0]  cell_enable = '0;
    logic [3:0]        forget_exp = 4'd4;
    logic              eng_field_start = 1'b0;
    logic              eng_preload = 1'b0;
    logic              eng_update = 1'b0;
    logic [23:0]       eng_y = '0;
    logic              eng_dir = 1'b0;
    logic              eng_copy = 1'b0;
    logic              eng_stream = 1'b0;
    logic [1:0]        eng_stream_cell = '0;
    logic              eng_stream_seed = 1'b0;
    logic [CELLS-1:0]  eng_busy;
    logic              seed_we = 1'b0;
    logic [1:0]        seed_cell = '0;
    logic [3:0]        seed_index = '0;
    logic [31:0]       seed_data = '0;
    logic              rm_valid = 1'b0;
    logic [23:0]       rm_x0 [CELLS];
    logic [23:0]       rm_x1 [CELLS];
    logic [CELLS-1:0]  tap_valid;
    logic [3:0]        tap_index [CELLS];
    logic [31:0]       tap_data [CELLS];
    logic [CELLS-1:0]  pr_valid;
    logic [CELLS*72-1:0] pr;
    logic [CELLS-1:0]  gp_valid;
    logic [CELLS*48-1:0] gp;
    logic              e_valid;
    logic [31:0]       e;
    logic              gj_valid;
    logic [47:0]       gj;

    always #HALF clk = !clk;

    event        load_event;
    logic [3:0]  load_mask = '0;
    logic [31:0] load_image [4][137];

    // Engines and combiner
    for (genvar c = 0; c < CELLS; c++) begin : g_engine
        rls_engine #(
            .CELL_INDEX (c)
        ) u_engine (
            .clk             (clk),
            .rst_n           (rst_n),
            .clock_gate_test (clock_gate_test),
            .cell_enable     (cell_enable[c]),
            .forget_exp      (forget_exp),
            .eng_field_start (eng_field_start),
            .eng_preload     (eng_preload),
            .eng_update      (eng_update),
            .eng_y           (eng_y),
            .eng_dir         (eng_dir),
            .eng_copy        (eng_copy),
            .eng_stream      (eng_stream),
            .eng_stream_cell (eng_stream_cell),
            .eng_stream_seed (eng_stream_seed),
            .eng_busy        (eng_busy[c]),
            .seed_we         (seed_we),
            .seed_cell       (seed_cell),
            .seed_index      (seed_index),
            .seed_data       (seed_data),
            .rm_valid        (rm_valid),
            .rm_x0           (rm_x0[c]),
            .rm_x1           (rm_x1[c]),
            .tap_valid       (tap_valid[c]),
            .tap_index       (tap_index[c]),
            .tap_data        (tap_data[c]),
            .pr_valid        (pr_valid[c]),
            .pr              (pr[c*72 +: 72]),
            .gp_valid        (gp_valid[c]),
            .gp              (gp[c*48 +: 48]),
            .e_valid         (e_valid),
            .e               (e),
            .gj_valid        (gj_valid),
            .gj              (gj)
        );

        // Memory view for the scoreboard
        logic [31:0] memory [256];

        for (genvar w = 0; w < 256; w++) begin : g_word
            assign memory[w] = u_engine.u_sram.u_macro.memory[w];
        end

        // Load a start state of P and eP straight into the memory
        always @(load_event) begin
            if (load_mask[c]) begin
                for (int w = 0; w <= 136; w++) begin
                    u_engine.u_sram.u_macro.memory[w] = load_image[c][w];
                end
            end
        end
    end

    error_combiner #(
        .CELLS (CELLS)
    ) u_error_combiner (
        .clk         (clk),
        .rst_n       (rst_n),
        .cell_enable (cell_enable),
        .forget_exp  (forget_exp),
        .eng_y       (eng_y),
        .pr_valid    (pr_valid),
        .pr          (pr),
        .gp_valid    (gp_valid),
        .gp          (gp),
        .e_valid     (e_valid),
        .e           (e),
        .gj_valid    (gj_valid),
        .gj          (gj)
    );

    // A second combiner, driven straight from the bench
    logic [CELLS-1:0]    alone_enable = '0;
    logic [23:0]         alone_y = '0;
    logic [CELLS-1:0]    alone_pr_valid = '0;
    logic [CELLS*72-1:0] alone_pr = '0;
    logic [CELLS-1:0]    alone_gp_valid = '0;
    logic [CELLS*48-1:0] alone_gp = '0;
    logic                alone_e_valid;
    logic [31:0]         alone_e;
    logic                alone_gj_valid;
    logic [47:0]         alone_gj;

    error_combiner #(
        .CELLS (CELLS)
    ) u_combiner_alone (
        .clk         (clk),
        .rst_n       (rst_n),
        .cell_enable (alone_enable),
        .forget_exp  (forget_exp),
        .eng_y       (alone_y),
        .pr_valid    (alone_pr_valid),
        .pr          (alone_pr),
        .gp_valid    (alone_gp_valid),
        .gp          (alone_gp),
        .e_valid     (alone_e_valid),
        .e           (alone_e),
        .gj_valid    (alone_gj_valid),
        .gj          (alone_gj)
    );

    logic [31:0] memory_view [CELLS][256];

    for (genvar c = 0; c < CELLS; c++) begin : g_view
        for (genvar w = 0; w < 256; w++) begin : g_word
            assign memory_view[c][w] = g_engine[c].memory[w];
        end
    end

    // Scoreboard state
    engine_t engine [4];
    cplx_t   seed [4][16];
    bit      enabled [4];
    int      forget_n;
    bit      forward;
    int      style;
    cplx_t   channel [4][16];
    longint  amplitude [4];

    int  errors = 0;
    int  compares = 0;
    int  updates = 0;
    int  streams = 0;
    int  longest_update = 0;
    int  field_longest = 0;
    bit  flip_expected = 1'b0;
    bit  flipped = 1'b0;

    int  step_up = 0;
    int  step_down = 0;
    int  hold_count = 0;
    int  exponent_low = 0;
    int  exponent_high = 0;
    int  saturated_words = 0;
    int  saturated_taps = 0;
    int  shift_largest = 0;
    int  exponent_edge = 0;
    int  share_zero = 0;
    int  joint_full = 0;
    int  error_saturated = 0;

    longint rng = 64'h2545_f491_4f6c_dd1d;

    function automatic longint next_random();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 7);
        rng = rng ^ (rng << 17);
        return rng;
    endfunction

    function automatic int random_range(int low, int high);
        longint span;
        longint draw;
        span = longint'(high) - longint'(low) + 1;
        draw = next_random() & 64'h7fff_ffff_ffff_ffff;
        return int'(longint'(low) + draw % span);
    endfunction

    // Packing
    function automatic logic [23:0] pack_chip(cplx_t x);
        logic [11:0] part_i;
        logic [11:0] part_q;
        part_i = 12'(x.i);
        part_q = 12'(x.q);
        return {part_q, part_i};
    endfunction

    function automatic logic [31:0] pack_tap(cplx_t h);
        logic [15:0] part_i;
        logic [15:0] part_q;
        part_i = 16'(h.i);
        part_q = 16'(h.q);
        return {part_q, part_i};
    endfunction

    function automatic cplx_t unpack_tap(logic [31:0] word);
        return cplx(longint'(signed'(word[15:0])), longint'(signed'(word[31:16])));
    endfunction

    function automatic logic [31:0] pack_exponent(int ep);
        logic [7:0] low;
        low = 8'(ep);
        return {24'd0, low};
    endfunction

    function automatic void check_word(string what, int target, int index, logic [63:0] got, logic [63:0] expected);
        logic [63:0] wanted;
        wanted = expected;
        if (flip_expected && !flipped && what == "tap" && updates > 0) begin
            wanted = wanted ^ 64'd1;
            flipped = 1'b1;
        end
        compares++;
        if (got !== wanted) begin
            errors++;
            if (errors <= 20) begin
                $display("  mismatch: update %0d, engine %0d, %s %0d: got %0h, expected %0h", updates, target, what, index, got, wanted);
            end
        end
    endfunction

    // Stimulus styles: 0 uniform, 1 a channel with small noise, 2 full scale, 3 a random start state of P
    function automatic cplx_t random_chip(int target);
        cplx_t x;
        case (style)
            0: begin
                x = cplx(random_range(-2048, 2047), random_range(-2048, 2047));
            end
            1: begin
                x = cplx(random_range(0, 1) ? amplitude[target] : -amplitude[target],
                         random_range(0, 1) ? amplitude[target] : -amplitude[target]);
                if (random_range(0, 3) == 0) begin
                    x.i = x.i * 3 / 2;
                end
            end
            2: begin
                x = cplx(random_range(0, 1) ? 2047 : -2048, random_range(0, 1) ? 2047 : -2048);
                if (random_range(0, 7) == 0) begin
                    x.q = random_range(-4, 4);
                end
            end
            default: begin
                if (random_range(0, 1) == 0) begin
                    x = cplx(random_range(0, 1) ? 2047 : -2048, random_range(0, 1) ? 2047 : -2048);
                end else begin
                    x = cplx(random_range(-2048, 2047) >>> random_range(0, 11), random_range(-2048, 2047) >>> random_range(0, 11));
                end
            end
        endcase
        return x;
    endfunction

    function automatic cplx_t received_chip();
        cplx_t y;
        cplx_t sum;
        case (style)
            0: begin
                y = cplx(random_range(-2048, 2047), random_range(-2048, 2047));
            end
            1: begin
                sum = cplx(0, 0);
                for (int c = 0; c < 4; c++) begin
                    if (enabled[c]) begin
                        for (int m = 0; m < 16; m++) begin
                            sum = cadd(sum, cmul(engine[c].r[m], channel[c][m]));
                        end
                    end
                end
                sum = crne(sum, -12);
                sum = cadd(sum, cplx(random_range(-6, 6), random_range(-6, 6)));
                y = csat(sum, 12);
            end
            2: begin
                y = cplx(random_range(0, 1) ? 2047 : -2048, random_range(0, 1) ? 2047 : -2048);
            end
            default: begin
                y = cplx(random_range(-2048, 2047), random_range(-2048, 2047));
            end
        endcase
        return y;
    endfunction

    function automatic void draw_field();
        cplx_t tap;
        for (int c = 0; c < 4; c++) begin
            amplitude[c] = random_range(100, 1365);
            for (int m = 0; m < 16; m++) begin
                if (m < 4 || random_range(0, 3) == 0) begin
                    channel[c][m] = cplx(random_range(-6000, 6000), random_range(-6000, 6000));
                end else begin
                    channel[c][m] = cplx(random_range(-300, 300), random_range(-300, 300));
                end
                case (style)
                    0, 3: tap = cplx(random_range(-32768, 32767), random_range(-32768, 32767));
                    1: tap = csat(cadd(channel[c][m], cplx(random_range(-1500, 1500), random_range(-1500, 1500))), 16);
                    default: tap = cplx(random_range(0, 1) ? 32767 : -32768, random_range(0, 1) ? 32767 : -32768);
                endcase
                seed[c][m] = tap;
            end
        end
    endfunction

    // Drive helpers, all on the falling edge
    task automatic next_cycle();
        @(negedge clk);
    endtask

    task automatic wait_idle(int limit, output int cycles);
        cycles = 0;
        while ((eng_busy & cell_enable) != '0) begin
            next_cycle();
            cycles++;
            if (cycles > limit) begin
                $display("  timeout: engines still busy after %0d cycles", limit);
                errors++;
                return;
            end
        end
    endtask

    task automatic write_seeds();
        // Seeds for every cell, so a disabled engine must ignore its own
        for (int c = 0; c < CELLS; c++) begin
            for (int m = 0; m < 16; m++) begin
                seed_we    = 1'b1;
                seed_cell  = 2'(c);
                seed_index = 4'(m);
                seed_data  = pack_tap(seed[c][m]);
                next_cycle();
            end
        end
        seed_we = 1'b0;
        next_cycle();
    endtask

    task automatic stream_taps(int target, bit from_seed, cplx_t expected [16]);
        int seen;
        int waited;
        int cycles;
        eng_stream      = 1'b1;
        eng_stream_cell = 2'(target);
        eng_stream_seed = from_seed;
        next_cycle();
        eng_stream = 1'b0;
        seen = 0;
        waited = 0;
        while (seen < 16 && waited < STREAM_TIMEOUT) begin
            for (int c = 0; c < CELLS; c++) begin
                if (tap_valid[c]) begin
                    if (c != target) begin
                        errors++;
                        $display("  engine %0d streamed while engine %0d was addressed", c, target);
                    end else begin
                        check_word(from_seed ? "seed stream" : "copy stream", target, int'(tap_index[c]),
                                   {tap_data[c][31:0]}, pack_tap(expected[seen]));
                        if (int'(tap_index[c]) != seen) begin
                            errors++;
                            $display("  engine %0d streamed tap %0d in place %0d", c, tap_index[c], seen);
                        end
                        seen++;
                    end
                end
            end
            next_cycle();
            waited++;
        end
        if (seen != 16) begin
            errors++;
            $display("  engine %0d streamed %0d taps of 16", target, seen);
        end
        wait_idle(STREAM_TIMEOUT, cycles);
        streams++;
    endtask

    task automatic shift_pair(bit preload);
        cplx_t pair [4][2];
        for (int c = 0; c < CELLS; c++) begin
            pair[c][0] = random_chip(c);
            pair[c][1] = random_chip(c);
            rm_x0[c] = pack_chip(pair[c][0]);
            rm_x1[c] = pack_chip(pair[c][1]);
            if (enabled[c]) begin
                engine[c].pend0 = pair[c][0];
                engine[c].pend1 = pair[c][1];
            end
        end
        rm_valid = 1'b1;
        next_cycle();
        rm_valid = 1'b0;
        if (preload) begin
            next_cycle();
            eng_preload = 1'b1;
            next_cycle();
            eng_preload = 1'b0;
            for (int c = 0; c < 4; c++) begin
                if (enabled[c]) begin
                    engine_shift(engine[c], forward);
                end
            end
        end
    endtask

    // Outputs seen during one update
    logic [71:0] seen_pr [CELLS];
    logic [47:0] seen_gp [CELLS];
    int          pr_count [CELLS];
    int          gp_count [CELLS];
    logic [31:0] seen_e;
    logic [47:0] seen_gj;
    int          e_count;
    int          gj_count;

    task automatic clear_seen();
        for (int c = 0; c < CELLS; c++) begin
            pr_count[c] = 0;
            gp_count[c] = 0;
        end
        e_count = 0;
        gj_count = 0;
    endtask

    task automatic sample_outputs();
        for (int c = 0; c < CELLS; c++) begin
            if (pr_valid[c]) begin
                seen_pr[c] = pr[c*72 +: 72];
                pr_count[c]++;
            end
            if (gp_valid[c]) begin
                seen_gp[c] = gp[c*48 +: 48];
                gp_count[c]++;
            end
            if (!cell_enable[c] && (eng_busy[c] || tap_valid[c] || pr_valid[c] || gp_valid[c]
                                    || pr[c*72 +: 72] != '0 || gp[c*48 +: 48] != '0 || tap_data[c] != '0)) begin
                errors++;
                if (errors <= 20) begin
                    $display("  disabled engine %0d drives its outputs", c);
                end
            end
        end
        if (e_valid) begin
            seen_e = e;
            e_count++;
        end
        if (gj_valid) begin
            seen_gj = gj;
            gj_count++;
        end
    endtask

    // Check the engine memory against the model
    task automatic check_memory(bit with_copy);
        for (int c = 0; c < CELLS; c++) begin
            if (enabled[c]) begin
                for (int w = 0; w < 136; w++) begin
                    check_word("P word", c, w, memory_view[c][w], pack_tap(engine[c].pm[w]));
                end
                check_word("exponent", c, 136, memory_view[c][136], pack_exponent(engine[c].ep));
                for (int m = 0; m < 16; m++) begin
                    check_word("tap", c, m, memory_view[c][144 + m], pack_tap(engine[c].h[m]));
                    if (with_copy) begin
                        check_word("tap copy", c, m, memory_view[c][160 + m], pack_tap(engine[c].h[m]));
                    end
                end
            end
        end
    endtask

    // Combiner alone: a new set of inputs every cycle, answers two cycles later
    task automatic run_combiner(int count);
        longint gp_model [4];
        cplx_t  pr_model [4];
        bit     en_model [4];
        cplx_t  y;
        longint gj_expected [$];
        cplx_t  e_expected [$];
        bit     valid_expected [$];
        longint gj_model;
        cplx_t  e_model;
        int     clamped;
        int     saturated;
        int     range_class;
        bit     any;
        clamped = 0;
        saturated = 0;
        for (int k = 0; k < count + 1; k++) begin
            if (k < count) begin
                forget_n = random_range(4, 10);
                forget_exp = 4'(forget_n);
                any = 1'b0;
                range_class = random_range(0, 2);
                for (int c = 0; c < 4; c++) begin
                    en_model[c] = (c < CELLS) && random_range(0, 3) != 0;
                    if (range_class == 0) begin
                        pr_model[c] = cplx(random_range(-2147483647, 2147483647), random_range(-2147483647, 2147483647));
                    end else if (range_class == 1) begin
                        pr_model[c] = cplx(random_range(-2097152, 2097151), random_range(-2097152, 2097151));
                    end else begin
                        pr_model[c] = cplx(longint'(random_range(-2147483647, 2147483647)) * 16 + random_range(0, 15),
                                           longint'(random_range(-2147483647, 2147483647)) * 16 + random_range(0, 15));
                    end
                    gp_model[c] = (random_range(0, 1) == 0) ? longint'(random_range(0, 2147483647))
                                                            : (next_random() & 64'h0000_ffff_ffff_ffff);
                    if (c < CELLS) begin
                        alone_pr[c*72 +: 36]      = 36'(pr_model[c].i);
                        alone_pr[c*72 + 36 +: 36] = 36'(pr_model[c].q);
                        alone_gp[c*48 +: 48]      = 48'(gp_model[c]);
                        alone_enable[c]           = en_model[c];
                        any = any || en_model[c];
                    end
                end
                y = cplx(random_range(-2048, 2047), random_range(-2048, 2047));
                alone_y = pack_chip(y);
                alone_pr_valid = (random_range(0, 7) == 0) ? '0 : '1;
                alone_gp_valid = (random_range(0, 7) == 0) ? '0 : '1;
                combine(gp_model, pr_model, en_model, y, forget_n, gj_model, e_model);
                gj_expected.push_back(gj_model);
                e_expected.push_back(e_model);
                valid_expected.push_back(any && alone_pr_valid != '0);
                valid_expected.push_back(any && alone_gp_valid != '0);
                clamped += (gj_model == 64'h0000_ffff_ffff_ffff) ? 1 : 0;
                saturated += (e_model.i == 32767 || e_model.i == -32768 || e_model.q == 32767 || e_model.q == -32768) ? 1 : 0;
            end else begin
                alone_pr_valid = '0;
                alone_gp_valid = '0;
            end
            next_cycle();
            // Vector k - 1 entered two edges ago
            if (k >= 1) begin
                if (alone_e_valid !== valid_expected.pop_front() || alone_gj_valid !== valid_expected.pop_front()) begin
                    errors++;
                    $display("  combiner: valids out of step at vector %0d", k - 1);
                end
                check_word("combiner error", 0, k - 1, 64'(alone_e), 64'(pack_tap(e_expected.pop_front())));
                check_word("combiner joint denominator", 0, k - 1, 64'(alone_gj), 64'(gj_expected.pop_front()));
            end
        end
        $display("combiner: %0d vectors, Gj clamped in %0d, e saturated in %0d, %0d errors so far", count, clamped, saturated, errors);
    endtask

    // One update of every enabled engine, with the next pair latched while it runs
    task automatic run_update(bit copy, bit next_pair);
        cplx_t  y;
        longint gp_model [4];
        cplx_t  pr_model [4];
        longint gj_model;
        cplx_t  e_model;
        int     pair_cycle;
        int     busy_cycles;
        cplx_t  pair [4][2];
        logic [35:0] part_i;
        logic [35:0] part_q;
        cplx_t  p [16];

        // Model
        for (int c = 0; c < 4; c++) begin
            gp_model[c] = 0;
            pr_model[c] = cplx(0, 0);
            if (enabled[c]) begin
                engine_shift(engine[c], forward);
            end
        end
        y = received_chip();
        for (int c = 0; c < 4; c++) begin
            if (enabled[c]) begin
                step_up       += (engine[c].ns == 1) ? 1 : 0;
                step_down     += (engine[c].ns == -1) ? 1 : 0;
                hold_count    += engine[c].hold ? 1 : 0;
                engine_first_half(engine[c], forget_n, gp_model[c], pr_model[c]);
                engine_product(engine[c], p);
                if (normalize_shift(p) > shift_largest) begin
                    shift_largest = normalize_shift(p);
                end
                if (engine[c].ep <= -120) begin
                    exponent_low++;
                end
                if (engine[c].ep >= 100) begin
                    exponent_high++;
                end
                if (engine[c].ep == -128 || engine[c].ep == 127) begin
                    exponent_edge++;
                end
                if (gp_model[c] == 0) begin
                    share_zero++;
                end
                for (int w = 0; w < 136; w++) begin
                    if (engine[c].pm[w].i == 32767 || engine[c].pm[w].i == -32768) begin
                        saturated_words++;
                    end
                end
            end
        end
        combine(gp_model, pr_model, enabled, y, forget_n, gj_model, e_model);
        if (gj_model == 64'h0000_ffff_ffff_ffff) begin
            joint_full++;
        end
        if (e_model.i == 32767 || e_model.i == -32768 || e_model.q == 32767 || e_model.q == -32768) begin
            error_saturated++;
        end
        for (int c = 0; c < 4; c++) begin
            if (enabled[c]) begin
                engine_second_half(engine[c], forget_n, gp_model[c], gj_model, e_model);
                for (int m = 0; m < 16; m++) begin
                    if (engine[c].h[m].i == 32767 || engine[c].h[m].i == -32768) begin
                        saturated_taps++;
                    end
                end
            end
        end

        // Command
        clear_seen();
        eng_update = 1'b1;
        eng_y      = pack_chip(y);
        eng_copy   = copy;
        next_cycle();
        eng_update = 1'b0;
        eng_copy   = 1'b0;

        // Wait out the update period
        pair_cycle = random_range(2, PERIOD_CYCLES - 8);
        busy_cycles = 0;
        for (int t = 1; t < PERIOD_CYCLES; t++) begin
            sample_outputs();
            if ((eng_busy & cell_enable) != '0) begin
                busy_cycles = t;
            end
            if (next_pair && t == pair_cycle) begin
                for (int c = 0; c < CELLS; c++) begin
                    pair[c][0] = random_chip(c);
                    pair[c][1] = random_chip(c);
                    rm_x0[c] = pack_chip(pair[c][0]);
                    rm_x1[c] = pack_chip(pair[c][1]);
                end
                rm_valid = 1'b1;
            end else begin
                rm_valid = 1'b0;
            end
            next_cycle();
        end
        rm_valid = 1'b0;
        if ((eng_busy & cell_enable) != '0) begin
            errors++;
            $display("  update %0d: engines still busy at the next update slot", updates);
        end
        if (busy_cycles + 1 > field_longest) begin
            field_longest = busy_cycles + 1;
        end

        // Pending pair for the next update
        if (next_pair) begin
            for (int c = 0; c < 4; c++) begin
                if (enabled[c]) begin
                    engine[c].pend0 = pair[c][0];
                    engine[c].pend1 = pair[c][1];
                end
            end
        end

        // Outputs against the model
        for (int c = 0; c < CELLS; c++) begin
            if (enabled[c]) begin
                if (pr_count[c] != 1 || gp_count[c] != 1) begin
                    errors++;
                    $display("  update %0d: engine %0d gave %0d predictions and %0d shares", updates, c, pr_count[c], gp_count[c]);
                end
                part_i = 36'(pr_model[c].i);
                part_q = 36'(pr_model[c].q);
                check_word("prediction I", c, 0, 64'(seen_pr[c][35:0]), 64'(part_i));
                check_word("prediction Q", c, 0, 64'(seen_pr[c][71:36]), 64'(part_q));
                check_word("share", c, 0, 64'(seen_gp[c]), 64'(gp_model[c]));
            end
        end
        if (e_count != 1 || gj_count != 1) begin
            errors++;
            $display("  update %0d: the combiner gave %0d errors and %0d denominators", updates, e_count, gj_count);
        end
        check_word("error", 0, 0, seen_e, pack_tap(e_model));
        check_word("joint denominator", 0, 0, 64'(seen_gj), 64'(gj_model));

        check_memory(copy);
        updates++;
    endtask

    // Random P words and exponent near either end, in both the memory and the model
    task automatic load_wild_state();
        int exponent;
        int width;
        for (int c = 0; c < 4; c++) begin
            if (enabled[c]) begin
                exponent = random_range(0, 1) ? random_range(-128, -100) : random_range(-40, 127);
                engine[c].ep = exponent;
                load_image[c][136] = pack_exponent(exponent);
                for (int a = 0; a < 16; a++) begin
                    for (int b = a; b < 16; b++) begin
                        width = random_range(2, 16);
                        engine[c].pm[word_index(a, b)] = cplx(random_range(-32768, 32767) >>> (16 - width),
                                                              (a == b) ? 0 : random_range(-32768, 32767) >>> (16 - width));
                        load_image[c][word_index(a, b)] = pack_tap(engine[c].pm[word_index(a, b)]);
                    end
                end
            end
        end
        load_mask = 4'(cell_enable);
        -> load_event;
        next_cycle();
    endtask

    // One field: seeds, field start, preload and the updates in periods of eight
    task automatic run_field(int field, int count);
        int  cycles;
        logic [31:0] old_seed [CELLS][16];

        draw_field();
        for (int c = 0; c < CELLS; c++) begin
            for (int m = 0; m < 16; m++) begin
                old_seed[c][m] = memory_view[c][176 + m];
            end
        end
        write_seeds();
        for (int c = 0; c < CELLS; c++) begin
            for (int m = 0; m < 16; m++) begin
                check_word("seed word", c, m, memory_view[c][176 + m], enabled[c] ? pack_tap(seed[c][m]) : old_seed[c][m]);
            end
        end

        eng_dir = forward;
        eng_field_start = 1'b1;
        next_cycle();
        eng_field_start = 1'b0;
        next_cycle();
        wait_idle(PERIOD_CYCLES, cycles);
        for (int c = 0; c < 4; c++) begin
            if (enabled[c]) begin
                engine_field_start(engine[c], seed[c]);
            end
        end
        check_memory(1'b0);
        if (style == 3) begin
            load_wild_state();
            check_memory(1'b0);
        end

        for (int c = 0; c < CELLS; c++) begin
            if (enabled[c]) begin
                stream_taps(c, 1'b1, seed[c]);
            end
        end

        for (int pair = 0; pair < 7; pair++) begin
            shift_pair(1'b1);
        end
        shift_pair(1'b0);
        next_cycle();

        field_longest = 0;
        for (int u = 0; u < count; u++) begin
            run_update(u % 8 == 7, u % 8 != 7 && u != count - 1);
            if (u % 8 == 7) begin
                for (int c = 0; c < CELLS; c++) begin
                    if (enabled[c]) begin
                        stream_taps(c, 1'b0, engine[c].h);
                    end
                end
                if (u != count - 1) begin
                    shift_pair(1'b0);
                    next_cycle();
                end
            end
        end
        $display("field %0d: n %0d, %s, engines %b, style %0d: %0d updates, longest %0d cycles, %0d errors so far",
                 field, forget_n, forward ? "forward" : "backward", cell_enable, style, count, field_longest, errors);
        if (field_longest > longest_update) begin
            longest_update = field_longest;
        end
    endtask

    initial begin
        int exponents [8];
        int mask;
        exponents = '{4, 7, 10, 4, 10, 7, 5, 9};
        if ($test$plusargs("flip_expected")) begin
            flip_expected = 1'b1;
        end
        for (int c = 0; c < CELLS; c++) begin
            rm_x0[c] = '0;
            rm_x1[c] = '0;
        end
        for (int c = 0; c < 4; c++) begin
            enabled[c] = 1'b0;
        end

        $display("engine_tb: %0d engines, %0d fields of up to %0d updates", CELLS, FIELDS, UPDATES);
        repeat (4) next_cycle();
        rst_n = 1'b1;
        repeat (2) next_cycle();

        run_combiner(4000);

        for (int field = 0; field < FIELDS; field++) begin
            forget_n = exponents[(field / 2) % 8];
            forget_exp = 4'(forget_n);
            forward = field % 2 == 1;
            style = (field / 2) % 4;
            mask = (field < 2) ? (1 << CELLS) - 1 : random_range(1, (1 << CELLS) - 1);
            cell_enable = CELLS'(mask);
            for (int c = 0; c < 4; c++) begin
                enabled[c] = (c < CELLS) && mask[c];
            end
            run_field(field, (field < 6) ? UPDATES : UPDATES / 2);
        end

        $display("engine_tb: %0d updates, %0d streams, %0d words compared", updates, streams, compares);
        $display("engine_tb: ns +1 in %0d and -1 in %0d updates, hold in %0d, eP <= -120 in %0d, >= 100 in %0d, at -128 or 127 in %0d",
                 step_up, step_down, hold_count, exponent_low, exponent_high, exponent_edge);
        $display("engine_tb: gp 0 in %0d updates, Gj clamped in %0d, e saturated in %0d",
                 share_zero, joint_full, error_saturated);
        $display("engine_tb: %0d saturated P parts, %0d saturated tap parts, largest sp %0d",
                 saturated_words, saturated_taps, shift_largest);
        $display("engine_tb: longest update %0d cycles of %0d", longest_update, PERIOD_CYCLES);
        if (errors == 0) begin
            $display("PASS: %0d updates of %0d engines", updates, CELLS);
        end else begin
            $display("FAIL: %0d errors in %0d compares", errors, compares);
            $fatal(1, "engine_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
