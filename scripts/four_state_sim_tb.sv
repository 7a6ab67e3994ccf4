// Four-state output testbench

`timescale 1ns / 1ps

module four_state_sim_tb;

    localparam realtime CORE_HALF = 6.1035 / 2;
    localparam realtime RING_HALF = 20.0;
    localparam realtime RESET_NS = 400.0;
    localparam realtime RESET_ACTED_NS = 200.0;
    localparam int CELLS = 2;
    localparam int CARRIER = 2;
    localparam int SLOT_CHIPS = 864;
    localparam int SOUTH_RECORDS = 12;
    localparam int RECORD_BEATS = 9;
    localparam int MAX_REPORTS = 10;
    localparam int STOP_FINDINGS = 200;

    logic        clk_core;
    logic        clk_ring;
    logic        rst_core_n;
    logic        rst_ring_n;
    logic        test_mode;
    logic        scan_en;
    logic [31:0] s_chip_tdata;
    logic [1:0]  s_chip_tid;
    logic        s_chip_tuser;
    logic        s_chip_tvalid;
    logic [31:0] m_chip_tdata;
    logic [1:0]  m_chip_tid;
    logic        m_chip_tuser;
    logic        m_chip_tvalid;
    logic [63:0] s_rec_tdata;
    logic        s_rec_tlast;
    logic        s_rec_tvalid;
    logic        s_rec_tready;
    logic [63:0] m_rec_tdata;
    logic        m_rec_tlast;
    logic        m_rec_tvalid;
    logic        m_rec_tready;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    dowitcher dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .s_chip_tdata   (s_chip_tdata),
        .s_chip_tid     (s_chip_tid),
        .s_chip_tuser   (s_chip_tuser),
        .s_chip_tvalid  (s_chip_tvalid),
        .m_chip_tdata   (m_chip_tdata),
        .m_chip_tid     (m_chip_tid),
        .m_chip_tuser   (m_chip_tuser),
        .m_chip_tvalid  (m_chip_tvalid),
        .s_rec_tdata    (s_rec_tdata),
        .s_rec_tlast    (s_rec_tlast),
        .s_rec_tvalid   (s_rec_tvalid),
        .s_rec_tready   (s_rec_tready),
        .m_rec_tdata    (m_rec_tdata),
        .m_rec_tlast    (m_rec_tlast),
        .m_rec_tvalid   (m_rec_tvalid),
        .m_rec_tready   (m_rec_tready),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run settings
    int own_target;
    int cycle_limit;
    bit x_data;
    int unsigned config_random;
    int unsigned chip_random;
    int unsigned south_random;
    int unsigned north_random;
    int unsigned ring_random;
    string beats_file;
    int beats_channel;

    // Failures
    int unknown_control;
    int unknown_data;
    int wrong_values;
    int reports;

    // Progress
    longint core_cycle;
    bit checking;
    bit core_in_reset;
    bit ring_in_reset;
    realtime core_reset_fall;
    realtime ring_reset_fall;

    // One generator for each process, so that the stimulus does not depend on the order they run in
    function automatic int unsigned next_random(ref int unsigned state);
        state = state * 1103515245 + 12345;
        return state >> 8;
    endfunction

    function automatic void report(string text);
        reports++;
        if (reports <= MAX_REPORTS) $display("FAIL  %s (core cycle %0d, %0t)", text, core_cycle, $realtime);
    endfunction

    // Clocks
    initial begin
        clk_core = 1'b0;
        forever #(CORE_HALF) clk_core = ~clk_core;
    end

    initial begin
        clk_ring = 1'b0;
        #(7.0);
        forever #(RING_HALF) clk_ring = ~clk_ring;
    end

    always @(posedge clk_core) core_cycle <= core_cycle + 1;

    // Checks start once both resets have been low for the minimum time
    always @(negedge rst_core_n) core_reset_fall = $realtime;
    always @(negedge rst_ring_n) ring_reset_fall = $realtime;

    // Core outputs, controls always known and data known under their valid
    always @(negedge clk_core) begin
        if (checking) begin
            if ($isunknown(m_chip_tvalid)) begin unknown_control++; report("m_chip_tvalid is unknown"); end
            if ($isunknown(m_rec_tvalid)) begin unknown_control++; report("m_rec_tvalid is unknown"); end
            if ($isunknown(m_rec_tlast)) begin unknown_control++; report("m_rec_tlast is unknown"); end
            if ($isunknown(s_rec_tready)) begin unknown_control++; report("s_rec_tready is unknown"); end
            if (m_chip_tvalid === 1'b1 && $isunknown({m_chip_tdata, m_chip_tid, m_chip_tuser})) begin
                unknown_data++;
                report($sformatf("m_chip data is unknown under m_chip_tvalid: %h %b %b", m_chip_tdata, m_chip_tid, m_chip_tuser));
            end
            if (m_rec_tvalid === 1'b1 && $isunknown(m_rec_tdata)) begin
                unknown_data++;
                report($sformatf("m_rec_tdata is unknown under m_rec_tvalid: %h", m_rec_tdata));
            end
            if (core_in_reset && (m_chip_tvalid !== 1'b0 || m_rec_tvalid !== 1'b0 || s_rec_tready !== 1'b0)) begin
                wrong_values++;
                report("a core output valid or ready is high in the core reset");
            end
        end
    end

    // Ring outputs
    always @(negedge clk_ring) begin
        if (checking) begin
            if ($isunknown(ring_out_frame)) begin unknown_control++; report("ring_out_frame is unknown"); end
            if (ring_out_frame === 1'b1 && $isunknown(ring_out_data)) begin
                unknown_data++;
                report($sformatf("ring_out_data is unknown under ring_out_frame: %h", ring_out_data));
            end
            if (ring_in_reset && ring_out_frame !== 1'b0) begin
                wrong_values++;
                report("ring_out_frame is high in the ring reset");
            end
        end
    end

    // Chip stream, each beat leaving north unchanged
    logic [34:0] chips_sent [$];
    int chips_in;
    int chips_out;
    bit chips_on;
    int own_chip;

    always @(negedge clk_core) begin
        if (m_chip_tvalid === 1'b1) begin
            logic [34:0] expected;
            chips_out++;
            if (chips_sent.size() == 0) begin
                wrong_values++;
                report("a chip left north that was never sent");
            end else begin
                expected = chips_sent.pop_front();
                if ({m_chip_tuser, m_chip_tid, m_chip_tdata} !== expected) begin
                    wrong_values++;
                    report($sformatf("chip %0d left as %h, sent as %h", chips_out, {m_chip_tuser, m_chip_tid, m_chip_tdata}, expected));
                end
            end
        end
        if (chips_on && !core_in_reset) begin
            int carrier;
            logic [11:0] sample_i;
            logic [11:0] sample_q;
            carrier = chips_in % 4;
            sample_i = 12'(next_random(chip_random));
            sample_q = 12'(next_random(chip_random));
            s_chip_tvalid = 1'b1;
            s_chip_tid = 2'(carrier);
            s_chip_tdata = {{4{sample_q[11]}}, sample_q, {4{sample_i[11]}}, sample_i};
            s_chip_tuser = 1'b0;
            if (carrier == CARRIER) begin
                s_chip_tuser = (own_chip % SLOT_CHIPS) == 0;
                own_chip++;
            end else if ((chips_in / 4) % SLOT_CHIPS == 100) begin
                s_chip_tuser = 1'b1;
            end
            chips_sent.push_back({s_chip_tuser, s_chip_tid, s_chip_tdata});
            chips_in++;
        end else begin
            s_chip_tvalid = 1'b0;
            s_chip_tuser = 1'b0;
        end
    end

    // Records from the copy below, marked in header bits 63:40, which own records keep at 0
    logic [64:0] south_beats [$];
    logic [64:0] south_expected [$];
    bit south_on;
    int south_sent;
    bit south_offered;
    bit south_ready_seen;

    always @(negedge clk_core) begin
        if (south_offered && south_ready_seen) begin
            south_expected.push_back({s_rec_tlast, s_rec_tdata});
            void'(south_beats.pop_front());
        end
        if (south_on && south_sent < SOUTH_RECORDS && south_beats.size() == 0 && next_random(south_random) % 64 == 0) begin
            for (int beat = 0; beat < RECORD_BEATS; beat++) begin
                logic [63:0] word;
                word = {32'(next_random(south_random)), 32'(next_random(south_random))};
                if (beat == 0) word[63:40] = 24'hA50000 | 24'(south_sent + 1);
                south_beats.push_back({beat == RECORD_BEATS - 1, word});
            end
            south_sent++;
        end
        south_offered = south_beats.size() != 0 && next_random(south_random) % 4 != 0;
        s_rec_tvalid = south_offered;
        {s_rec_tlast, s_rec_tdata} = south_offered ? south_beats[0] : 65'd0;
        if (south_offered && x_data && south_sent == 2) s_rec_tdata[17] = 1'bx;
        south_ready_seen = s_rec_tready === 1'b1;
    end

    // Records to the north, with a stalling ready
    int own_records;
    int south_records;
    int north_beats;
    int record_beat;
    bit record_south;
    logic [63:0] record_header;
    bit north_seen_valid;
    bit north_ready;
    logic [64:0] north_seen;

    always @(negedge clk_core) begin
        if (north_seen_valid && north_ready) begin
            north_beats++;
            if (beats_channel != 0) $fdisplay(beats_channel, "%0d %h", north_beats, north_seen);
            if (record_beat == 0) begin
                record_south = north_seen[63:48] == 16'hA500;
                record_header = north_seen[63:0];
            end
            if (record_south) begin
                if (south_expected.size() == 0 || north_seen !== south_expected[0]) begin
                    wrong_values++;
                    report($sformatf("record beat %h left north out of order", north_seen));
                end
                if (south_expected.size() != 0) void'(south_expected.pop_front());
            end
            if (north_seen[64] !== (record_beat == RECORD_BEATS - 1)) begin
                wrong_values++;
                report($sformatf("m_rec_tlast is %b on beat %0d of a record", north_seen[64], record_beat));
            end
            record_beat = (record_beat + 1) % RECORD_BEATS;
            if (record_beat == 0) begin
                if (record_south) south_records++;
                else own_records++;
                if (!record_south && own_records <= 4) $display("four-state: own record %0d, header %h", own_records, record_header);
            end
        end
        north_seen_valid = m_rec_tvalid === 1'b1;
        north_seen = {m_rec_tlast, m_rec_tdata};
        north_ready = next_random(north_random) % 8 != 0;
        m_rec_tready = north_ready;
    end

    // Ring frames of hop count, address and data, each byte forwarded with the hop count less one
    logic [8:0] ring_bytes [$];
    logic [8:0] ring_expected [$];
    int ring_frames_out;
    int ring_bytes_out;
    bit ring_frame_before;
    bit ring_gap;
    int ring_byte_index;

    task automatic ring_frame(int hop, int address, int data);
        ring_bytes.push_back({1'b1, 8'(hop)});
        ring_bytes.push_back({1'b0, 8'(address)});
        ring_bytes.push_back({1'b0, 8'(data)});
    endtask

    always @(negedge clk_ring) begin
        if (ring_out_frame === 1'b1) begin
            ring_bytes_out++;
            if (!ring_frame_before) ring_byte_index = 0;
            if (ring_byte_index == 0) ring_frames_out++;
            if (ring_expected.size() == 0 || {ring_byte_index == 0, ring_out_data} !== ring_expected[0]) begin
                wrong_values++;
                report($sformatf("ring byte %h forwarded, %h expected", ring_out_data,
                    ring_expected.size() != 0 ? ring_expected[0][7:0] : 8'hxx));
            end
            if (ring_expected.size() != 0) void'(ring_expected.pop_front());
            ring_byte_index = (ring_byte_index + 1) % 3;
        end
        ring_frame_before = ring_out_frame === 1'b1;
        if (ring_gap) begin
            ring_gap = 1'b0;
            ring_in_frame = 1'b0;
            ring_in_data = 8'd0;
        end else if (ring_bytes.size() != 0 && !ring_in_reset) begin
            logic [8:0] entry;
            entry = ring_bytes.pop_front();
            ring_in_frame = 1'b1;
            ring_in_data = entry[7:0];
            ring_expected.push_back({entry[8], entry[8] ? entry[7:0] - 8'd1 : entry[7:0]});

            // Leave a gap between frames now and then, so both framings are seen
            ring_gap = ring_bytes.size() != 0 && ring_bytes[0][8] && next_random(ring_random) % 2 == 0;
        end else begin
            ring_in_frame = 1'b0;
            ring_in_data = 8'd0;
        end
    end

    // Configure both cells for tracking on the chosen carrier
    task automatic configure();
        for (int c = 0; c < CELLS; c++) begin
            ring_frame(0, 48 * c, 1);
            for (int i = 1; i <= 16; i++) ring_frame(0, 48 * c + i, next_random(config_random) % 256);
            ring_frame(0, 48 * c + 17, next_random(config_random) % 256);
            ring_frame(0, 48 * c + 18, next_random(config_random) % 256);
            ring_frame(0, 48 * c + 19, 255);
            ring_frame(0, 48 * c + 20, 15);
            ring_frame(0, 48 * c + 21, 51);
            ring_frame(0, 48 * c + 22, 0);
            for (int k = 0; k < 16; k++) ring_frame(0, 48 * c + 24 + k, 24 + next_random(config_random) % 40);
        end
        ring_frame(3, 48, 0);
        ring_frame(0, 192, 6);
        ring_frame(0, 193, CARRIER);
        ring_frame(0, 194, 0);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic finish_run();
        if (own_records < own_target) report($sformatf("only %0d own records left by core cycle %0d", own_records, core_cycle));
        if (south_records < 2) report($sformatf("only %0d records from below passed", south_records));
        if (chips_out < chips_in - 1) report($sformatf("%0d chips sent, %0d left north", chips_in, chips_out));
        $display("four-state: %0d chips in and %0d out, %0d ring frames forwarded, %0d record beats, %0d own and %0d south records",
            chips_in, chips_out, ring_frames_out, north_beats, own_records, south_records);
        $display("four-state: %0d unknown control samples, %0d unknown data samples, %0d wrong values", unknown_control,
            unknown_data, wrong_values);
        if (beats_channel != 0) $fclose(beats_channel);
        if (reports == 0) begin
            $display("four-state: PASS");
            $finish;
        end
        $display("four-state: FAIL, %0d findings", reports);
        $fatal(1, "four-state check failed");
    endtask

    // Stop a run that hangs or has failed many times over, since unknowns slow the netlist down
    initial begin
        #1;
        while (core_cycle < longint'(cycle_limit) + 20000 && reports < STOP_FINDINGS) wait_core(100);
        if (reports < STOP_FINDINGS) report($sformatf("time-out at core cycle %0d", core_cycle));
        else $display("four-state: stopped after %0d findings", reports);
        finish_run();
    end

    initial begin
        if (!$value$plusargs("own_records=%d", own_target)) own_target = 88;
        if (!$value$plusargs("cycle_limit=%d", cycle_limit)) cycle_limit = 150000;
        x_data = $test$plusargs("x_data");
        config_random = 1;
        chip_random = 2;
        south_random = 3;
        north_random = 4;
        ring_random = 5;
        beats_channel = 0;
        if ($value$plusargs("beats=%s", beats_file)) beats_channel = $fopen(beats_file, "w");
        core_cycle = 0;
        checking = 1'b0;
        chips_on = 1'b0;
        south_on = 1'b0;

        // Functional mode, every input known, both resets low
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        s_chip_tdata = '0;
        s_chip_tid = '0;
        s_chip_tuser = 1'b0;
        s_chip_tvalid = 1'b0;
        s_rec_tdata = '0;
        s_rec_tlast = 1'b0;
        s_rec_tvalid = 1'b0;
        m_rec_tready = 1'b0;
        ring_in_data = '0;
        ring_in_frame = 1'b0;
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        core_in_reset = 1'b1;
        ring_in_reset = 1'b1;
        #(RESET_ACTED_NS);
        checking = 1'b1;
        $display("four-state: both resets have acted at %0t, checks on", $realtime);

        // Release the ring first, then the core
        #(RESET_NS - RESET_ACTED_NS);
        rst_ring_n = 1'b1;
        ring_in_reset = 1'b0;
        #(53.0);
        rst_core_n = 1'b1;
        core_in_reset = 1'b0;
        wait_core(8);

        // Configure over the ring while records from below pass through
        configure();
        south_on = 1'b1;
        wait (ring_bytes.size() == 0);
        wait_core(200);
        $display("four-state: %0d ring frames forwarded, configuration written at core cycle %0d", ring_frames_out, core_cycle);

        // Chips of four carriers, one a cycle, until enough own records have left
        chips_on = 1'b1;
        while (own_records < own_target && core_cycle < cycle_limit) begin
            wait_core(5000);
            $display("four-state: core cycle %0d, %0d chips in, %0d own and %0d south records out", core_cycle,
                chips_in, own_records, south_records);
        end

        // The core reset alone during traffic, then the ring reset alone in a frame
        chips_on = 1'b0;
        south_on = 1'b0;
        for (int cycle = 0; cycle < 2000 && south_beats.size() != 0; cycle++) wait_core(1);
        if (south_beats.size() != 0) report("records from below stalled");
        wait_core(20);
        rst_core_n = 1'b0;
        core_in_reset = 1'b1;
        record_beat = 0;
        south_expected.delete();
        #(RESET_NS);
        rst_core_n = 1'b1;
        core_in_reset = 1'b0;
        wait_core(50);
        ring_frame(1, 193, 0);
        ring_frame(0, 255, 0);
        wait (ring_bytes.size() == 4);
        @(posedge clk_ring);
        rst_ring_n = 1'b0;
        ring_in_reset = 1'b1;
        ring_bytes.delete();
        ring_expected.delete();
        #(RESET_NS);
        rst_ring_n = 1'b1;
        repeat (4) @(posedge clk_ring);
        ring_in_reset = 1'b0;
        ring_frame(1, 193, 0);
        wait (ring_bytes.size() == 0);
        wait_core(200);
        $display("four-state: both resets applied again alone, run ends at core cycle %0d", core_cycle);

        finish_run();
    end

endmodule
