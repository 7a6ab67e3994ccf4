// Top-level smoke test

module tb_top #(
    parameter int CELLS = 4
);

    import dowitcher_model_pkg::*;

    localparam int CARRIERS       = 3;
    localparam int OWN_CARRIER    = 1;
    localparam int SLOTS          = 2;
    localparam realtime CORE_HALF = 3.052ns;
    localparam realtime RING_HALF = 20ns;
    localparam int RECORD_BEATS   = 9;
    localparam int MAX_WAIT       = 400000;

    logic        clk_core = 1'b0;
    logic        clk_ring = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_ring_n = 1'b0;
    logic [31:0] s_chip_tdata = '0;
    logic [1:0]  s_chip_tid = '0;
    logic        s_chip_tuser = 1'b0;
    logic        s_chip_tvalid = 1'b0;
    logic [31:0] m_chip_tdata;
    logic [1:0]  m_chip_tid;
    logic        m_chip_tuser;
    logic        m_chip_tvalid;
    logic        s_rec_tready;
    logic [63:0] m_rec_tdata;
    logic        m_rec_tlast;
    logic        m_rec_tvalid;
    logic        m_rec_tready = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [15:0] scan_out;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(RING_HALF) clk_ring = ~clk_ring;

    dowitcher #(
        .CELLS (CELLS)
    ) dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .s_chip_tdata   (s_chip_tdata),
        .s_chip_tid     (s_chip_tid),
        .s_chip_tuser   (s_chip_tuser),
        .s_chip_tvalid  (s_chip_tvalid),
        .m_chip_tdata   (m_chip_tdata),
        .m_chip_tid     (m_chip_tid),
        .m_chip_tuser   (m_chip_tuser),
        .m_chip_tvalid  (m_chip_tvalid),
        .s_rec_tdata    (64'd0),
        .s_rec_tlast    (1'b0),
        .s_rec_tvalid   (1'b0),
        .s_rec_tready   (s_rec_tready),
        .m_rec_tdata    (m_rec_tdata),
        .m_rec_tlast    (m_rec_tlast),
        .m_rec_tvalid   (m_rec_tvalid),
        .m_rec_tready   (m_rec_tready),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // Settings from the command line
    int     enabled_cells;
    int     chip_gap;
    int     stall_percent;
    longint random_state;
    longint ready_state = 7;

    // Stimulus and expected records
    cfg_t    cfg;
    cplx_t   slot_y [SLOTS][864];
    record_t expected [SLOTS][4][2][22];
    int      errors;
    int      records_seen [SLOTS];
    int      slot_start [SLOTS];
    int      handovers;
    int      core_cycle;

    // Draw from a MINSTD generator, whose products fit in 64 bits
    function automatic int draw(int limit);
        random_state = (random_state * 48271) % 2147483647;
        return int'(random_state % longint'(limit));
    endfunction

    function automatic longint signed_draw(int magnitude);
        return longint'(draw(2 * magnitude + 1)) - longint'(magnitude);
    endfunction

    // Configuration of every enabled cell
    task automatic make_config();
        cfg.forget_exp = 6;
        for (int c = 0; c < 4; c++) begin
            cfg.cells[c].enable     = (c < enabled_cells);
            cfg.cells[c].scrambling = 16'(draw(65536));
            cfg.cells[c].code_mask  = 16'h0000;
            cfg.cells[c].modulation = 16'h0000;
            for (int i = 0; i < 128; i++) begin
                cfg.cells[c].midamble[i] = draw(2) == 1;
            end
            for (int k = 0; k < 16; k++) begin
                cfg.cells[c].gain[k] = 8'd0;
            end
            for (int n = 0; n < 6; n++) begin
                automatic int k = draw(16);
                cfg.cells[c].code_mask[k]  = 1'b1;
                cfg.cells[c].modulation[k] = (n == 0);
                cfg.cells[c].gain[k]       = 8'(8 * (14 + draw(12)));
            end
        end
    endtask

    // Transmit chips of one cell, with random decisions
    task automatic make_chips(input int c, output cplx_t x [864]);
        int dec_i [16];
        int dec_q [16];
        int symbol_first;
        for (int chip = 0; chip < 864; chip++) begin
            if (chip >= 352 && chip <= 495) begin
                x[chip] = midamble_reference(cfg.cells[c], chip);
            end else if (chip >= 848) begin
                x[chip] = '{0, 0};
            end else begin
                symbol_first = (chip < 352) ? chip - chip % 16 : chip - (chip - 496) % 16;
                if (chip == symbol_first) begin
                    for (int k = 0; k < 16; k++) begin
                        dec_i[k] = 0;
                        dec_q[k] = 0;
                        if (cfg.cells[c].code_mask[k]) begin
                            dec_i[k] = cfg.cells[c].modulation[k] ? 2 * draw(4) - 3 : 2 * draw(2) - 1;
                            dec_q[k] = cfg.cells[c].modulation[k] ? 2 * draw(4) - 3 : 2 * draw(2) - 1;
                        end
                    end
                end
                x[chip] = remod_data_chip(cfg.cells[c], dec_i, dec_q, chip - symbol_first);
            end
        end
    endtask

    // Received slot: a few taps per cell, in units of 2^-12, and small noise
    task automatic make_slot(input int slot);
        cplx_t  x [864];
        cplx_t  h [16];
        longint sum_i [864];
        longint sum_q [864];
        for (int chip = 0; chip < 864; chip++) begin
            sum_i[chip] = 0;
            sum_q[chip] = 0;
        end
        for (int c = 0; c < enabled_cells; c++) begin
            make_chips(c, x);
            for (int m = 0; m < 16; m++) begin
                h[m] = '{0, 0};
            end
            h[0]     = '{2600 / (longint'(c) + 1), signed_draw(400)};
            h[1 + c] = '{signed_draw(900), signed_draw(900)};
            h[5 + c] = '{signed_draw(300), signed_draw(300)};
            for (int chip = 0; chip < 864; chip++) begin
                for (int m = 0; m < 16; m++) begin
                    if (chip >= m) begin
                        sum_i[chip] += x[chip - m].i * h[m].i - x[chip - m].q * h[m].q;
                        sum_q[chip] += x[chip - m].i * h[m].q + x[chip - m].q * h[m].i;
                    end
                end
            end
        end
        for (int chip = 0; chip < 864; chip++) begin
            slot_y[slot][chip].i = sat(rne(sum_i[chip], -12) + signed_draw(3), 12);
            slot_y[slot][chip].q = sat(rne(sum_q[chip], -12) + signed_draw(3), 12);
        end
    endtask

    // Inputs change on falling edges, so every simulator samples them alike

    // Ring frames: hop count, address, data
    task automatic ring_write(input int address, input int data);
        @(negedge clk_ring);
        ring_in_frame <= 1'b1;
        ring_in_data  <= 8'd0;
        @(negedge clk_ring);
        ring_in_data <= 8'(address);
        @(negedge clk_ring);
        ring_in_data <= 8'(data);
        @(negedge clk_ring);
        ring_in_frame <= 1'b0;
        ring_in_data  <= 8'd0;
    endtask

    task automatic configure();
        ring_write(193, OWN_CARRIER);
        for (int c = 0; c < CELLS; c++) begin
            ring_write(48 * c, cfg.cells[c].enable ? 1 : 0);
            for (int i = 0; i < 16; i++) begin
                ring_write(48 * c + 1 + i, int'(cfg.cells[c].midamble[8 * i +: 8]));
            end
            ring_write(48 * c + 17, int'(cfg.cells[c].scrambling[7:0]));
            ring_write(48 * c + 18, int'(cfg.cells[c].scrambling[15:8]));
            ring_write(48 * c + 19, int'(cfg.cells[c].code_mask[7:0]));
            ring_write(48 * c + 20, int'(cfg.cells[c].code_mask[15:8]));
            ring_write(48 * c + 21, int'(cfg.cells[c].modulation[7:0]));
            ring_write(48 * c + 22, int'(cfg.cells[c].modulation[15:8]));
            for (int k = 0; k < 16; k++) begin
                ring_write(48 * c + 24 + k, int'(cfg.cells[c].gain[k]));
            end
        end
        ring_write(192, cfg.forget_exp);
        ring_write(194, 0);
    endtask

    // One chip of every carrier, the own carrier from the slot
    task automatic send_round(input int slot, input int chip);
        int spacing;
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
            spacing = (carrier == CARRIERS - 1) ? chip_gap - (CARRIERS - 1) * (chip_gap / CARRIERS) : chip_gap / CARRIERS;
            @(negedge clk_core);
            s_chip_tvalid <= 1'b1;
            s_chip_tid    <= 2'(carrier);
            s_chip_tuser  <= (chip == 0);
            if (carrier == OWN_CARRIER && slot < SLOTS) begin
                s_chip_tdata <= {16'(slot_y[slot][chip].q), 16'(slot_y[slot][chip].i)};
            end else begin
                s_chip_tdata <= {16'(signed_draw(700)), 16'(signed_draw(700))};
            end
            @(negedge clk_core);
            s_chip_tvalid <= 1'b0;
            s_chip_tuser  <= 1'b0;
            repeat (spacing - 2) @(negedge clk_core);
        end
    endtask

    task automatic send_slot(input int slot);
        for (int chip = 0; chip < 864; chip++) begin
            send_round(slot, chip);
        end
    endtask

    // Cycle counter and hand-over times
    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
        if (dut.handover) begin
            if (handovers < SLOTS) begin
                slot_start[handovers] <= core_cycle;
            end
            $display("[%0d] slot %0d handed over to tracking", core_cycle, handovers + 1);
            handovers <= handovers + 1;
        end
        if (dut.page_dropped) begin
            $display("[%0d] page dropped", core_cycle);
        end
        if (m_rec_tvalid && m_rec_tready) begin
            receive_beat(m_rec_tdata, m_rec_tlast);
        end
    end

    // Ready toggles at random to exercise the output buffer
    always @(negedge clk_core) begin
        m_rec_tready <= draw_ready();
    end

    function automatic bit draw_ready();
        ready_state = (ready_state * 48271) % 2147483647;
        return (ready_state % 100) >= longint'(stall_percent);
    endfunction

    // Record checker, with the order that the records must follow
    int          beat;
    logic [63:0] header;
    cplx_t       taps [16];

    function automatic int expected_cell(int position);
        int count;
        count = 0;
        for (int c = 0; c < 4; c++) begin
            if (cfg.cells[c].enable && c < CELLS) begin
                if (count == position) begin
                    return c;
                end
                count++;
            end
        end
        return -1;
    endfunction

    task automatic receive_beat(input logic [63:0] data, input logic last);
        if (beat == 0) begin
            header = data;
        end else begin
            taps[2 * (beat - 1)]     = '{longint'($signed(data[15:0])), longint'($signed(data[31:16]))};
            taps[2 * (beat - 1) + 1] = '{longint'($signed(data[47:32])), longint'($signed(data[63:48]))};
        end
        if (last != (beat == RECORD_BEATS - 1)) begin
            $error("record beat %0d with tlast %0d", beat, last);
            errors++;
        end
        beat = (beat + 1) % RECORD_BEATS;
        if (beat == 0) begin
            check_record();
        end
    endtask

    task automatic check_record();
        int cell_number;
        int field;
        int symbol;
        int slot_sequence;
        int slot;
        int order;
        int want_cell;
        int want_field;
        int want_symbol;
        cell_number   = int'(header[1:0]);
        field         = int'(header[2]);
        symbol        = int'(header[7:3]);
        slot_sequence = int'(header[15:8]);
        slot          = slot_sequence - 1;
        if (slot < 0 || slot >= SLOTS) begin
            $error("record with slot sequence %0d", slot_sequence);
            errors++;
            return;
        end

        // Processing order, cells in order within a symbol
        order       = records_seen[slot] / enabled_cells;
        want_cell   = expected_cell(records_seen[slot] % enabled_cells);
        want_field  = order / 22;
        want_symbol = (want_field == 0) ? 21 - order % 22 : order % 22;
        if (cell_number != want_cell || field != want_field || symbol != want_symbol) begin
            $error("slot %0d record %0d is cell %0d field %0d symbol %0d, expected cell %0d field %0d symbol %0d",
                   slot_sequence, records_seen[slot], cell_number, field, symbol, want_cell, want_field, want_symbol);
            errors++;
        end
        if (int'(header[17:16]) != OWN_CARRIER || header[63:40] != 24'd0 || header[23:18] != 6'd0) begin
            $error("slot %0d record %0d header %h", slot_sequence, records_seen[slot], header);
            errors++;
        end
        if (header[39:24] != 16'd0) begin
            $error("slot %0d record %0d counts drops: %h", slot_sequence, records_seen[slot], header[39:24]);
            errors++;
        end

        for (int m = 0; m < 16; m++) begin
            if (taps[m].i != expected[slot][cell_number][field][symbol].taps[m].i
                || taps[m].q != expected[slot][cell_number][field][symbol].taps[m].q) begin
                $error("slot %0d cell %0d field %0d symbol %0d tap %0d is (%0d, %0d), model (%0d, %0d)",
                       slot_sequence, cell_number, field, symbol, m, taps[m].i, taps[m].q,
                       expected[slot][cell_number][field][symbol].taps[m].i, expected[slot][cell_number][field][symbol].taps[m].q);
                errors++;
            end
        end
        records_seen[slot]++;
        if (records_seen[slot] == 44 * enabled_cells) begin
            $display("[%0d] slot %0d: %0d records, %0d cycles from hand-over to the last record beat",
                     core_cycle, slot_sequence, records_seen[slot], core_cycle - slot_start[slot]);
        end
    endtask

    initial begin
        int waited;
        if (!$value$plusargs("cells=%d", enabled_cells) || enabled_cells > CELLS) begin
            enabled_cells = CELLS;
        end
        if (!$value$plusargs("chip_gap=%d", chip_gap)) begin
            chip_gap = 128;
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 10;
        end
        if (!$value$plusargs("seed=%d", random_state)) begin
            random_state = 1;
        end
        random_state = random_state % 2147483646 + 1;
        errors       = 0;
        handovers    = 0;
        core_cycle   = 0;
        beat         = 0;
        for (int s = 0; s < SLOTS; s++) begin
            records_seen[s] = 0;
        end
        $display("top smoke test: %0d of %0d cells, one chip every %0d cycles per carrier", enabled_cells, CELLS, chip_gap);

        // Slots and their expected records
        make_config();
        for (int s = 0; s < SLOTS; s++) begin
            make_slot(s);
            track_slot(cfg, slot_y[s], CELLS, expected[s]);
        end
        $display("model: records of %0d slots computed", SLOTS);

        // Reset both domains, longer than the specification's minimum
        repeat (40) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        repeat (10) @(posedge clk_core);

        configure();
        $display("[%0d] configuration written through the ring", core_cycle);

        // Two slots, then the marker that hands over the second
        for (int s = 0; s < SLOTS; s++) begin
            send_slot(s);
            $display("[%0d] slot %0d sent", core_cycle, s + 1);
        end
        waited = 0;
        while (records_seen[0] < 44 * enabled_cells && waited < MAX_WAIT) begin
            @(posedge clk_core);
            waited++;
        end
        send_round(SLOTS, 0);

        waited = 0;
        while (records_seen[SLOTS - 1] < 44 * enabled_cells && waited < MAX_WAIT) begin
            @(posedge clk_core);
            waited++;
        end
        repeat (200) @(posedge clk_core);

        for (int s = 0; s < SLOTS; s++) begin
            if (records_seen[s] != 44 * enabled_cells) begin
                $error("slot %0d: %0d records, expected %0d", s + 1, records_seen[s], 44 * enabled_cells);
                errors++;
            end
        end
        if (errors == 0) begin
            $display("PASS: %0d slots, every record equals the model", SLOTS);
        end else begin
            $error("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
