// Ring port and configuration registers testbench

module ring_config_tb;

    localparam int CELLS      = 3;
    localparam int CORE_HALF  = 3052;
    localparam int RING_HALF  = 20000;
    localparam int CORE_CYCLE = 2 * CORE_HALF;
    localparam int RING_CYCLE = 2 * RING_HALF;

    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_core_pin_n = 1'b0;
    logic rst_ring_pin_n = 1'b0;
    logic core_rst_n;
    logic ring_rst_n;

    logic [7:0] ring_in_data = '0;
    logic       ring_in_frame = 1'b0;
    logic [7:0] ring_out_data;
    logic       ring_out_frame;
    logic       ring_flag;
    logic [7:0] ring_addr;
    logic [7:0] ring_data;
    logic       ring_active;
    logic       commit_request = 1'b0;

    logic [CELLS-1:0]     cell_enable;
    logic [CELLS*128-1:0] midamble_code;
    logic [CELLS*16-1:0]  scrambling_code;
    logic [CELLS*16-1:0]  code_mask;
    logic [CELLS*16-1:0]  modulation;
    logic [CELLS*128-1:0] gain;
    logic [3:0]           forget_exp;
    logic [1:0]           carrier_select;
    logic                 carrier_changed;

    int errors = 0;
    bit bad_input = 1'b0;

    // Clocks, the ring clock out of phase with the core clock
    always #CORE_HALF clk_core = !clk_core;

    initial begin
        #7000;
        forever #RING_HALF clk_ring = !clk_ring;
    end

    // Reset synchronizers
    reset_synchronizer u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_pin_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    reset_synchronizer u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_n_in  (rst_ring_pin_n),
        .test_mode (1'b0),
        .rst_n_out (ring_rst_n)
    );

    ring_port u_ring_port (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .core_active    (core_rst_n),
        .ring_flag      (ring_flag),
        .ring_addr      (ring_addr),
        .ring_data      (ring_data),
        .ring_active    (ring_active)
    );

    config_registers #(
        .CELLS (CELLS)
    ) u_config_registers (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .ring_flag       (ring_flag),
        .ring_addr       (ring_addr),
        .ring_data       (ring_data),
        .ring_active     (ring_active),
        .commit_request  (commit_request),
        .cell_enable     (cell_enable),
        .midamble_code   (midamble_code),
        .scrambling_code (scrambling_code),
        .code_mask       (code_mask),
        .modulation      (modulation),
        .gain            (gain),
        .forget_exp      (forget_exp),
        .carrier_select  (carrier_select),
        .carrier_changed (carrier_changed)
    );

    task automatic fail(string message);
        errors++;
        $display("ERROR at %0t ps: %s", $time, message);
    endtask

    // Register model, one core cycle at a time
    logic [7:0] model_bytes [4][48];
    logic [7:0] model_committed [4][48];
    logic [3:0] model_forget;
    logic [3:0] model_forget_committed;
    logic [1:0] model_carrier;
    logic       model_changed;
    logic       model_pending;
    int         writes_seen = 0;
    int         commits_seen = 0;

    function automatic bit is_cell_register(int offset);
        return offset <= 22 || (offset >= 24 && offset <= 39);
    endfunction

    task automatic model_reset();
        for (int c = 0; c < 4; c++) begin
            for (int o = 0; o < 48; o++) begin
                model_bytes[c][o] = '0;
                model_committed[c][o] = '0;
            end
        end
        model_forget = 4'd4;
        model_forget_committed = 4'd4;
        model_carrier = 2'd0;
        model_changed = 1'b0;
        model_pending = 1'b0;
    endtask

    task automatic model_cycle(bit write, logic [7:0] addr, logic [7:0] data, bit commit);
        int cell_number;
        int offset;
        bit staged;

        cell_number = int'(addr) / 48;
        offset = int'(addr) % 48;
        staged = 1'b0;
        model_changed = 1'b0;

        if (commit && model_pending) begin
            model_committed = model_bytes;
            model_forget_committed = model_forget;
            commits_seen++;
        end

        if (write) begin
            if (addr < 192 && cell_number < CELLS && is_cell_register(offset)) begin
                model_bytes[cell_number][offset] = data;
                staged = 1'b1;
            end else if (addr == 192) begin
                model_forget = data[3:0] < 4 ? 4'd4 : data[3:0] > 10 ? 4'd10 : data[3:0];
                staged = 1'b1;
            end else if (addr == 193) begin
                model_changed = data[1:0] != model_carrier;
                model_carrier = data[1:0];
            end
        end

        if (write && addr == 194) begin
            model_pending = 1'b1;
        end else if (staged || commit) begin
            model_pending = 1'b0;
        end
    endtask

    task automatic model_compare();
        for (int c = 0; c < CELLS; c++) begin
            if (cell_enable[c] !== model_committed[c][0][0]) begin
                fail($sformatf("cell_number %0d enable %b, expected %b", c, cell_enable[c], model_committed[c][0][0]));
            end
            for (int b = 0; b < 16; b++) begin
                if (midamble_code[128*c + 8*b +: 8] !== model_committed[c][1 + b]) begin
                    fail($sformatf("cell_number %0d midamble byte %0d", c, b));
                end
                if (gain[128*c + 8*b +: 8] !== model_committed[c][24 + b]) begin
                    fail($sformatf("cell_number %0d gain %0d", c, b));
                end
            end
            for (int b = 0; b < 2; b++) begin
                if (scrambling_code[16*c + 8*b +: 8] !== model_committed[c][17 + b]) begin
                    fail($sformatf("cell_number %0d scrambling byte %0d", c, b));
                end
                if (code_mask[16*c + 8*b +: 8] !== model_committed[c][19 + b]) begin
                    fail($sformatf("cell_number %0d code mask byte %0d", c, b));
                end
                if (modulation[16*c + 8*b +: 8] !== model_committed[c][21 + b]) begin
                    fail($sformatf("cell_number %0d modulation byte %0d", c, b));
                end
            end
        end
        if (forget_exp !== model_forget_committed) begin
            fail($sformatf("forget_exp %0d, expected %0d", forget_exp, model_forget_committed));
        end
        if (carrier_select !== model_carrier) begin
            fail($sformatf("carrier_select %0d, expected %0d", carrier_select, model_carrier));
        end
        if (carrier_changed !== model_changed) begin
            fail($sformatf("carrier_changed %b, expected %b", carrier_changed, model_changed));
        end
    endtask

    // Ring flag toggles, as the core must see them
    typedef struct {
        longint     time_ps;
        logic [7:0] addr;
        logic [7:0] data;
        int         core_epoch;
        bit         optional;
    } toggle_t;

    toggle_t toggles [$];
    int      core_epoch = 0;
    longint  last_reset_event = 0;
    bit      previous_flag = 1'b0;
    bit      previous_ring_live = 1'b0;

    always @(negedge rst_core_pin_n or negedge rst_ring_pin_n) begin
        last_reset_event = $time;
    end

    always @(negedge core_rst_n) begin
        core_epoch++;
    end

    always @(posedge clk_ring) begin
        #1;
        if (ring_rst_n && previous_ring_live && ring_flag != previous_flag) begin
            toggle_t toggle;
            toggle.time_ps = $time;
            toggle.addr = ring_addr;
            toggle.data = ring_data;
            toggle.core_epoch = core_rst_n ? core_epoch : -1;
            toggle.optional = 1'b0;
            toggles.push_back(toggle);
        end
        previous_flag = ring_flag;
        previous_ring_live = ring_rst_n;
    end

    // Mark toggles that a reset overtook as optional
    always @(negedge rst_core_pin_n or negedge rst_ring_pin_n) begin
        foreach (toggles[i]) begin
            if ($time - toggles[i].time_ps < 6 * CORE_CYCLE) begin
                toggles[i].optional = 1'b1;
            end
        end
    end

    // Core side checks, each core cycle
    always @(negedge clk_core) begin
        bit     write;
        longint delay;

        write = u_config_registers.write;

        if (!core_rst_n) begin
            model_reset();
            model_compare();
        end else begin
            model_compare();
            if ($isunknown({cell_enable, midamble_code, scrambling_code, code_mask, modulation, gain, forget_exp, carrier_select, carrier_changed, write})) begin
                fail("configuration output unknown after reset");
            end

            if (write) begin
                while (toggles.size() > 0 && toggles[0].core_epoch != core_epoch) begin
                    void'(toggles.pop_front());
                end
                if (toggles.size() == 0) begin
                    fail($sformatf("register write of %02x to %0d without a frame", ring_data, ring_addr));
                end else begin
                    if (toggles[0].addr !== ring_addr || toggles[0].data !== ring_data) begin
                        fail($sformatf("write %0d = %02x, frame held %0d = %02x", ring_addr, ring_data, toggles[0].addr, toggles[0].data));
                    end
                    delay = $time + longint'(CORE_HALF) - toggles[0].time_ps;
                    if (delay > 4 * CORE_CYCLE) begin
                        fail($sformatf("write %0d ps after the toggle", delay));
                    end
                    if (delay < 3 * CORE_CYCLE) begin
                        fail($sformatf("write %0d ps after the toggle, sooner than three synchronizer stages", delay));
                    end
                    void'(toggles.pop_front());
                end
                writes_seen++;
            end

            while (toggles.size() > 0 && toggles[0].core_epoch != core_epoch) begin
                void'(toggles.pop_front());
            end
            while (toggles.size() > 0 && $time - toggles[0].time_ps > 6 * CORE_CYCLE) begin
                if (!toggles[0].optional) begin
                    fail($sformatf("frame %0d = %02x taken but never written", toggles[0].addr, toggles[0].data));
                end
                void'(toggles.pop_front());
            end

            model_cycle(write, ring_addr, ring_data, commit_request);
        end
    end

    // Forwarding check, two ring cycles from pin to pin
    typedef struct {
        bit         frame;
        logic [7:0] data;
        int         index;
    } ring_byte_t;

    ring_byte_t pin_history [$];
    int         pin_index = 0;
    bit         pin_frame_previous = 1'b0;
    int         forward_checks = 0;

    typedef struct {
        logic [7:0] addr;
        logic [7:0] data;
        int         take;
        longint     time_ps;
    } frame_t;

    frame_t     frames_expected [$];
    logic [7:0] frame_bytes [3];
    int         core_active_history = 0;
    int         ring_live_history = 0;
    int         frames_taken = 0;
    bit         previous_flag_take = 1'b0;

    always @(negedge clk_ring) begin
        ring_byte_t now;
        int index;

        core_active_history = (core_active_history << 1) | int'(core_rst_n);
        ring_live_history = (ring_live_history << 1) | int'(ring_rst_n);

        if (!ring_rst_n) begin
            frames_expected.delete();
            pin_history.delete();
            pin_frame_previous = 1'b0;
            if (ring_out_frame !== 1'b0) begin
                fail("ring_out_frame high in ring reset");
            end
        end else begin
            if ($isunknown({ring_out_frame, ring_out_data, ring_flag, ring_active})) begin
                fail("ring output unknown after reset");
            end
            index = (ring_in_frame && !pin_frame_previous) ? 0 : pin_index;
            now.frame = ring_in_frame;
            now.data = ring_in_data;
            now.index = index;
            pin_history.push_back(now);

            if (ring_in_frame) begin
                frame_bytes[index] = ring_in_data;
                if (index == 2 && frame_bytes[0] == 8'd0) begin
                    frame_t frame;
                    frame.addr = frame_bytes[1];
                    frame.data = frame_bytes[2];
                    frame.time_ps = $time;
                    if ((ring_live_history & 32'h3f) != 32'h3f || ((core_active_history & 32'h3f) != 32'h3f && (core_active_history & 32'h3f) != 0)) begin
                        frame.take = 2;
                    end else if (core_rst_n) begin
                        frame.take = 1;
                    end else begin
                        frame.take = 0;
                    end
                    frames_expected.push_back(frame);
                end
                pin_index = index == 2 ? 0 : index + 1;
            end
            pin_frame_previous = ring_in_frame;

            // Outputs show the pins of two negative edges back
            if (pin_history.size() == 3) begin
                ring_byte_t old;
                old = pin_history.pop_front();
                if (ring_out_frame !== old.frame) begin
                    fail($sformatf("ring_out_frame %b, expected %b", ring_out_frame, old.frame));
                end else if (old.frame) begin
                    if (ring_out_data !== (old.index == 0 ? old.data - 8'd1 : old.data)) begin
                        fail($sformatf("ring_out_data %02x, sent %02x as byte %0d", ring_out_data, old.data, old.index));
                    end
                    forward_checks++;
                end
            end
        end
    end

    // Frame take check against the ring flag
    always @(posedge clk_ring) begin
        #2;
        if (ring_rst_n && previous_ring_live && ring_flag != previous_flag_take) begin
            bit matched;
            matched = 1'b0;
            while (!matched && frames_expected.size() > 0) begin
                if (frames_expected[0].addr === ring_addr && frames_expected[0].data === ring_data) begin
                    if (frames_expected[0].take == 0) begin
                        fail($sformatf("frame %0d = %02x taken while the core was in reset", ring_addr, ring_data));
                    end
                    matched = 1'b1;
                end else if (frames_expected[0].take == 1) begin
                    fail($sformatf("frame %0d = %02x not taken", frames_expected[0].addr, frames_expected[0].data));
                end
                void'(frames_expected.pop_front());
            end
            if (!matched) begin
                fail($sformatf("frame %0d = %02x taken but never sent", ring_addr, ring_data));
            end
            frames_taken++;
        end
        previous_flag_take = ring_flag;
        while (frames_expected.size() > 0 && $time - frames_expected[0].time_ps > 3 * RING_CYCLE) begin
            if (frames_expected[0].take == 1) begin
                fail($sformatf("frame %0d = %02x not taken", frames_expected[0].addr, frames_expected[0].data));
            end
            void'(frames_expected.pop_front());
        end
    end

    // Ring stimulus
    task automatic ring_byte(bit frame, logic [7:0] data);
        @(posedge clk_ring);
        #1000;
        ring_in_frame = frame;
        ring_in_data = data;
    endtask

    task automatic ring_idle(int cycles);
        repeat (cycles) begin
            ring_byte(1'b0, 8'($urandom));
        end
    endtask

    task automatic ring_frame(logic [7:0] hop, logic [7:0] addr, logic [7:0] data);
        ring_byte(1'b1, hop);
        ring_byte(1'b1, addr);
        ring_byte(1'b1, data);
    endtask

    task automatic send(logic [7:0] addr, logic [7:0] data);
        ring_frame(8'd0, addr, data);
        ring_idle(1);
    endtask

    task automatic commit_pulse();
        @(posedge clk_core);
        #500;
        commit_request = 1'b1;
        @(posedge clk_core);
        #500;
        commit_request = 1'b0;
    endtask

    task automatic settle();
        ring_idle(2);
        repeat (8) @(posedge clk_core);
    endtask

    task automatic core_reset_pulse();
        rst_core_pin_n = 1'b0;
        #200000;
        rst_core_pin_n = 1'b1;
    endtask

    task automatic ring_reset_pulse();
        rst_ring_pin_n = 1'b0;
        #200000;
        rst_ring_pin_n = 1'b1;
    endtask

    // Toggle count parity of the ring flag
    task automatic set_flag_parity(bit parity);
        if (ring_flag != parity) begin
            send(8'd195, 8'h00);
        end
        settle();
    endtask

    task automatic fill_cells();
        for (int c = 0; c < 4; c++) begin
            for (int o = 0; o < 48; o++) begin
                send(8'(48 * c + o), 8'($urandom));
            end
        end
        send(8'd192, 8'($urandom_range(0, 15)));
    endtask

    int expected_commits;

    initial begin
        if ($test$plusargs("bad_input")) begin
            bad_input = 1'b1;
        end
        model_reset();

        $display("reset");
        #100000;
        rst_core_pin_n = 1'b1;
        rst_ring_pin_n = 1'b1;
        ring_idle(4);

        $display("frames: every address, with cells beyond CELLS ignored");
        fill_cells();
        send(8'd194, 8'h00);
        settle();
        commit_pulse();
        settle();
        if (commits_seen != 1) begin
            fail("first configuration not committed");
        end

        $display("frames: other copies and unused addresses");
        for (int i = 0; i < 40; i++) begin
            ring_frame(8'($urandom_range(1, 255)), 8'($urandom), 8'($urandom));
            ring_idle($urandom_range(0, 2));
        end
        for (int a = 195; a < 256; a++) begin
            send(8'(a), 8'($urandom));
        end
        settle();

        $display("back-to-back frames with the frame signal held high");
        for (int i = 0; i < 60; i++) begin
            ring_frame(8'($urandom_range(0, 1)), 8'($urandom_range(0, 143)), 8'($urandom));
        end
        ring_idle(1);
        for (int i = 0; i < 20; i++) begin
            ring_frame(8'd0, 8'($urandom_range(0, 194)), 8'($urandom));
        end
        ring_idle(1);
        settle();

        $display("cut frames");
        for (int i = 0; i < 20; i++) begin
            ring_byte(1'b1, 8'd0);
            if (i % 2 == 1) begin
                ring_byte(1'b1, 8'($urandom_range(0, 143)));
            end
            ring_idle(1);
        end
        settle();

        $display("forgetting exponent clamp");
        for (int n = 0; n < 16; n++) begin
            send(8'd192, 8'(n));
            send(8'd194, 8'h00);
            settle();
            commit_pulse();
            settle();
            if (int'(forget_exp) != (n < 4 ? 4 : n > 10 ? 10 : n)) begin
                fail($sformatf("forget exponent %0d gave %0d", n, forget_exp));
            end
        end

        $display("commit and cancel");
        expected_commits = commits_seen;
        send(8'd1, 8'ha5);
        send(8'd194, 8'h00);
        send(8'd2, 8'h5a);
        settle();
        commit_pulse();
        settle();
        if (commits_seen != expected_commits) begin
            fail("a cancelled commit was performed");
        end
        send(8'd194, 8'h00);
        send(8'd193, 8'd2);
        send(8'd23, 8'hff);
        send(8'd150, 8'hff);
        send(8'd200, 8'hff);
        settle();
        commit_pulse();
        settle();
        if (commits_seen != expected_commits + 1) begin
            fail("commit lost after carrier and ignored writes");
        end
        commit_pulse();
        settle();
        if (commits_seen != expected_commits + 1) begin
            fail("second commit without a commit write");
        end

        $display("carrier select");
        send(8'd193, 8'd2);
        send(8'd193, 8'd1);
        send(8'd193, 8'd3);
        send(8'd193, 8'd0);
        settle();

        $display("commit request in each cycle around a write");
        for (int offset = 0; offset < 12; offset++) begin
            send(8'd194, 8'h00);
            settle();
            fork
                send(8'd5, 8'(offset));
                begin
                    @(posedge ring_flag or negedge ring_flag);
                    repeat (offset) @(posedge clk_core);
                    commit_pulse();
                end
            join
            settle();
            commit_pulse();
            settle();
        end

        $display("commit request in each cycle around a commit write");
        for (int offset = 0; offset < 12; offset++) begin
            send(8'd6, 8'(offset));
            settle();
            fork
                send(8'd194, 8'h00);
                begin
                    @(posedge ring_flag or negedge ring_flag);
                    repeat (offset) @(posedge clk_core);
                    commit_pulse();
                end
            join
            settle();
            commit_pulse();
            settle();
        end

        for (int parity = 0; parity < 2; parity++) begin
            $display("ring reset alone in mid-traffic, flag %0d", parity);
            send(8'd10, 8'h11);
            send(8'd194, 8'h00);
            set_flag_parity(parity[0]);
            fork
                begin
                    for (int i = 0; i < 10; i++) begin
                        ring_frame(8'($urandom_range(0, 1)), 8'd3, 8'($urandom));
                    end
                end
                begin
                    repeat ($urandom_range(3, 20)) @(posedge clk_ring);
                    #(longint'($urandom_range(1, RING_CYCLE)));
                    ring_reset_pulse();
                end
            join
            ring_idle(1);
            send(8'd11, 8'h22);
            settle();
            commit_pulse();
            settle();

            $display("ring reset in each core cycle of a transfer, flag %0d", parity);
            for (int offset = 0; offset < 8; offset++) begin
                set_flag_parity(parity[0]);
                fork
                    send(8'd12, 8'(offset));
                    begin
                        @(posedge ring_flag or negedge ring_flag);
                        repeat (offset) @(posedge clk_core);
                        #100;
                        ring_reset_pulse();
                    end
                join
                ring_idle(2);

                // First frame after the ring reset is taken
                ring_frame(bad_input ? 8'd1 : 8'd0, 8'd13, 8'(offset));
                settle();
                if (ring_addr != 8'd13 || ring_data != 8'(offset)) begin
                    fail("first frame after the ring reset not taken");
                end
            end
            settle();

            $display("core reset alone in mid-traffic, flag %0d", parity);
            set_flag_parity(parity[0]);
            fork
                begin
                    for (int i = 0; i < 40; i++) begin
                        ring_frame(8'd0, 8'($urandom_range(0, 194)), 8'($urandom));
                    end
                end
                begin
                    repeat ($urandom_range(3, 20)) @(posedge clk_ring);
                    #(longint'($urandom_range(1, RING_CYCLE)));
                    core_reset_pulse();
                end
            join
            ring_idle(1);
            settle();

            $display("core reset in each core cycle of a transfer, flag %0d", parity);
            for (int offset = 0; offset < 8; offset++) begin
                set_flag_parity(parity[0]);
                fork
                    send(8'd14, 8'(offset));
                    begin
                        @(posedge ring_flag or negedge ring_flag);
                        repeat (offset) @(posedge clk_core);
                        #100;
                        core_reset_pulse();
                    end
                join
                ring_idle(3);

                // First frame after the core reset is performed
                expected_commits = writes_seen;
                send(8'd15, 8'(offset));
                settle();
                if (writes_seen != expected_commits + 1) begin
                    fail("first frame after the core reset not performed");
                end
            end

            $display("both resets together, flag %0d", parity);
            set_flag_parity(parity[0]);
            fork
                begin
                    for (int i = 0; i < 10; i++) begin
                        ring_frame(8'd0, 8'($urandom_range(0, 194)), 8'($urandom));
                    end
                end
                begin
                    repeat ($urandom_range(3, 10)) @(posedge clk_ring);
                    fork
                        core_reset_pulse();
                        ring_reset_pulse();
                    join
                end
            join
            ring_idle(3);
            fill_cells();
            send(8'd194, 8'h00);
            settle();
            commit_pulse();
            settle();
        end

        $display("%0d register writes, %0d commits, %0d frames taken, %0d bytes forwarded", writes_seen, commits_seen, frames_taken, forward_checks);
        if (errors == 0 && writes_seen > 500 && forward_checks > 1000) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
            $fatal(1, "testbench failed");
        end
        $finish;
    end

endmodule
