// Detector testbench

module detector_tb;
    import dowitcher_model_pkg::*;

    parameter int CELLS = 4;
    parameter int RANDOM_CASES = 300;

    localparam int HALF = 3052;
    localparam int LIMIT = 2048;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 clock_gate_test = 1'b0;
    logic [CELLS-1:0]     cell_enable = '0;
    logic [CELLS*16-1:0]  scrambling_code = '0;
    logic [CELLS*16-1:0]  code_mask = '0;
    logic [CELLS*16-1:0]  modulation = '0;
    logic [CELLS*128-1:0] gain = '0;
    logic                 bus_valid = 1'b0;
    logic [1:0]           bus_cell = '0;
    logic [3:0]           bus_index = '0;
    logic [31:0]          bus_data = '0;
    logic                 win_valid = 1'b0;
    logic [4:0]           win_index = '0;
    logic [23:0]          win_chip = '0;
    logic                 det_start = 1'b0;
    logic [1:0]           det_slot = '0;
    logic                 dec_we;
    logic [1:0]           dec_cell;
    logic [1:0]           dec_slot;
    logic [95:0]          dec_data;
    logic                 det_done;

    int errors = 0;
    int cases = 0;
    int detections = 0;
    int longest = 0;
    int outer_decisions = 0;
    int inner_decisions = 0;
    bit bad_input = 1'b0;

    always #HALF clk = !clk;

    detector #(
        .CELLS (CELLS)
    ) u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (clock_gate_test),
        .cell_enable     (cell_enable),
        .scrambling_code (scrambling_code),
        .code_mask       (code_mask),
        .modulation      (modulation),
        .gain            (gain),
        .bus_valid       (bus_valid),
        .bus_cell        (bus_cell),
        .bus_index       (bus_index),
        .bus_data        (bus_data),
        .win_valid       (win_valid),
        .win_index       (win_index),
        .win_chip        (win_chip),
        .det_start       (det_start),
        .det_slot        (det_slot),
        .dec_we          (dec_we),
        .dec_cell        (dec_cell),
        .dec_slot        (dec_slot),
        .dec_data        (dec_data),
        .det_done        (det_done)
    );

    // Decision writes seen at the outputs
    logic [1:0]  write_cell [$];
    logic [1:0]  write_slot [$];
    logic [95:0] write_data [$];
    int          done_count = 0;

    always @(negedge clk) begin
        if (dec_we) begin
            write_cell.push_back(dec_cell);
            write_slot.push_back(dec_slot);
            write_data.push_back(dec_data);
        end
        if (det_done) begin
            done_count++;
        end
    end

    // Taps that the detector should hold, as streamed
    cplx_t     stored [CELLS][16];
    cell_cfg_t cells [CELLS];

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endfunction

    function automatic logic [23:0] pack_chip(cplx_t value);
        return {12'(value.q), 12'(value.i)};
    endfunction

    function automatic logic [31:0] pack_tap(cplx_t value);
        return {16'(value.q), 16'(value.i)};
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'($urandom_range(32'(high - low)));
    endfunction

    function automatic cplx_t random_value(int bits);
        int limit;
        limit = 1 << (bits - 1);
        return cplx(longint'(random_range(-limit, limit - 1)), longint'(random_range(-limit, limit - 1)));
    endfunction

    function automatic logic [5:0] pack_decision(int dec_i, int dec_q);
        return {3'(dec_q), 3'(dec_i)};
    endfunction

    // Configuration inputs from the cell settings
    function automatic void apply_config();
        for (int c = 0; c < CELLS; c++) begin
            cell_enable[c] = cells[c].enable;
            scrambling_code[c*16 +: 16] = cells[c].scrambling;
            code_mask[c*16 +: 16] = cells[c].code_mask;
            modulation[c*16 +: 16] = cells[c].modulation;
            for (int k = 0; k < 16; k++) begin
                gain[c*128 + 8*k +: 8] = cells[c].gain[k];
            end
        end
    endfunction

    // One stream of 16 taps on the bus, with idle cycles between beats
    task automatic stream_taps(input int cell_index, input cplx_t taps [16], input int max_gap);
        for (int k = 0; k < 16; k++) begin
            int gap;
            gap = (max_gap > 0) ? random_range(0, max_gap) : 0;
            for (int g = 0; g < gap; g++) begin
                bus_valid = 1'b0;
                bus_cell = 2'($urandom);
                bus_index = 4'($urandom);
                bus_data = $urandom;
                @(negedge clk);
            end
            bus_valid = 1'b1;
            bus_cell = 2'(cell_index);
            bus_index = 4'(k);
            bus_data = pack_tap(taps[k]);
            stored[cell_index][k] = taps[k];
            @(negedge clk);
        end
        bus_valid = 1'b0;
        bus_data = '0;
    endtask

    // Window y(c0) to y(c0 + 31), zero from chip 864 on, in the given order
    task automatic load_window(input cplx_t y [864], input int c0, input bit shuffled);
        int order [32];
        for (int t = 0; t < 32; t++) begin
            order[t] = t;
        end
        if (shuffled) begin
            order.shuffle();
        end
        for (int n = 0; n < 32; n++) begin
            int t;
            t = order[n];
            win_valid = 1'b1;
            win_index = 5'(t);
            win_chip = (c0 + t < 864) ? pack_chip(y[c0 + t]) : 24'd0;
            @(negedge clk);
        end
        win_valid = 1'b0;
        win_chip = 24'($urandom);
    endtask

    // Detect one symbol with the stored taps and compare every enabled cell with the model
    task automatic detect_case(input string name, input cplx_t y [864], input int c0);
        int dec_i [16];
        int dec_q [16];
        int cycles;
        int expected_writes;
        int slot;
        int write;

        write_cell.delete();
        write_slot.delete();
        write_data.delete();
        done_count = 0;
        slot = random_range(0, 3);

        apply_config();
        @(negedge clk);
        det_start = 1'b1;
        det_slot = 2'(slot);
        @(negedge clk);
        det_start = 1'b0;
        det_slot = 2'($urandom);
        cycles = 1;
        while (done_count == 0 && cycles < 3 * LIMIT) begin
            @(negedge clk);
            cycles++;
        end
        repeat (4) @(negedge clk);

        if (done_count != 1) begin
            fail($sformatf("%s: det_done seen %0d times", name, done_count));
        end
        if (cycles > LIMIT) begin
            fail($sformatf("%s: detection took %0d cycles", name, cycles));
        end
        if (cycles > longest) begin
            longest = cycles;
        end

        expected_writes = 0;
        write = 0;
        for (int c = 0; c < CELLS; c++) begin
            if (cells[c].enable) begin
                logic [95:0] expected;
                cplx_t       taps [16];
                expected_writes++;
                taps = stored[c];
                detect_symbol(cells[c], y, c0, taps, dec_i, dec_q);
                for (int k = 0; k < 16; k++) begin
                    expected[6*k +: 6] = pack_decision(dec_i[k], dec_q[k]);
                    if (dec_i[k] == 3 || dec_i[k] == -3) begin
                        outer_decisions++;
                    end else if (dec_i[k] != 0) begin
                        inner_decisions++;
                    end
                end
                if (write < write_data.size()) begin
                    if (write_cell[write] != 2'(c) || write_slot[write] != 2'(slot)) begin
                        fail($sformatf("%s: write %0d went to cell %0d slot %0d, expected cell %0d slot %0d", name,
                                       write, write_cell[write], write_slot[write], c, slot));
                    end
                    if (write_data[write] != expected) begin
                        fail($sformatf("%s: cell %0d decisions %h, expected %h", name, c, write_data[write], expected));
                    end
                end
                write++;
            end
        end
        if (write_data.size() != expected_writes) begin
            fail($sformatf("%s: %0d decision writes, expected %0d", name, write_data.size(), expected_writes));
        end
        cases++;
        detections += expected_writes;
    endtask

    function automatic void random_cells(input int modulation_kind, input int mask_kind, input int enable_kind);
        for (int c = 0; c < CELLS; c++) begin
            cells[c].scrambling = 16'($urandom);
            for (int i = 0; i < 128; i++) begin
                cells[c].midamble[i] = 1'($urandom_range(1));
            end
            case (modulation_kind)
                0: cells[c].modulation = '0;
                1: cells[c].modulation = '1;
                default: cells[c].modulation = 16'($urandom);
            endcase
            case (mask_kind)
                0: cells[c].code_mask = '1;
                1: cells[c].code_mask = 16'($urandom);
                2: cells[c].code_mask = 16'(1) << $urandom_range(15);
                default: cells[c].code_mask = '0;
            endcase
            case (enable_kind)
                0: cells[c].enable = 1'b1;
                1: cells[c].enable = 1'($urandom_range(1));
                2: cells[c].enable = 1'b0;
                default: cells[c].enable = (c == CELLS - 1);
            endcase
            for (int k = 0; k < 16; k++) begin
                cells[c].gain[k] = 8'($urandom);
            end
        end
    endfunction

    // Taps of a given size, with the same bound on I and Q
    function automatic void random_taps(input int bits, output cplx_t taps [16]);
        for (int k = 0; k < 16; k++) begin
            taps[k] = random_value(bits);
        end
    endfunction

    initial begin
        cplx_t y [864];
        cplx_t taps [16];
        int    c0;

        if ($test$plusargs("bad_input")) begin
            bad_input = 1'b1;
            $display("bad input: the unit tap of cell 0 goes out negated, so this run must fail");
        end

        for (int c = 0; c < CELLS; c++) begin
            for (int k = 0; k < 16; k++) begin
                stored[c][k] = cplx(0, 0);
            end
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Unit tap h(0) = 2^12, scrambling zero, and w(i) = (100 - 100j) j^i ovsf(5, i):
        // z(5) = 1600 - 1600j and z(k) = 0 elsewhere. A = 512 and G = 25 give T = 100.
        $display("directed: unit tap, one code sent, worked by hand");
        random_cells(0, 0, 0);
        for (int c = 0; c < CELLS; c++) begin
            cplx_t unit [16];
            cells[c].scrambling = '0;
            cells[c].modulation = (c % 2 == 0) ? 16'h0000 : 16'hffff;
            for (int k = 0; k < 16; k++) begin
                cells[c].gain[k] = 8'd25;
                unit[k] = cplx(0, 0);
            end
            unit[0] = (bad_input && c == 0) ? cplx(-4096, 0) : cplx(4096, 0);
            stream_taps(c, unit, 0);
            stored[c][0] = cplx(4096, 0);
        end
        for (int c = 0; c < 864; c++) begin
            y[c] = cplx(0, 0);
        end
        c0 = 496 + 16 * 3;
        for (int i = 0; i < 16; i++) begin
            y[c0 + i] = rotate_j(cplx(100 * ovsf(5, i), -100 * ovsf(5, i)), i);
        end
        load_window(y, c0, 1'b0);
        begin
            logic [95:0] qpsk;
            logic [95:0] qam;
            for (int k = 0; k < 16; k++) begin
                qpsk[6*k +: 6] = pack_decision(1, 1);
                qam[6*k +: 6] = pack_decision(1, 1);
            end
            qpsk[30 +: 6] = pack_decision(1, -1);
            qam[30 +: 6] = pack_decision(3, -3);
            write_cell.delete();
            write_data.delete();
            done_count = 0;
            apply_config();
            @(negedge clk);
            det_start = 1'b1;
            @(negedge clk);
            det_start = 1'b0;
            while (done_count == 0) begin
                @(negedge clk);
            end
            for (int c = 0; c < CELLS; c++) begin
                if (c >= write_data.size()) begin
                    fail($sformatf("unit tap: no decisions for cell %0d", c));
                end else if (write_data[c] != ((c % 2 == 0) ? qpsk : qam)) begin
                    fail($sformatf("unit tap: cell %0d decisions %h, expected %h", c, write_data[c],
                                   (c % 2 == 0) ? qpsk : qam));
                end
            end
            cases++;
        end
        detect_case("unit tap against the model", y, c0);

        // Taps and window at full negative scale, where mfn(i) clamps at 2^19 - 1
        $display("directed: full scale taps and window");
        random_cells(2, 0, 0);
        for (int k = 0; k < 16; k++) begin
            taps[k] = cplx(-32768, -32768);
        end
        for (int c = 0; c < CELLS; c++) begin
            stream_taps(c, taps, 0);
        end
        for (int c = 0; c < 864; c++) begin
            y[c] = cplx(-2048, -2048);
        end
        load_window(y, 200, 1'b0);
        detect_case("full scale", y, 200);
        for (int c = 0; c < 864; c++) begin
            y[c] = (c % 2 == 0) ? cplx(2047, -2048) : cplx(-2048, 2047);
        end
        load_window(y, 201, 1'b0);
        detect_case("full scale alternating", y, 201);

        // Random cases
        $display("random: %0d cases", RANDOM_CASES);
        for (int n = 0; n < RANDOM_CASES; n++) begin
            int    modulation_kind;
            int    mask_kind;
            int    enable_kind;
            int    chip_bits;
            int    tap_bits;
            string name;

            modulation_kind = n % 3;
            mask_kind = (n / 3) % 4;
            enable_kind = (n % 7 == 6) ? random_range(1, 3) : ((n % 5 == 4) ? 1 : 0);
            random_cells(modulation_kind, mask_kind, enable_kind);

            // Stream every cell, or only some, so older taps stay in use
            for (int c = 0; c < CELLS; c++) begin
                if (n < 4 || $urandom_range(3) != 0) begin
                    tap_bits = (n % 11 == 0) ? 16 : random_range(6, 16);
                    random_taps(tap_bits, taps);
                    stream_taps(c, taps, (n % 2) * 2);
                end
            end

            // Chips, and a window that often passes chip 863
            chip_bits = (n % 9 == 0) ? 12 : random_range(4, 12);
            for (int c = 0; c < 864; c++) begin
                y[c] = random_value(chip_bits);
            end
            case (n % 4)
                0: c0 = 16 * random_range(0, 21);
                1: c0 = 496 + 16 * random_range(0, 21);
                2: c0 = random_range(834, 863);
                default: c0 = random_range(0, 863);
            endcase
            load_window(y, c0, n % 2 == 1);
            name = $sformatf("random %0d (modulation %0d, mask %0d, enable %0d, c0 %0d)", n, modulation_kind, mask_kind,
                             enable_kind, c0);
            detect_case(name, y, c0);
            if ((n + 1) % 50 == 0) begin
                $display("  %0d cases, %0d errors", n + 1, errors);
            end
        end

        // With the test enable high every gate is open: each tap register turns by one tap a cycle and every
        // window chip takes win_chip. The window is loaded again before the first check, so that the tap order
        // shows, and is left constant for the second.
        $display("directed: clock gate test enable opens every gate");
        random_cells(2, 1, 0);
        for (int c = 0; c < CELLS; c++) begin
            random_taps(14, taps);
            stream_taps(c, taps, 0);
        end
        for (int turn = 0; turn < 2; turn++) begin
            int turns;
            turns = (turn == 0) ? 5 : 1;
            win_valid = 1'b0;
            win_chip = pack_chip(cplx(-700, 1234));
            bus_valid = 1'b0;
            @(negedge clk);
            clock_gate_test = 1'b1;
            repeat (turns) @(negedge clk);
            clock_gate_test = 1'b0;
            for (int c = 0; c < CELLS; c++) begin
                for (int k = 0; k < 16; k++) begin
                    taps[k] = stored[c][(k + turns) % 16];
                end
                stored[c] = taps;
            end
            for (int c = 0; c < 864; c++) begin
                y[c] = (turn == 0) ? random_value(12) : cplx(-700, 1234);
            end
            if (turn == 0) begin
                load_window(y, 100, 1'b1);
            end
            detect_case($sformatf("test enable %0d", turn), y, 100);
        end

        // Ties of the three roundings, with taps of 2^11 so that mf(i) = w(i + k) / 2 in units of 2^12,
        // 16QAM and G = 1 so that T = 1 and every z of 0 or +-1 shows
        $display("directed: rounding ties of mfn, A and T");
        random_cells(1, 0, 0);
        for (int c = 0; c < CELLS; c++) begin
            cplx_t half_taps [16];
            for (int k = 0; k < 16; k++) begin
                half_taps[k] = cplx(0, 0);
                cells[c].gain[k] = 8'd1;
            end
            half_taps[c] = (c % 2 == 0) ? cplx(2048, 0) : cplx(0, -2048);
            stream_taps(c, half_taps, 0);
        end
        for (int c = 0; c < 864; c++) begin
            y[c] = cplx(0, 0);
        end
        for (int t = 0; t < 31; t++) begin
            y[300 + t] = cplx(2 * random_range(-2, 1) + 1, 2 * random_range(-2, 1) + 1);
        end
        load_window(y, 300, 1'b0);
        for (int n = 0; n < 8; n++) begin
            for (int c = 0; c < CELLS; c++) begin
                cells[c].modulation = '1;
                cells[c].scrambling = 16'($urandom);
            end
            detect_case($sformatf("mfn ties %0d", n), y, 300);
        end

        // E = 2^14 (A = 0 after the tie), E = 2^15 with G = 64 and 192 (T = 0 and 2 after ties),
        // and a window of zeros, so z = 0 is outer only where T = 0
        for (int c = 0; c < 864; c++) begin
            y[c] = cplx(0, 0);
        end
        load_window(y, 0, 1'b0);
        for (int c = 0; c < CELLS; c++) begin
            cplx_t tiny_taps [16];
            for (int k = 0; k < 16; k++) begin
                tiny_taps[k] = cplx(0, 0);
                cells[c].gain[k] = (k % 2 == 0) ? 8'd64 : 8'd192;
            end
            cells[c].modulation = '1;
            tiny_taps[3] = (c % 2 == 0) ? cplx(128, 0) : cplx(128, -128);
            stream_taps(c, tiny_taps, 0);
        end
        detect_case("amplitude and threshold ties", y, 0);

        $display("%0d symbols detected, %0d outer and %0d inner I decisions", detections, outer_decisions, inner_decisions);
        $display("detection of %0d cells takes at most %0d cycles from det_start to det_done (limit %0d)", CELLS, longest,
                 LIMIT);
        if (errors == 0) begin
            $display("PASS: %0d cases", cases);
        end else begin
            $display("FAIL: %0d errors in %0d cases", errors, cases);
            $error("detector testbench failed");
        end
        $finish;
    end

endmodule
