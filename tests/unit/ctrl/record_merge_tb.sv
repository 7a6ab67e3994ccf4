// Record merge testbench

module record_merge_tb;

    localparam int HALF           = 3052;
    localparam int SOUTH_RECORDS  = 1500;
    localparam int OWN_STREAMS    = 2000;
    localparam logic [7:0] SOUTH_TAG = 8'ha5;

    logic clk = 1'b0;
    logic rst_pin_n = 1'b0;
    logic rst_n;

    logic        bus_valid = 1'b0;
    logic [1:0]  bus_cell = '0;
    logic [3:0]  bus_index = '0;
    logic [31:0] bus_data = '0;
    logic        bus_record = 1'b0;
    logic        bus_field = 1'b0;
    logic [4:0]  bus_symbol = '0;
    logic [7:0]  slot_seq = '0;
    logic [1:0]  slot_carrier = '0;
    logic        page_dropped = 1'b0;
    logic [63:0] s_rec_tdata = '0;
    logic        s_rec_tlast = 1'b0;
    logic        s_rec_tvalid = 1'b0;
    logic        s_rec_tready;
    logic [63:0] m_rec_tdata;
    logic        m_rec_tlast;
    logic        m_rec_tvalid;
    logic        m_rec_tready = 1'b0;

    int errors = 0;
    bit bad_input = 1'b0;
    int cycle = 0;

    always #HALF clk = !clk;

    always @(posedge clk) begin
        cycle++;
    end

    reset_synchronizer u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_pin_n),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    record_merge u_record_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (1'b0),
        .bus_valid       (bus_valid),
        .bus_cell        (bus_cell),
        .bus_index       (bus_index),
        .bus_data        (bus_data),
        .bus_record      (bus_record),
        .bus_field       (bus_field),
        .bus_symbol      (bus_symbol),
        .slot_seq        (slot_seq),
        .slot_carrier    (slot_carrier),
        .page_dropped    (page_dropped),
        .s_rec_tdata     (s_rec_tdata),
        .s_rec_tlast     (s_rec_tlast),
        .s_rec_tvalid    (s_rec_tvalid),
        .s_rec_tready    (s_rec_tready),
        .m_rec_tdata     (m_rec_tdata),
        .m_rec_tlast     (m_rec_tlast),
        .m_rec_tvalid    (m_rec_tvalid),
        .m_rec_tready    (m_rec_tready)
    );

    task automatic fail(string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    function automatic logic [31:0] tap_value(int stream, int index);
        return 32'(stream * 32'h9e3779b1) ^ 32'(index * 32'h85ebca6b) ^ 32'(index);
    endfunction

    function automatic logic [63:0] south_beat(int record, int beat);
        if (beat == 0) begin
            return {SOUTH_TAG, 24'(record), 32'h0000_00ff};
        end
        return {32'(record * 16 + beat) ^ 32'h5a5a_0000, 32'(beat)};
    endfunction

    // Own streams on the tap bus
    int pages_before [OWN_STREAMS];
    int pages_at_header [OWN_STREAMS];
    bit fit_expected [OWN_STREAMS];
    int streams_sent = 0;
    int seeds_sent = 0;
    int stream_gap = 20;
    bit draining = 1'b0;
    bit storm = 1'b0;
    bit own_pause = 1'b0;
    int bus_stream = 0;

    task automatic bus_cycle();
        @(posedge clk);
        #1;
    endtask

    task automatic send_stream(int stream, bit record);
        bus_cycle();
        bus_record = record;
        bus_cell = 2'(stream % 4);
        bus_field = 1'((stream / 4) % 2);
        bus_symbol = 5'((stream / 8) % 22);
        slot_seq = 8'((stream / 176) % 256);
        slot_carrier = 2'($urandom_range(0, 2));
        bus_stream = stream;
        pages_at_header[stream] = 0;
        for (int i = 0; i < 16; i++) begin
            while ($urandom_range(0, 5) == 0) begin
                bus_valid = 1'b0;
                bus_cycle();
            end
            bus_valid = 1'b1;
            bus_index = 4'(i);
            bus_data = record ? tap_value(stream, i) : $urandom;

            // Drop a page in the cycle of the header now and then
            if (record && i == 0 && $urandom_range(0, 7) == 0) begin
                page_dropped = 1'b1;
                pages_at_header[stream] = 1;
            end
            bus_cycle();
            page_dropped = 1'b0;
        end
        bus_valid = 1'b0;
        bus_index = 4'($urandom);
    endtask

    logic [1:0] expected_carrier [OWN_STREAMS];

    initial begin
        wait (rst_n);
        repeat (10) bus_cycle();
        for (int stream = 0; stream < OWN_STREAMS; stream++) begin
            int pulses;
            pulses = 0;

            // Keep the last streams for the drain, so that every drop shows
            while ((stream >= OWN_STREAMS - 50 && !draining) || own_pause) begin
                bus_cycle();
            end
            repeat (storm ? $urandom_range(2, 6) : $urandom_range(0, stream_gap)) begin
                bus_cycle();
                if ($urandom_range(0, storm ? 1 : 9) == 0) begin
                    page_dropped = 1'b1;
                    pulses++;
                    bus_cycle();
                    page_dropped = 1'b0;
                end
            end
            pages_before[stream] = pulses;
            if ($urandom_range(0, 7) == 0) begin
                send_stream(stream, 1'b0);
                seeds_sent++;
            end
            send_stream(stream, 1'b1);
            expected_carrier[stream] = slot_carrier;
            streams_sent++;
        end
    end

    // South records from the copy below
    int south_sent = 0;
    bit south_steady = 1'b0;

    initial begin
        wait (rst_n);
        for (int record = 0; record < SOUTH_RECORDS; record++) begin
            int number;
            number = (bad_input && record >= 700) ? record + 1 : record;
            for (int beat = 0; beat < 9; beat++) begin
                @(posedge clk);
                #1;
                while (!south_steady && $urandom_range(0, 3) == 0) begin
                    s_rec_tvalid = 1'b0;
                    s_rec_tdata = {$urandom, $urandom};
                    s_rec_tlast = 1'($urandom);
                    @(posedge clk);
                    #1;
                end
                s_rec_tvalid = 1'b1;
                s_rec_tdata = south_beat(number, beat);
                s_rec_tlast = beat == 8;
                @(negedge clk);
                while (!s_rec_tready) begin
                    @(negedge clk);
                end
            end
            south_sent++;
        end
        @(posedge clk);
        #1;
        s_rec_tvalid = 1'b0;
    end

    // Output ready patterns
    int ready_mode = 0;

    always @(posedge clk) begin
        #1;
        case (ready_mode)
            0: m_rec_tready = 1'($urandom);
            1: m_rec_tready = $urandom_range(0, 6) == 0;
            2: m_rec_tready = 1'b0;
            default: m_rec_tready = 1'b1;
        endcase
    end

    // Output checks
    logic [63:0] record_beats [$];
    logic [63:0] held_data;
    logic        held_last;
    bit          held = 1'b0;
    int          south_received = 0;
    int          own_received = 0;
    int          own_dropped = 0;
    int          last_stream = -1;
    int          beats_out = 0;
    int          saturated_headers = 0;
    int          ready_checks = 0;
    int          alternation_left = 0;
    int          alternation_checked = 0;
    bit          previous_south = 1'b0;

    task automatic check_record();
        logic [63:0] header;

        header = record_beats[0];

        // Sources alternate while both wait, from the third record after the
        // stall, because two records can be chosen before it ends
        if (alternation_left > 0) begin
            if (alternation_left <= 8 && previous_south == (header[63:56] == SOUTH_TAG)) begin
                fail("two records of one source in a row while both waited");
            end
            alternation_left--;
            alternation_checked++;
        end
        previous_south = header[63:56] == SOUTH_TAG;

        if (record_beats.size() != 9) begin
            fail($sformatf("record of %0d beats", record_beats.size()));
        end else if (header[63:56] == SOUTH_TAG) begin
            if (int'(header[55:32]) != south_received) begin
                fail($sformatf("south record %0d, expected %0d", header[55:32], south_received));
            end
            for (int b = 1; b < 9; b++) begin
                if (record_beats[b] !== south_beat(int'(header[55:32]), b)) begin
                    fail($sformatf("south record %0d beat %0d wrong", header[55:32], b));
                end
            end
            south_received++;
        end else begin
            int stream;
            int skipped;
            int pages;

            stream = -1;
            for (int k = last_stream + 1; k < OWN_STREAMS; k++) begin
                if (header[1:0] == 2'(k % 4) && header[2] == 1'((k / 4) % 2) && header[7:3] == 5'((k / 8) % 22) && header[15:8] == 8'((k / 176) % 256)) begin
                    stream = k;
                    break;
                end
            end
            if (stream < 0 || header[63:40] != '0 || header[23:18] != '0) begin
                fail($sformatf("own header %016x matches no stream", header));
            end else begin
                skipped = stream - last_stream - 1;
                pages = 0;
                for (int k = last_stream + 1; k <= stream; k++) begin
                    pages += pages_before[k];
                    if (k > last_stream + 1 || last_stream >= 0) begin
                        pages += pages_at_header[k - 1];
                    end
                end
                for (int k = last_stream + 1; k < stream; k++) begin
                    if (fit_expected[k]) begin
                        fail($sformatf("own record of stream %0d dropped although it fitted", k));
                    end
                end
                if (!fit_expected[stream]) begin
                    fail($sformatf("own record of stream %0d sent although it did not fit", stream));
                end
                if (int'(header[31:24]) != (skipped > 255 ? 255 : skipped)) begin
                    fail($sformatf("own record of stream %0d counts %0d drops, expected %0d", stream, header[31:24], skipped));
                end
                if (int'(header[39:32]) != (pages > 255 ? 255 : pages)) begin
                    fail($sformatf("own record of stream %0d counts %0d dropped pages, expected %0d", stream, header[39:32], pages));
                end
                if (header[17:16] != expected_carrier[stream]) begin
                    fail($sformatf("own record of stream %0d has carrier %0d", stream, header[17:16]));
                end
                for (int b = 1; b < 9; b++) begin
                    if (record_beats[b] !== {tap_value(stream, 2 * b - 1), tap_value(stream, 2 * b - 2)}) begin
                        fail($sformatf("own record of stream %0d beat %0d wrong", stream, b));
                    end
                end
                if (header[31:24] == 8'hff && header[39:32] == 8'hff) begin
                    saturated_headers++;
                end
                own_dropped += skipped;
                last_stream = stream;
                own_received++;
            end
        end
        record_beats.delete();
    endtask

    // Room for a record, read from the FIFO count at each header
    int headers_near_full = 0;
    int steady_cycles = -1;

    always @(negedge clk) begin
        if (u_record_merge.header_start) begin
            fit_expected[bus_stream] = u_record_merge.own_count <= 7'd55;
            if (u_record_merge.own_count == 7'd55 || u_record_merge.own_count == 7'd56) begin
                headers_near_full++;
            end
        end
        if (steady_cycles >= 0) begin
            if (!s_rec_tready) begin
                fail("s_rec_tready lowered with the output free and only south records");
            end
            steady_cycles++;
        end
    end

    always @(negedge clk) begin
        if (!rst_n) begin
            if (m_rec_tvalid !== 1'b0 || s_rec_tready !== 1'b0) begin
                fail("valid or ready high in reset");
            end
        end else begin
            if ($isunknown({m_rec_tvalid, m_rec_tlast, m_rec_tdata, s_rec_tready})) begin
                fail("record port unknown after reset");
            end
            if (held && (!m_rec_tvalid || m_rec_tdata !== held_data || m_rec_tlast !== held_last)) begin
                fail("output beat changed while stalled");
            end
            held = m_rec_tvalid && !m_rec_tready;
            held_data = m_rec_tdata;
            held_last = m_rec_tlast;

            if (m_rec_tvalid && m_rec_tready) begin
                record_beats.push_back(m_rec_tdata);
                beats_out++;
                if (m_rec_tlast !== (record_beats.size() == 9)) begin
                    fail($sformatf("tlast %b on beat %0d", m_rec_tlast, record_beats.size() - 1));
                end
                if (m_rec_tlast || record_beats.size() == 9) begin
                    check_record();
                end
            end
        end
    end

    initial begin
        if ($test$plusargs("bad_input")) begin
            bad_input = 1'b1;
        end

        $display("reset");
        repeat (20) @(posedge clk);
        #1;
        rst_pin_n = 1'b1;

        while (streams_sent < OWN_STREAMS - 700) begin
            ready_mode = 0;
            $display("random ready, %0d south and %0d own records out", south_received, own_received);
            repeat ($urandom_range(500, 3000)) @(posedge clk);
            ready_mode = 1;
            $display("single-cycle ready pulses, %0d south and %0d own records out", south_received, own_received);
            repeat ($urandom_range(500, 3000)) @(posedge clk);
            ready_mode = 2;
            $display("long stall, %0d south and %0d own records out", south_received, own_received);
            repeat ($urandom_range(300, 2500)) @(posedge clk);
            ready_mode = 0;
            repeat ($urandom_range(100, 500)) @(posedge clk);
            ready_mode = 2;
            repeat (1) @(posedge clk);
            ready_mode = 3;
            $display("ready held high, %0d south and %0d own records out", south_received, own_received);
            repeat ($urandom_range(200, 1500)) @(posedge clk);

            if (streams_sent > OWN_STREAMS - 80 || south_sent > SOUTH_RECORDS - 40) begin
                continue;
            end
            ready_mode = 2;
            south_steady = 1'b1;
            $display("both sources waiting, %0d south and %0d own records out", south_received, own_received);
            repeat (600) @(posedge clk);
            alternation_left = 10;
            ready_mode = 3;
            wait (alternation_left == 0);
            south_steady = 1'b0;
        end

        $display("south records alone at full rate");
        own_pause = 1'b1;
        south_steady = 1'b1;
        ready_mode = 3;
        repeat (400) @(posedge clk);
        steady_cycles = 0;
        repeat (300) @(posedge clk);
        steady_cycles = -1;

        // The input buffer fills during a stall, and its ready returns two
        // edges after the output takes beats again, counting the beat that
        // leaves on the same edge
        for (int i = 0; i < 20; i++) begin
            int edges;
            ready_mode = 2;
            repeat ($urandom_range(20, 60)) @(posedge clk);
            ready_mode = 3;
            @(posedge clk);
            #2;
            edges = 0;
            while (!s_rec_tready) begin
                @(posedge clk);
                #2;
                edges++;
            end
            if (edges > 2) begin
                fail($sformatf("s_rec_tready returned %0d edges after the stall", edges));
            end
            ready_checks++;
            repeat ($urandom_range(0, 30)) @(posedge clk);
        end
        south_steady = 1'b0;
        own_pause = 1'b0;

        $display("drop counts saturating, %0d south and %0d own records out", south_received, own_received);
        ready_mode = 2;
        storm = 1'b1;
        begin
            int first;
            first = streams_sent;
            wait (streams_sent >= first + 300);
        end
        storm = 1'b0;
        ready_mode = 3;
        repeat (2000) @(posedge clk);

        $display("drain");
        stream_gap = 60;
        ready_mode = 3;
        draining = 1'b1;
        wait (streams_sent == OWN_STREAMS && south_sent == SOUTH_RECORDS);
        repeat (2000) @(posedge clk);

        $display("%0d south records of %0d, %0d own records and %0d dropped of %0d streams, %0d seeds ignored",
                 south_received, south_sent, own_received, own_dropped, streams_sent, seeds_sent);
        if (south_received != SOUTH_RECORDS) begin
            fail("south records lost");
        end
        if (own_received + own_dropped != OWN_STREAMS) begin
            fail("own records neither sent nor counted");
        end
        $display("%0d headers found the FIFO at 55 or 56 beats, %0d alternations checked", headers_near_full, alternation_checked);
        if (saturated_headers == 0) begin
            fail("no header showed saturated drop counts");
        end
        if (headers_near_full == 0) begin
            fail("the room check at a full FIFO went unchecked");
        end
        if (alternation_checked == 0) begin
            fail("alternation went unchecked");
        end
        if (own_dropped == 0) begin
            fail("no own record was dropped, so the drop count went untested");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
            $fatal(1, "testbench failed");
        end
        $finish;
    end

endmodule
