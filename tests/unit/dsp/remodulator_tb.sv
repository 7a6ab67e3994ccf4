// Remodulator testbench

module remodulator_tb;
    import dowitcher_model_pkg::*;

    parameter int CELLS = 4;
    parameter int RANDOM_REQUESTS = 3000;

    localparam int HALF = 3052;
    localparam int LIMIT = 64;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 clock_gate_test = 1'b0;
    logic [CELLS-1:0]     cell_enable = '0;
    logic [CELLS*128-1:0] midamble_code = '0;
    logic [CELLS*16-1:0]  scrambling_code = '0;
    logic [CELLS*16-1:0]  code_mask = '0;
    logic [CELLS*128-1:0] gain = '0;
    logic                 dec_we = 1'b0;
    logic [1:0]           dec_cell = '0;
    logic [1:0]           dec_slot = '0;
    logic [95:0]          dec_data = '0;
    logic                 rm_req = 1'b0;
    logic [9:0]           rm_chip = '0;
    logic                 rm_valid;
    logic [CELLS*24-1:0]  rm_x0;
    logic [CELLS*24-1:0]  rm_x1;

    int errors = 0;
    int requests = 0;
    int longest = 0;
    int midamble_chips = 0;
    int slot_writes = 0;
    int data_chips = 0;
    bit bad_input = 1'b0;

    always #HALF clk = !clk;

    remodulator #(
        .CELLS (CELLS)
    ) u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (clock_gate_test),
        .cell_enable     (cell_enable),
        .midamble_code   (midamble_code),
        .scrambling_code (scrambling_code),
        .code_mask       (code_mask),
        .gain            (gain),
        .dec_we          (dec_we),
        .dec_cell        (dec_cell),
        .dec_slot        (dec_slot),
        .dec_data        (dec_data),
        .rm_req          (rm_req),
        .rm_chip         (rm_chip),
        .rm_valid        (rm_valid),
        .rm_x0           (rm_x0),
        .rm_x1           (rm_x1)
    );

    // Settings and the decisions written to each slot, as written
    cell_cfg_t cells [CELLS];
    int        slot_i [CELLS][4][16];
    int        slot_q [CELLS][4][16];

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at %0t: %s", $time, message);
        end
    endfunction

    function automatic logic [23:0] pack_chip(cplx_t value);
        return {12'(value.q), 12'(value.i)};
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'($urandom_range(32'(high - low)));
    endfunction

    function automatic void apply_config();
        for (int c = 0; c < CELLS; c++) begin
            cell_enable[c] = cells[c].enable;
            midamble_code[c*128 +: 128] = cells[c].midamble;
            scrambling_code[c*16 +: 16] = cells[c].scrambling;
            code_mask[c*16 +: 16] = cells[c].code_mask;
            for (int k = 0; k < 16; k++) begin
                gain[c*128 + 8*k +: 8] = cells[c].gain[k];
            end
        end
    endfunction

    function automatic void random_cells(input int mask_kind, input int enable_kind);
        for (int c = 0; c < CELLS; c++) begin
            for (int i = 0; i < 128; i++) begin
                cells[c].midamble[i] = 1'($urandom_range(1));
            end
            cells[c].scrambling = 16'($urandom);
            cells[c].modulation = 16'($urandom);
            case (mask_kind)
                0: cells[c].code_mask = '1;
                1: cells[c].code_mask = 16'($urandom);
                default: cells[c].code_mask = '0;
            endcase
            cells[c].enable = (enable_kind == 0) ? 1'b1 : 1'($urandom_range(1));
            for (int k = 0; k < 16; k++) begin
                cells[c].gain[k] = (mask_kind == 0 && k % 5 == 0) ? 8'd255 : 8'($urandom);
            end
        end
    endfunction

    // Write one slot: codes outside the mask carry any value, which the remodulator must ignore
    task automatic write_slot(input int cell_index, input int slot, input bit full_scale);
        logic [95:0] word;
        int          flipped;
        for (int k = 0; k < 16; k++) begin
            int values [4];
            values = '{-3, -1, 1, 3};
            slot_i[cell_index][slot][k] = full_scale ? 3 : values[$urandom_range(3)];
            slot_q[cell_index][slot][k] = full_scale ? -3 : values[$urandom_range(3)];
            if (!cells[cell_index].modulation[k] && !full_scale) begin
                slot_i[cell_index][slot][k] = (slot_i[cell_index][slot][k] < 0) ? -1 : 1;
                slot_q[cell_index][slot][k] = (slot_q[cell_index][slot][k] < 0) ? -1 : 1;
            end
            word[6*k +: 6] = {3'(slot_q[cell_index][slot][k]), 3'(slot_i[cell_index][slot][k])};
            if (!cells[cell_index].code_mask[k]) begin
                word[6*k +: 6] = ($urandom_range(1) == 0) ? 6'd0 : 6'($urandom);
            end
        end
        if (bad_input && slot_writes == 16) begin
            for (int k = 15; k >= 0; k--) begin
                if (cells[cell_index].code_mask[k]) begin
                    flipped = k;
                end
            end
            word[6*flipped + 1] = !word[6*flipped + 1];
        end
        dec_we = 1'b1;
        dec_cell = 2'(cell_index);
        dec_slot = 2'(slot);
        dec_data = word;
        @(negedge clk);
        dec_we = 1'b0;
        dec_data = 96'($urandom);
        slot_writes++;
    endtask

    // Slot q mod 4 of the symbol that holds a data chip
    function automatic int chip_slot(int chip);
        if (chip < 352) begin
            return (21 - chip / 16) % 4;
        end
        return ((chip - 496) / 16) % 4;
    endfunction

    // x(c) from the model: the midamble, or the data chip with the decisions of its slot
    function automatic cplx_t expected_chip(int cell_index, int chip);
        int dec_i [16];
        int dec_q [16];
        int slot;
        if (!cells[cell_index].enable) begin
            return cplx(0, 0);
        end
        if (chip >= 352 && chip <= 495) begin
            return midamble_reference(cells[cell_index], chip);
        end
        slot = chip_slot(chip);
        for (int k = 0; k < 16; k++) begin
            dec_i[k] = cells[cell_index].code_mask[k] ? slot_i[cell_index][slot][k] : 0;
            dec_q[k] = cells[cell_index].code_mask[k] ? slot_q[cell_index][slot][k] : 0;
        end
        return remod_data_chip(cells[cell_index], dec_i, dec_q, chip % 16);
    endfunction

    // Slots that a request reads
    function automatic bit reads_slot(int chip, int slot);
        for (int n = 0; n < 2; n++) begin
            if ((chip + n < 352 || chip + n > 495) && chip_slot(chip + n) == slot) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // One request, with an optional write to a slot that the request does not read
    task automatic request_pair(input string name, input int chip, input bit write_during);
        int    cycles;
        int    valid_count;
        int    write_cell;
        int    write_slot_index;
        cplx_t expected0;
        cplx_t expected1;

        @(negedge clk);
        rm_req = 1'b1;
        rm_chip = 10'(chip);
        @(negedge clk);
        rm_req = 1'b0;
        rm_chip = 10'($urandom);
        cycles = 1;
        valid_count = 0;

        if (write_during) begin
            write_cell = random_range(0, CELLS - 1);
            write_slot_index = random_range(0, 3);
            if (!reads_slot(chip, write_slot_index)) begin
                repeat (random_range(0, 20)) begin
                    @(negedge clk);
                    cycles++;
                    valid_count += rm_valid;
                end
                write_slot(write_cell, write_slot_index, 1'b0);
                cycles++;
                valid_count += rm_valid;
            end
        end

        while (valid_count == 0 && cycles < 2 * LIMIT) begin
            valid_count += rm_valid;
            if (valid_count == 0) begin
                @(negedge clk);
                cycles++;
            end
        end
        if (cycles > longest) begin
            longest = cycles;
        end
        if (valid_count != 1) begin
            fail($sformatf("%s: rm_valid seen %0d times", name, valid_count));
        end
        if (cycles > LIMIT) begin
            fail($sformatf("%s: rm_valid came %0d cycles after rm_req", name, cycles));
        end

        for (int c = 0; c < CELLS; c++) begin
            expected0 = expected_chip(c, chip);
            expected1 = expected_chip(c, chip + 1);
            if (rm_x0[c*24 +: 24] != pack_chip(expected0)) begin
                fail($sformatf("%s: cell %0d x(%0d) is %h, expected %h (I %0d, Q %0d)", name, c, chip, rm_x0[c*24 +: 24],
                               pack_chip(expected0), expected0.i, expected0.q));
            end
            if (rm_x1[c*24 +: 24] != pack_chip(expected1)) begin
                fail($sformatf("%s: cell %0d x(%0d) is %h, expected %h (I %0d, Q %0d)", name, c, chip + 1,
                               rm_x1[c*24 +: 24], pack_chip(expected1), expected1.i, expected1.q));
            end
        end
        for (int n = 0; n < 2; n++) begin
            if (chip + n >= 352 && chip + n <= 495) begin
                midamble_chips++;
            end else begin
                data_chips++;
            end
        end

        // No second pulse
        repeat (3) begin
            @(negedge clk);
            if (rm_valid) begin
                fail($sformatf("%s: rm_valid pulsed again", name));
            end
        end
        requests++;
    endtask

    // First chip of a pair that the schedule asks for
    function automatic int scheduled_chip();
        case ($urandom_range(3))
            0: return 2 * random_range(0, 175);
            1: return 495 + 2 * random_range(0, 175);
            2: return ($urandom_range(1) == 0) ? 352 + 2 * random_range(0, 6) : 481 + 2 * random_range(0, 6);
            default: return random_range(0, 846);
        endcase
    endfunction

    initial begin
        if ($test$plusargs("bad_input")) begin
            bad_input = 1'b1;
            $display("bad input: slot write 16 goes out with one decision changed, so this run must fail");
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Code 0 alone with d = 1 + j and G = 8, scrambling zero: x(i) = (1 + j) j^i.
        // Midamble of zeros: x(368 + n) = 256 j^n.
        $display("directed: one code and a zero midamble, worked by hand");
        random_cells(0, 0);
        for (int c = 0; c < CELLS; c++) begin
            cells[c].midamble = '0;
            cells[c].scrambling = '0;
            cells[c].code_mask = 16'h0001;
            cells[c].gain[0] = 8'd8;
        end
        apply_config();
        for (int c = 0; c < CELLS; c++) begin
            for (int s = 0; s < 4; s++) begin
                dec_we = 1'b1;
                dec_cell = 2'(c);
                dec_slot = 2'(s);
                dec_data = {16{6'b111_101}};
                dec_data[5:0] = {3'd1, 3'd1};
                @(negedge clk);
            end
        end
        dec_we = 1'b0;
        foreach (cells[c]) begin
            for (int s = 0; s < 4; s++) begin
                for (int k = 0; k < 16; k++) begin
                    slot_i[c][s][k] = (k == 0) ? 1 : 0;
                    slot_q[c][s][k] = (k == 0) ? 1 : 0;
                end
            end
        end
        for (int pair = 0; pair < 4; pair++) begin
            int    chips [4];
            cplx_t hand [4];
            chips = '{100, 366, 510, 368};
            hand[0] = rotate_j(cplx(1, 1), chips[pair]);
            hand[1] = rotate_j(cplx(1, 1), chips[pair] + 1);
            if (pair == 1) begin
                hand[0] = cplx(-256, 0);
                hand[1] = cplx(0, -256);
            end
            if (pair == 3) begin
                hand[0] = cplx(256, 0);
                hand[1] = cplx(0, 256);
            end
            request_pair($sformatf("hand pair at %0d", chips[pair]), chips[pair], 1'b0);
            for (int c = 0; c < CELLS; c++) begin
                if (rm_x0[c*24 +: 24] != pack_chip(hand[0]) || rm_x1[c*24 +: 24] != pack_chip(hand[1])) begin
                    fail($sformatf("hand pair at %0d: cell %0d gave %h %h", chips[pair], c, rm_x0[c*24 +: 24],
                                   rm_x1[c*24 +: 24]));
                end
            end
        end

        // Full-scale decisions and gains
        $display("directed: every code at 3 - 3j with gain 255");
        random_cells(0, 0);
        for (int c = 0; c < CELLS; c++) begin
            for (int k = 0; k < 16; k++) begin
                cells[c].gain[k] = 8'd255;
            end
        end
        apply_config();
        for (int c = 0; c < CELLS; c++) begin
            for (int s = 0; s < 4; s++) begin
                write_slot(c, s, 1'b1);
            end
        end
        for (int chip = 0; chip < 16; chip++) begin
            request_pair($sformatf("full scale %0d", chip), 496 + 16 * 2 + chip, 1'b0);
        end

        // Every pair of both fields and the preload, in processing order
        $display("directed: the pairs of one slot in processing order");
        random_cells(1, 0);
        apply_config();
        for (int c = 0; c < CELLS; c++) begin
            for (int s = 0; s < 4; s++) begin
                write_slot(c, s, 1'b0);
            end
        end
        for (int pair = 0; pair < 7; pair++) begin
            request_pair("field 1 preload", 364 - 2 * pair, 1'b0);
        end
        for (int u = 0; u < 176; u++) begin
            request_pair($sformatf("field 1 update %0d", u), 350 - 2 * u, u % 8 == 3);
        end
        for (int pair = 0; pair < 7; pair++) begin
            request_pair("field 2 preload", 481 + 2 * pair, 1'b0);
        end
        for (int u = 0; u < 176; u++) begin
            request_pair($sformatf("field 2 update %0d", u), 495 + 2 * u, u % 8 == 5);
        end

        // With the test enable high every slot takes dec_data without dec_we
        $display("directed: clock gate test enable opens every slot");
        begin
            logic [95:0] word;
            for (int k = 0; k < 16; k++) begin
                int values [4];
                values = '{-3, -1, 1, 3};
                for (int c = 0; c < CELLS; c++) begin
                    for (int s = 0; s < 4; s++) begin
                        slot_i[c][s][k] = values[k % 4];
                        slot_q[c][s][k] = values[(k / 4) % 4];
                    end
                end
                word[6*k +: 6] = {3'(values[(k / 4) % 4]), 3'(values[k % 4])};
            end
            @(negedge clk);
            dec_we = 1'b0;
            dec_data = word;
            clock_gate_test = 1'b1;
            @(negedge clk);
            clock_gate_test = 1'b0;
            dec_data = 96'($urandom);
            for (int n = 0; n < 40; n++) begin
                request_pair($sformatf("test enable %0d", n), scheduled_chip(), 1'b0);
            end
        end

        // Random requests, settings and slot writes
        $display("random: %0d requests", RANDOM_REQUESTS);
        for (int n = 0; n < RANDOM_REQUESTS; n++) begin
            if (n % 100 == 0) begin
                random_cells(n / 100 % 3, int'((n / 100) % 4 == 3));
                apply_config();
                for (int c = 0; c < CELLS; c++) begin
                    for (int s = 0; s < 4; s++) begin
                        write_slot(c, s, 1'b0);
                    end
                end
            end
            request_pair($sformatf("random %0d", n), scheduled_chip(), n % 2 == 1);
            if ((n + 1) % 500 == 0) begin
                $display("  %0d requests, %0d errors", n + 1, errors);
            end
        end

        $display("%0d midamble and %0d data chips checked", midamble_chips, data_chips);
        $display("rm_valid comes at most %0d cycles after rm_req (limit %0d)", longest, LIMIT);
        if (errors == 0) begin
            $display("PASS: %0d requests", requests);
        end else begin
            $display("FAIL: %0d errors in %0d requests", errors, requests);
            $error("remodulator testbench failed");
        end
        $finish;
    end

endmodule
