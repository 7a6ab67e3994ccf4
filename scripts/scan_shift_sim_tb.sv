// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_sim_tb;

    localparam int CHAINS = 16;
    localparam int MAX_LENGTH = 4096;
    localparam realtime HALF_PERIOD = 20.0;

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

    int length [CHAINS];
    int shifts;
    bit pattern [CHAINS][2 * MAX_LENGTH];
    int first_known [CHAINS];
    int first_wrong [CHAINS];
    int wrong [CHAINS];
    int arrival_delay [CHAINS];
    logic [15:0] captured [2 * MAX_LENGTH];
    int failures;

    // Pseudo-random bits of one chain, a 31-bit LFSR seeded by the chain number
    function automatic void make_pattern(int chain);
        bit [30:0] state;
        state = 31'(chain * 7919 + 12345);
        for (int i = 0; i < shifts; i++) begin
            pattern[chain][i] = state[30];
            state = {state[29:0], state[30] ^ state[27]};
        end
    endfunction

    // Delay at which the captured bits of a chain match its pattern best
    function automatic int best_delay(int chain);
        int best;
        int best_errors;
        best = -1;
        best_errors = shifts;
        for (int delay = 1; delay < shifts / 2; delay++) begin
            int errors;
            errors = 0;
            for (int edge_index = delay - 1; edge_index < shifts; edge_index++) begin
                if (captured[edge_index][chain] !== 1'(pattern[chain][edge_index - delay + 1])) errors++;
            end
            if (errors < best_errors) begin
                best_errors = errors;
                best = delay;
            end
        end
        return best;
    endfunction

    initial begin
        // Read the chain lengths
        shifts = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
                $display("FAIL  no length given for chain %0d", k);
                $fatal(1, "scan shift: missing chain length");
            end
            if (length[k] < 1 || length[k] > MAX_LENGTH) $fatal(1, "scan shift: chain %0d length %0d out of range", k, length[k]);
            if (2 * length[k] > shifts) shifts = 2 * length[k];
        end
        for (int k = 0; k < CHAINS; k++) begin
            make_pattern(k);
            first_known[k] = -1;
            first_wrong[k] = -1;
            wrong[k] = 0;
        end
        $display("scan shift: %0d shifts on both clocks, test_mode = 1, scan_en = 1", shifts);

        // Hold the design in shift
        clk_core = 1'b0;
        clk_ring = 1'b0;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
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
        scan_in = '0;

        // Shift, reading the outputs and setting the next bits midway from each falling edge to the next rising one
        for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][0];
        #(HALF_PERIOD);
        for (int edge_index = 0; edge_index < shifts; edge_index++) begin
            clk_core = 1'b1;
            clk_ring = 1'b1;
            #(HALF_PERIOD);
            clk_core = 1'b0;
            clk_ring = 1'b0;
            #(HALF_PERIOD / 2);
            captured[edge_index] = scan_out;
            for (int k = 0; k < CHAINS; k++) begin
                if (edge_index + 1 < shifts) scan_in[k] = pattern[k][edge_index + 1];
            end
            #(HALF_PERIOD / 2);
            if ((edge_index + 1) % 500 == 0) $display("scan shift: %0d of %0d shifts", edge_index + 1, shifts);
        end

        // Judge each chain, unknown until its first bit arrives and then every bit in order
        failures = 0;
        for (int k = 0; k < CHAINS; k++) begin
            for (int edge_index = 0; edge_index < shifts; edge_index++) begin
                if (first_known[k] < 0 && !$isunknown(captured[edge_index][k])) first_known[k] = edge_index;
                if (edge_index >= length[k] - 1) begin
                    if (captured[edge_index][k] !== 1'(pattern[k][edge_index - length[k] + 1])) begin
                        wrong[k]++;
                        if (first_wrong[k] < 0) first_wrong[k] = edge_index;
                    end
                end
            end
            if (wrong[k] == 0 && first_known[k] == length[k] - 1) begin
                $display("PASS  chain %2d: %4d flops, first bit out after %4d shifts, %4d bits intact", k, length[k],
                    first_known[k] + 1, shifts - length[k] + 1);
            end else begin
                failures++;
                arrival_delay[k] = best_delay(k);
                $display("FAIL  chain %2d: %4d flops expected, first known output after %0d shifts, %0d of %0d bits wrong (first at shift %0d), the pattern fits best a delay of %0d",
                    k, length[k], first_known[k] + 1, wrong[k], shifts - length[k] + 1, first_wrong[k] + 1, arrival_delay[k]);
            end
        end

        if (failures == 0) begin
            $display("scan shift: PASS, %0d chains", CHAINS);
            $finish;
        end
        $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
        $fatal(1, "scan shift failed");
    end

endmodule
