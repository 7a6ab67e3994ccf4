// Midamble estimator testbench

module midamble_estimator_tb;
    import dowitcher_model_pkg::*;

    parameter int CELLS = 4;
    parameter int RANDOM_CASES = 200;

    localparam int HALF = 3052;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic [CELLS*128-1:0] midamble_code = '0;
    logic                 est_start = 1'b0;
    logic [1:0]           est_cell = '0;
    logic                 est_valid = 1'b0;
    logic [23:0]          est_chip = '0;
    logic                 seed_we;
    logic [1:0]           seed_cell;
    logic [3:0]           seed_index;
    logic [31:0]          seed_data;
    logic                 est_done;

    int errors = 0;
    int cases = 0;
    int longest = 0;
    bit bad_input = 1'b0;

    always #HALF clk = !clk;

    midamble_estimator #(
        .CELLS (CELLS)
    ) u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .midamble_code (midamble_code),
        .est_start     (est_start),
        .est_cell      (est_cell),
        .est_valid     (est_valid),
        .est_chip      (est_chip),
        .seed_we       (seed_we),
        .seed_cell     (seed_cell),
        .seed_index    (seed_index),
        .seed_data     (seed_data),
        .est_done      (est_done)
    );

    // Seed writes seen at the outputs
    logic [1:0]  write_cell [$];
    logic [3:0]  write_index [$];
    logic [31:0] write_data [$];
    int          done_count = 0;
    int          writes_after_done = 0;

    always @(negedge clk) begin
        if (seed_we) begin
            write_cell.push_back(seed_cell);
            write_index.push_back(seed_index);
            write_data.push_back(seed_data);
            if (done_count > 0) begin
                writes_after_done++;
            end
        end
        if (est_done) begin
            done_count++;
        end
    end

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

    function automatic cplx_t random_chip(int bits);
        int limit;
        limit = 1 << (bits - 1);
        return cplx(longint'(random_range(-limit, limit - 1)), longint'(random_range(-limit, limit - 1)));
    endfunction

    function automatic cell_cfg_t random_cell();
        cell_cfg_t cell_cfg;
        cell_cfg.enable = 1'b1;
        for (int i = 0; i < 128; i++) begin
            cell_cfg.midamble[i] = 1'($urandom_range(1));
        end
        cell_cfg.scrambling = 16'($urandom);
        cell_cfg.code_mask = 16'($urandom);
        cell_cfg.modulation = 16'($urandom);
        for (int k = 0; k < 16; k++) begin
            cell_cfg.gain[k] = 8'($urandom);
        end
        return cell_cfg;
    endfunction

    // One seeding: est_start, 128 chips with gaps of up to max_gap cycles, then the 16 seeds
    task automatic seed_cell_case(input string name, input cell_cfg_t cell_cfg, input int target, input cplx_t y [864],
                                  input int max_gap, input cplx_t expected [16]);
        int cycles;
        int flipped;
        logic [23:0] chip;

        // Other cells get other codes, which must not leak in
        for (int c = 0; c < CELLS; c++) begin
            midamble_code[c*128 +: 128] = (c == target) ? cell_cfg.midamble : {$urandom, $urandom, $urandom, $urandom};
        end

        // Count writes from just after this edge, so that a write of an earlier seeding still shows
        @(negedge clk);
        #1;
        write_cell.delete();
        write_index.delete();
        write_data.delete();
        done_count = 0;
        writes_after_done = 0;
        est_start = 1'b1;
        est_cell = 2'(target);
        @(negedge clk);
        est_start = 1'b0;
        est_cell = 2'($urandom);
        cycles = 1;

        flipped = bad_input && cases == 0 ? 37 : -1;
        for (int i = 0; i < 128; i++) begin
            int gap;
            gap = (max_gap > 0) ? random_range(0, max_gap) : 0;
            for (int g = 0; g < gap; g++) begin
                est_valid = 1'b0;
                est_chip = 24'($urandom);
                @(negedge clk);
                cycles++;
            end
            chip = pack_chip(y[368 + i]);
            if (i == flipped) begin
                chip[8] = !chip[8];
            end
            est_valid = 1'b1;
            est_chip = chip;
            @(negedge clk);
            cycles++;
        end
        est_valid = 1'b0;
        est_chip = 24'($urandom);

        while (done_count == 0 && cycles < 2000) begin
            @(negedge clk);
            cycles++;
        end
        if (cycles > longest && max_gap == 0) begin
            longest = cycles;
        end

        // Nothing may follow est_done
        repeat (20) @(negedge clk);

        // Compare with the model
        if (done_count != 1) begin
            fail($sformatf("%s: est_done seen %0d times", name, done_count));
        end
        if (writes_after_done != 0) begin
            fail($sformatf("%s: %0d seed writes after est_done", name, writes_after_done));
        end
        if (write_data.size() != 16) begin
            fail($sformatf("%s: %0d seed writes, expected 16", name, write_data.size()));
        end
        for (int k = 0; k < 16 && k < write_data.size(); k++) begin
            if (write_cell[k] != 2'(target) || write_index[k] != 4'(k)) begin
                fail($sformatf("%s: write %0d went to cell %0d index %0d", name, k, write_cell[k], write_index[k]));
            end
            if (write_data[k] != pack_tap(expected[k])) begin
                fail($sformatf("%s: seed %0d is %h, expected %h (I %0d, Q %0d)", name, k, write_data[k],
                               pack_tap(expected[k]), expected[k].i, expected[k].q));
            end
        end
        cases++;
    endtask

    task automatic model_case(input string name, input cell_cfg_t cell_cfg, input int target, input cplx_t y [864],
                              input int max_gap);
        cplx_t expected [16];
        seed_estimate(cell_cfg, y, expected);
        seed_cell_case(name, cell_cfg, target, y, max_gap, expected);
    endtask

    initial begin
        cell_cfg_t cell_cfg;
        cplx_t     y [864];
        cplx_t     expected [16];
        cplx_t     amplitude;

        if ($test$plusargs("bad_input")) begin
            bad_input = 1'b1;
            $display("bad input: chip 37 of the first case is corrupted, so this run must fail");
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Code of zeros, y = A m(i), so seed(k) = 16 A j^k
        $display("directed: code of zeros, seeds worked by hand");
        cell_cfg = random_cell();
        cell_cfg.midamble = '0;
        amplitude = cplx(100, -50);
        for (int c = 0; c < 864; c++) begin
            y[c] = cplx(0, 0);
        end
        for (int i = 0; i < 128; i++) begin
            y[368 + i] = rotate_j(amplitude, i);
        end
        for (int k = 0; k < 16; k++) begin
            expected[k] = rotate_j(cplx(1600, -800), k);
        end
        seed_cell_case("zero code", cell_cfg, 0, y, 0, expected);

        // y = -2048 (1 + j) with conj(m(n)) = -1 for even n and +j for odd n, so every I sum reaches +2^18
        $display("directed: I at full scale, seeds worked by hand");
        for (int i = 0; i < 128; i++) begin
            cell_cfg.midamble[i] = (i % 4) < 2;
            y[368 + i] = cplx(-2048, -2048);
        end
        for (int k = 0; k < 16; k++) begin
            expected[k] = cplx(32767, 0);
        end
        seed_cell_case("I full scale", cell_cfg, CELLS - 1, y, 0, expected);

        // The same with conj(m(n)) = -1 for even n and -j for odd n, which drives every Q sum to +2^18
        $display("directed: Q at full scale, seeds worked by hand");
        for (int i = 0; i < 128; i++) begin
            cell_cfg.midamble[i] = (i % 4) == 0 || (i % 4) == 3;
        end
        for (int k = 0; k < 16; k++) begin
            expected[k] = cplx(0, 32767);
        end
        seed_cell_case("Q full scale", cell_cfg, CELLS - 2, y, 0, expected);

        // One chip alone, seed(k) = rne(y conj(m(i0 - k)), -3)
        $display("directed: single chip against the model");
        cell_cfg = random_cell();
        for (int c = 0; c < 864; c++) begin
            y[c] = cplx(0, 0);
        end
        y[368 + 5] = cplx(-1021, 1500);
        model_case("single chip", cell_cfg, 1, y, 0);

        // Random chips and codes, every cell_cfg, with and without gaps
        $display("random: %0d cases", RANDOM_CASES);
        for (int n = 0; n < RANDOM_CASES; n++) begin
            int bits;
            cell_cfg = random_cell();
            bits = (n % 4 == 0) ? 12 : random_range(2, 12);
            for (int c = 0; c < 864; c++) begin
                y[c] = random_chip(bits);
            end
            model_case($sformatf("random %0d", n), cell_cfg, n % CELLS, y, (n % 3 == 0) ? 3 : 0);
            if ((n + 1) % 50 == 0) begin
                $display("  %0d cases, %0d errors", n + 1, errors);
            end
        end

        // Start again in the middle of a seeding
        $display("directed: est_start in the middle of a seeding");
        @(negedge clk);
        est_start = 1'b1;
        est_cell = 2'd0;
        @(negedge clk);
        est_start = 1'b0;
        for (int i = 0; i < 60; i++) begin
            est_valid = 1'b1;
            est_chip = 24'($urandom);
            @(negedge clk);
        end
        est_valid = 1'b0;
        cell_cfg = random_cell();
        for (int c = 0; c < 864; c++) begin
            y[c] = random_chip(12);
        end
        model_case("restart", cell_cfg, CELLS - 1, y, 1);

        // Start again while the seeds go out: no write of the first seeding may follow
        $display("directed: est_start while the seeds go out");
        for (int skip = 0; skip < 16; skip += 5) begin
            @(negedge clk);
            est_start = 1'b1;
            est_cell = 2'd0;
            @(negedge clk);
            est_start = 1'b0;
            for (int i = 0; i < 128; i++) begin
                est_valid = 1'b1;
                est_chip = 24'($urandom);
                @(negedge clk);
            end
            est_valid = 1'b0;
            while (!seed_we) begin
                @(negedge clk);
            end
            repeat (skip) @(negedge clk);
            cell_cfg = random_cell();
            model_case($sformatf("restart after %0d seeds", skip + 1), cell_cfg, 1, y, 0);
        end

        $display("seeding takes %0d cycles from est_start to est_done at one chip a cycle", longest);
        if (errors == 0) begin
            $display("PASS: %0d cases", cases);
        end else begin
            $display("FAIL: %0d errors in %0d cases", errors, cases);
            $error("midamble estimator testbench failed");
        end
        $finish;
    end

endmodule
