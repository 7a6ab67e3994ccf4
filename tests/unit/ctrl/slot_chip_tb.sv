// Chip port and slot buffer testbench

module slot_chip_tb;

    localparam int HALF       = 3052;
    localparam int SLOT_CHIPS = 864;
    localparam int WORDS      = 432;

    typedef enum int {
        EVENT_NONE,
        EVENT_HANDOVER,
        EVENT_DROP
    } event_t;

    logic clk = 1'b0;
    logic rst_pin_n = 1'b0;
    logic rst_n;

    logic [31:0] s_chip_tdata = '0;
    logic [1:0]  s_chip_tid = '0;
    logic        s_chip_tuser = 1'b0;
    logic        s_chip_tvalid = 1'b0;
    logic [31:0] m_chip_tdata;
    logic [1:0]  m_chip_tid;
    logic        m_chip_tuser;
    logic        m_chip_tvalid;
    logic [1:0]  carrier_select = 2'd0;
    logic        carrier_changed = 1'b0;
    logic        own_valid;
    logic        own_first;
    logic [23:0] own_chip;
    logic        tracking_busy = 1'b0;
    logic        handover;
    logic        page_dropped;
    logic        rd_en = 1'b0;
    logic [8:0]  rd_addr = '0;
    logic [47:0] rd_data;

    int  errors = 0;
    bit  bad_input = 1'b0;
    int  cycle = 0;

    always #HALF clk = !clk;

    reset_synchronizer u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_pin_n),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    chip_port u_chip_port (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_chip_tdata   (s_chip_tdata),
        .s_chip_tid     (s_chip_tid),
        .s_chip_tuser   (s_chip_tuser),
        .s_chip_tvalid  (s_chip_tvalid),
        .m_chip_tdata   (m_chip_tdata),
        .m_chip_tid     (m_chip_tid),
        .m_chip_tuser   (m_chip_tuser),
        .m_chip_tvalid  (m_chip_tvalid),
        .carrier_select (carrier_select),
        .own_valid      (own_valid),
        .own_first      (own_first),
        .own_chip       (own_chip)
    );

    slot_buffer u_slot_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .own_valid       (own_valid),
        .own_first       (own_first),
        .own_chip        (own_chip),
        .carrier_changed (carrier_changed),
        .tracking_busy   (tracking_busy),
        .handover        (handover),
        .page_dropped    (page_dropped),
        .rd_en           (rd_en),
        .rd_addr         (rd_addr),
        .rd_data         (rd_data)
    );

    task automatic fail(string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    function automatic logic [11:0] saturate(logic [15:0] value);
        if ($signed(value) > 16'sd2047) begin
            return 12'h7ff;
        end else if ($signed(value) < -16'sd2048) begin
            return 12'h800;
        end
        return value[11:0];
    endfunction

    function automatic logic [23:0] reduce(logic [31:0] value);
        return {saturate(value[31:16]), saturate(value[15:0])};
    endfunction

    // Chip generator, the carriers in turn
    int          planned [$];
    int          remaining [3] = '{0, 0, 0};
    bit          skip_chip = 1'b0;
    logic [31:0] segment [3][1024];
    int          segment_size [3] = '{0, 0, 0};
    bit          fresh = 1'b1;
    int          reset_quiet = 0;
    int          markers = 0;
    int          chips_sent = 0;

    typedef struct {
        int          cycle;
        event_t      expected;
        event_t      actual;
        logic [31:0] chips [$];
    } marker_t;

    marker_t marker_log [$];

    function automatic logic [31:0] random_chip();
        logic [31:0] value;
        value = $urandom;
        if ($urandom_range(0, 3) != 0) begin
            value[31:16] = 16'($signed(value[27:16]) >>> $urandom_range(0, 4));
            value[15:0] = 16'($signed(value[11:0]) >>> $urandom_range(0, 4));
        end
        return value;
    endfunction

    always @(posedge clk) begin
        int carrier;

        #1;
        cycle++;
        if (reset_quiet > 0) begin
            reset_quiet--;
        end
        carrier = cycle % 3;
        s_chip_tvalid = 1'b0;
        s_chip_tuser = 1'b0;
        s_chip_tid = 2'(carrier);
        s_chip_tdata = $urandom;

        // Chips of carrier id 3 belong to no copy
        if ($urandom_range(0, 19) == 0) begin
            s_chip_tvalid = 1'b1;
            s_chip_tid = 2'd3;
            s_chip_tuser = 1'($urandom);
        end else if ($urandom_range(0, 19) != 0) begin
            bit marker;

            if (remaining[carrier] == 0) begin
                remaining[carrier] = (carrier == int'(carrier_select) && planned.size() > 0) ? planned.pop_front() : SLOT_CHIPS;
                marker = 1'b1;
            end else begin
                marker = 1'b0;
            end

            s_chip_tvalid = 1'b1;
            s_chip_tuser = marker;
            s_chip_tdata = random_chip();
            remaining[carrier]--;

            // Leave out one chip of a full page, unknown to the checks
            if (skip_chip && !marker && carrier == int'(carrier_select) && remaining[carrier] == 100) begin
                skip_chip = 1'b0;
                s_chip_tvalid = 1'b0;
                segment[carrier][segment_size[carrier]] = s_chip_tdata;
                segment_size[carrier]++;
            end

            if (marker && carrier == int'(carrier_select)) begin
                marker_t entry;
                entry.chips.delete();
                entry.cycle = cycle;
                entry.actual = EVENT_NONE;
                if (fresh || reset_quiet > 0 || !rst_n) begin
                    entry.expected = EVENT_NONE;
                end else if (segment_size[carrier] != SLOT_CHIPS || tracking_busy) begin
                    entry.expected = EVENT_DROP;
                end else begin
                    entry.expected = EVENT_HANDOVER;
                end
                for (int i = 0; i < segment_size[carrier] && i < SLOT_CHIPS; i++) begin
                    entry.chips.push_back(segment[carrier][i]);
                end
                marker_log.push_back(entry);
                markers++;
                if (rst_n && reset_quiet == 0) begin
                    fresh = 1'b0;
                end
            end

            if (marker) begin
                segment_size[carrier] = 0;
            end
            if (s_chip_tvalid) begin
                if (segment_size[carrier] < 1024) begin
                    segment[carrier][segment_size[carrier]] = s_chip_tdata;
                    segment_size[carrier]++;
                end
                chips_sent++;
            end
        end
    end

    // Chip port checks, two cycles from pin to register
    logic [31:0] pin_data [$];
    logic [1:0]  pin_id [$];
    logic        pin_first [$];
    logic        pin_valid [$];
    logic [1:0]  select_history [$];
    int          own_chips = 0;
    int          live_cycles = 0;

    always @(negedge clk) begin
        live_cycles = rst_n ? live_cycles + 1 : 0;
        pin_data.push_back(s_chip_tdata);
        pin_id.push_back(s_chip_tid);
        pin_first.push_back(s_chip_tuser);
        pin_valid.push_back(s_chip_tvalid);
        select_history.push_back(carrier_select);

        if (!rst_n) begin
            if (m_chip_tvalid !== 1'b0 || own_valid !== 1'b0) begin
                fail("chip valid high in reset");
            end
        end else if ($isunknown({m_chip_tvalid, own_valid, handover, page_dropped})) begin
            fail("chip port or page control unknown after reset");
        end else if (pin_data.size() == 3 && live_cycles > 2) begin
            bit selected;

            if (m_chip_tvalid !== pin_valid[0] || m_chip_tdata !== pin_data[0] || m_chip_tid !== pin_id[0] || m_chip_tuser !== pin_first[0]) begin
                fail("north chip port differs from the south pins two cycles back");
            end
            selected = pin_valid[0] && pin_id[0] == select_history[1] && select_history[1] != 2'd3;
            if (own_valid !== selected) begin
                fail($sformatf("own_valid %b, expected %b", own_valid, selected));
            end else if (selected) begin
                own_chips++;
                if (own_first !== pin_first[0] || own_chip !== reduce(pin_data[0])) begin
                    fail($sformatf("own chip %06x, expected %06x", own_chip, reduce(pin_data[0])));
                end
            end
        end

        if (pin_data.size() == 3) begin
            void'(pin_data.pop_front());
            void'(pin_id.pop_front());
            void'(pin_first.pop_front());
            void'(pin_valid.pop_front());
            void'(select_history.pop_front());
        end
    end

    // Page events, three cycles after their marker at the pins
    logic [31:0] tracked [$];
    bit          tracked_new = 1'b0;
    int          handovers = 0;
    int          drops = 0;

    always @(negedge clk) begin
        if (rst_n && (handover || page_dropped)) begin
            bit found;

            found = 1'b0;
            foreach (marker_log[i]) begin
                if (marker_log[i].cycle == cycle - 3) begin
                    found = 1'b1;
                    marker_log[i].actual = handover ? EVENT_HANDOVER : EVENT_DROP;
                    if (handover) begin
                        tracked = marker_log[i].chips;
                        tracked_new = 1'b1;
                    end
                end
            end
            if (!found) begin
                fail("page event without a marker three cycles earlier");
            end
            if (handover && page_dropped) begin
                fail("hand-over and drop together");
            end
            handovers += int'(handover);
            drops += int'(page_dropped);
        end
    end

    // Tracking, as the sequencer does it
    int  hold_cycles = 100;
    int  words_checked = 0;
    bit  read_pending [2] = '{1'b0, 1'b0};
    int  read_word [2];

    task automatic read_page(string when);
        for (int a = 0; a < WORDS; a++) begin
            @(posedge clk);
            #1;
            rd_en = 1'b1;
            rd_addr = 9'(a);
            if ($urandom_range(0, 7) == 0) begin
                @(posedge clk);
                #1;
                rd_en = 1'b0;
                rd_addr = 9'($urandom);
            end
        end
        @(posedge clk);
        #1;
        rd_en = 1'b0;
    endtask

    always @(negedge clk) begin
        if (read_pending[1]) begin
            logic [47:0] expected;
            expected = {reduce(tracked[2 * read_word[1] + 1]), reduce(tracked[2 * read_word[1]])};
            if (rd_data !== expected) begin
                fail($sformatf("word %0d reads %012x, expected %012x", read_word[1], rd_data, expected));
            end
            words_checked++;
        end
        read_pending[1] = read_pending[0];
        read_word[1] = read_word[0];
        read_pending[0] = rd_en;
        read_word[0] = int'(rd_addr);
    end

    initial begin
        forever begin
            @(negedge clk);
            if (tracked_new && rst_n) begin
                tracked_new = 1'b0;
                @(posedge clk);
                #1;
                tracking_busy = 1'b1;
                read_page("at hand-over");
                repeat (hold_cycles) @(posedge clk);
                read_page("at the end");
                #1;
                tracking_busy = 1'b0;
            end
        end
    end

    // Scenario helpers
    task automatic wait_markers(int count);
        int target;
        target = markers + count;
        while (markers < target) begin
            @(posedge clk);
        end
        repeat (8) @(posedge clk);
    endtask

    task automatic wait_mid_segment();
        int carrier;
        carrier = carrier_select == 2'd3 ? 0 : int'(carrier_select);
        while (remaining[carrier] < 300 || remaining[carrier] > 500) begin
            @(posedge clk);
        end
    endtask

    task automatic change_carrier(logic [1:0] carrier);
        wait_mid_segment();
        @(posedge clk);
        #1;
        carrier_changed = carrier != carrier_select;
        carrier_select = carrier;
        fresh = 1'b1;
        @(posedge clk);
        #1;
        carrier_changed = 1'b0;
    endtask

    task automatic check_events(string name);
        int checked;
        checked = 0;
        while (marker_log.size() > 0 && marker_log[0].cycle < cycle - 10) begin
            if (marker_log[0].actual != marker_log[0].expected) begin
                fail($sformatf("%s: marker at cycle %0d gave %s, expected %s", name, marker_log[0].cycle, marker_log[0].actual.name(), marker_log[0].expected.name()));
            end
            checked++;
            void'(marker_log.pop_front());
        end
        $display("  %s: %0d markers, %0d hand-overs, %0d drops so far", name, checked, handovers, drops);
    endtask

    initial begin
        if ($test$plusargs("bad_input")) begin
            bad_input = 1'b1;
        end

        $display("reset");
        repeat (20) @(posedge clk);
        #1;
        rst_pin_n = 1'b1;
        reset_quiet = 3;

        $display("valid pages");
        wait_markers(1);
        wait_mid_segment();
        skip_chip = bad_input;
        wait_markers(3);
        check_events("valid pages");

        $display("short page");
        planned.push_back(800);
        wait_markers(3);
        check_events("short page");

        $display("long page");
        planned.push_back(900);
        planned.push_back(865);
        wait_markers(4);
        check_events("long page");

        $display("early marker");
        planned.push_back(500);
        planned.push_back(863);
        planned.push_back(2);
        wait_markers(5);
        check_events("early marker");

        $display("carrier change");
        change_carrier(2'd2);
        wait_markers(3);
        check_events("carrier change");
        change_carrier(2'd3);
        repeat (6000) @(posedge clk);
        check_events("no carrier");
        change_carrier(2'd1);
        wait_markers(3);
        check_events("carrier 1");

        $display("reset mid-slot");
        wait_mid_segment();
        rst_pin_n = 1'b0;
        fresh = 1'b1;
        repeat (40) @(posedge clk);
        wait_mid_segment();
        #1;
        rst_pin_n = 1'b1;
        reset_quiet = 3;
        tracking_busy = 1'b0;
        wait_markers(3);
        check_events("reset mid-slot");

        $display("drop while busy");
        hold_cycles = 5000;
        wait_markers(3);
        hold_cycles = 100;
        wait_markers(3);
        check_events("drop while busy");

        $display("%0d chips, %0d own, %0d words checked, %0d hand-overs, %0d drops", chips_sent, own_chips, words_checked, handovers, drops);
        if (errors == 0 && handovers >= 10 && drops >= 6 && words_checked > 5000) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
            $fatal(1, "testbench failed");
        end
        $finish;
    end

endmodule
