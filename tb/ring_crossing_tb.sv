// Ring reset crossing testbench

`timescale 1ns/1ps

module ring_crossing_tb;

    localparam int  CELLS       = 2;
    localparam real CORE_PERIOD = 6.1035;
    localparam real RING_PERIOD = 40.0;
    localparam int  SKEW_COUNT  = 14;
    localparam int  PHASE_COUNT = 6;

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
    logic       flag_late;
    logic       active_late;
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

    // List skews, ring_active's arrival minus ring_flag's, up to the 20 ns bound from the reset ports
    real skews [SKEW_COUNT] = '{-20.0, -12.207, -6.1035, -0.4, 0.0, 0.1, 0.4, 1.0, 2.0, 3.0, 6.1035, 12.207, 18.0,
                                20.0};

    // List the times of a ring reset against a ring edge
    real leads [5] = '{-0.5, -0.1, 0.0, 0.1, 0.5};

    // List phases, ring_flag's arrival ahead of the next core edge
    // The phases at and just before the edge also stand for a metastable first stage that resolves late.
    real phases [PHASE_COUNT] = '{5.5, 3.0, 1.0, 0.2, 0.05, 0.0};

    realtime flag_delay = 1.0;
    realtime active_delay = 1.0;
    realtime core_period;
    realtime flag_fall;
    realtime active_fall;
    int      writes = 0;

    // Generate the clocks
    initial forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    initial begin
        #7.0;
        forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
    end

    // Synchronize both resets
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

    // Delay the two crossing nets
    always @(ring_flag) flag_late <= #(flag_delay) ring_flag;
    always @(ring_active) active_late <= #(active_delay) ring_active;

    config_registers #(
        .CELLS (CELLS)
    ) u_config_registers (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .ring_flag       (flag_late),
        .ring_addr       (ring_addr),
        .ring_data       (ring_data),
        .ring_active     (active_late),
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

    // Count register writes, keeping the last address and data
    logic [7:0] last_addr;
    logic [7:0] last_data;

    always @(negedge clk_core) begin
        if (u_config_registers.write === 1'b1) begin
            writes++;
            last_addr = ring_addr;
            last_data = ring_data;
        end
    end

    // Time the falling edges at the core
    always @(negedge flag_late) flag_fall = $realtime;
    always @(negedge active_late) active_fall = $realtime;

    // Drive ring frames
    task automatic ring_byte(bit frame, logic [7:0] data);
        @(negedge clk_ring);
        ring_in_frame = frame;
        ring_in_data = data;
    endtask

    task automatic send(logic [7:0] addr, logic [7:0] data);
        int start_count;

        start_count = writes;
        ring_byte(1'b1, 8'd0);
        ring_byte(1'b1, addr);
        ring_byte(1'b1, data);
        ring_byte(1'b0, 8'd0);
        #100.0;

        // Stop if the frame is lost, since the point would prove nothing
        if (writes != start_count + 1) begin
            $fatal(1, "frame %0d = %0d gave %0d writes, expected 1", addr, data, writes - start_count);
        end
    endtask

    task automatic pulse_commit();
        @(negedge clk_core);
        commit_request = 1'b1;
        @(negedge clk_core);
        commit_request = 1'b0;
        @(negedge clk_core);
    endtask

    // Run one point
    task automatic run_point(real skew, real phase, output int window_writes, output bit flag_moved, output logic enable);
        realtime edge_time;
        int      start_count;

        // Set the net delays
        flag_delay = skew < 0.0 ? 1.0 - skew : 1.0;
        active_delay = flag_delay + skew;

        // Reset both domains
        rst_core_pin_n = 1'b0;
        rst_ring_pin_n = 1'b0;
        #100.0;
        rst_core_pin_n = 1'b1;
        rst_ring_pin_n = 1'b1;
        repeat (8) @(posedge clk_ring);

        // Enable cell 1, an odd frame count
        send(8'd48, 8'd1);

        // Reset the core alone
        rst_core_pin_n = 1'b0;
        #200.0;
        rst_core_pin_n = 1'b1;
        #200.0;

        // Reset the ring alone at the phase
        // The ring reset synchronizer clears at once, so ring_flag falls at the assertion plus its net delay.
        @(posedge clk_core);
        edge_time = $realtime + core_period;
        while (edge_time - phase - flag_delay < $realtime + 1.0) begin
            edge_time += core_period;
        end
        #(edge_time - phase - flag_delay - $realtime);
        flag_fall = -1.0;
        active_fall = -1.0;
        start_count = writes;
        rst_ring_pin_n = 1'b0;
        #300.0;
        rst_ring_pin_n = 1'b1;
        repeat (8) @(posedge clk_ring);
        window_writes = writes - start_count;

        // Check the stimulus landed where intended
        // ring_flag falls only where a ring reset clears it; then it must fall at the phase and skew wanted.
        if (active_fall < 0.0) begin
            $fatal(1, "ring_active did not fall at the core");
        end
        if (active_fall - (edge_time - phase + skew) > 0.0015 || (edge_time - phase + skew) - active_fall > 0.0015) begin
            $fatal(1, "ring_active fell at %0.3f ns, wanted %0.3f ns", active_fall, edge_time - phase + skew);
        end
        if (flag_fall >= 0.0 && (flag_fall - (edge_time - phase) > 0.0015 || (edge_time - phase) - flag_fall > 0.0015)) begin
            $fatal(1, "ring_flag fell at %0.3f ns, wanted %0.3f ns", flag_fall, edge_time - phase);
        end
        flag_moved = flag_fall >= 0.0;

        // Commit, with cell 0 as witness that the commit happened
        send(8'd0, 8'd1);
        send(8'd194, 8'd0);
        pulse_commit();
        if (cell_enable[0] !== 1'b1) begin
            $fatal(1, "commit not performed, cell_enable %b", cell_enable);
        end
        enable = cell_enable[1];
    endtask

    // Reset both domains and wait for the ring
    task automatic fresh_start();
        flag_delay = 1.0;
        active_delay = 1.0;
        rst_core_pin_n = 1'b0;
        rst_ring_pin_n = 1'b0;
        ring_in_frame = 1'b0;
        #100.0;
        rst_core_pin_n = 1'b1;
        rst_ring_pin_n = 1'b1;
        repeat (8) @(posedge clk_ring);
    endtask

    // Run frames back to back with the frame signal held high, and a ring reset alone released inside a frame
    // No write may follow the release until the frame signal has been low, and a frame after that must be written.
    task automatic stream_point(int offset, output int stray_writes, output bit later_ok);
        bit [7:0] stream [6] = '{8'd0, 8'd0, 8'd1, 8'd0, 8'd194, 8'd0};
        int released_count;

        fresh_start();
        fork
            begin
                for (int i = 0; i < 48; i++) begin
                    ring_byte(1'b1, stream[i % 6]);
                end
                ring_byte(1'b0, 8'd0);
                ring_byte(1'b0, 8'd0);
            end
            begin
                repeat (13) @(posedge clk_ring);
                #3.0;
                rst_ring_pin_n = 1'b0;
                repeat (8 + offset) @(posedge clk_ring);
                #3.0;
                rst_ring_pin_n = 1'b1;
                released_count = writes;
            end
        join
        #100.0;
        stray_writes = writes - released_count;
        send(8'd202, 8'h3c);
        later_ok = last_addr == 8'd202 && last_data == 8'h3c;
    endtask

    // Assert a ring reset alone around the ring edge that completes a frame
    // The frame may be written or lost, but a write must carry exactly the frame's address and data.
    task automatic cut_point(int edge_offset, real lead, output int cut_writes, output bit cut_ok);
        int start_count;

        fresh_start();
        send(8'd0, 8'd1);
        start_count = writes;
        fork
            begin
                ring_byte(1'b1, 8'd0);
                ring_byte(1'b1, 8'd193);
                ring_byte(1'b1, 8'd2);
                ring_byte(1'b0, 8'd0);
            end
            begin
                repeat (3 + edge_offset) @(posedge clk_ring);
                #(RING_PERIOD + lead);
                rst_ring_pin_n = 1'b0;
            end
        join
        #300.0;
        rst_ring_pin_n = 1'b1;
        repeat (8) @(posedge clk_ring);
        cut_writes = writes - start_count;
        cut_ok = cut_writes == 0 || (cut_writes == 1 && last_addr == 8'd193 && last_data == 8'd2);
    endtask

    int   failures = 0;
    int   stray_writes;
    bit   later_ok;
    int   cut_writes;
    bit   cut_ok;
    int   window_writes;
    bit   flag_moved;
    logic enable;

    initial begin
        // Measure the core period
        // The simulator rounds the half period to 1 ps, so edges are found from the clock itself.
        @(posedge clk_core);
        core_period = $realtime;
        @(posedge clk_core);
        core_period = $realtime - core_period;
        $display("core period %0.4f ns", core_period);

        // Sweep the skews
        foreach (skews[s]) begin
            foreach (phases[p]) begin
                run_point(skews[s], phases[p], window_writes, flag_moved, enable);
                $display("skew %8.4f ns  phase %5.2f ns  flag %0s  writes %0d  cell_enable[1] %b  %0s",
                         skews[s], phases[p], flag_moved ? "fell" : "kept", window_writes, enable,
                         enable === 1'b0 ? "ok" : "WROTE");
                if (enable !== 1'b0) begin
                    failures++;
                end
            end
        end

        // Release a ring reset inside a stream of frames, at each byte of a frame
        for (int offset = 0; offset < 3; offset++) begin
            stream_point(offset, stray_writes, later_ok);
            $display("stream, released %0d ring cycles later  writes before the frame signal fell %0d  next frame %0s  %0s",
                     offset, stray_writes, later_ok ? "written" : "NOT WRITTEN",
                     stray_writes == 0 && later_ok ? "ok" : "WROTE");
            if (stray_writes != 0 || !later_ok) begin
                failures++;
            end
        end

        // Cut a frame with a ring reset around the edges that take its last byte and complete it
        for (int edge_offset = -1; edge_offset <= 1; edge_offset++) begin
            foreach (leads[l]) begin
                cut_point(edge_offset, leads[l], cut_writes, cut_ok);
                $display("cut, ring edge %2d  lead %5.2f ns  writes %0d  %0s", edge_offset, leads[l], cut_writes,
                         cut_ok ? "ok" : "WROTE");
                if (!cut_ok) begin
                    failures++;
                end
            end
        end

        // Report the result
        if (failures == 0) begin
            $display("CROSSING PASS");
            $finish;
        end else begin
            $display("CROSSING FAIL: %0d points wrote", failures);
            $fatal(1, "a ring reset alone caused a write");
        end
    end

endmodule
