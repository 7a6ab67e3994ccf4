// Dowitcher-CE channel tracker

module dowitcher #(
    parameter int CELLS = 2
) (
    input  logic        clk_core,
    input  logic        clk_ring,
    input  logic        rst_core_n,
    input  logic        rst_ring_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [31:0] s_chip_tdata,
    input  logic [1:0]  s_chip_tid,
    input  logic        s_chip_tuser,
    input  logic        s_chip_tvalid,
    output logic [31:0] m_chip_tdata,
    output logic [1:0]  m_chip_tid,
    output logic        m_chip_tuser,
    output logic        m_chip_tvalid,
    input  logic [63:0] s_rec_tdata,
    input  logic        s_rec_tlast,
    input  logic        s_rec_tvalid,
    output logic        s_rec_tready,
    output logic [63:0] m_rec_tdata,
    output logic        m_rec_tlast,
    output logic        m_rec_tvalid,
    input  logic        m_rec_tready,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // Resets and test control
    logic core_rst_n;
    logic ring_rst_n;
    logic clock_gate_test;

    // Configuration
    logic                 ring_flag;
    logic [7:0]           ring_addr;
    logic [7:0]           ring_data;
    logic                 ring_active;
    logic                 commit_request;
    logic [CELLS-1:0]     cell_enable;
    logic [CELLS*128-1:0] midamble_code;
    logic [CELLS*16-1:0]  scrambling_code;
    logic [CELLS*16-1:0]  code_mask;
    logic [CELLS*16-1:0]  modulation;
    logic [CELLS*128-1:0] gain;
    logic [3:0]           forget_exp;
    logic [1:0]           carrier_select;
    logic                 carrier_changed;

    // Chip path and page
    logic        own_valid;
    logic        own_first;
    logic [23:0] own_chip;
    logic        tracking_busy;
    logic        handover;
    logic [1:0]  handover_carrier;
    logic        page_dropped;
    logic        rd_en;
    logic [8:0]  rd_addr;
    logic [47:0] rd_data;

    // Seeding
    logic        est_start;
    logic [1:0]  est_cell;
    logic        est_valid;
    logic [23:0] est_chip;
    logic        est_done;
    logic        seed_we;
    logic [1:0]  seed_cell;
    logic [3:0]  seed_index;
    logic [31:0] seed_data;

    // Detection and remodulation
    logic                win_valid;
    logic [4:0]          win_index;
    logic [23:0]         win_chip;
    logic                det_start;
    logic [1:0]          det_slot;
    logic                det_done;
    logic                dec_we;
    logic [1:0]          dec_cell;
    logic [1:0]          dec_slot;
    logic [95:0]         dec_data;
    logic                rm_req;
    logic [9:0]          rm_chip;
    logic                rm_valid;
    logic [CELLS*24-1:0] rm_x0;
    logic [CELLS*24-1:0] rm_x1;

    // Engine commands
    logic             eng_field_start;
    logic             eng_preload;
    logic             eng_update;
    logic [23:0]      eng_y;
    logic             eng_dir;
    logic             eng_copy;
    logic             eng_stream;
    logic [1:0]       eng_stream_cell;
    logic             eng_stream_seed;
    logic [CELLS-1:0] eng_busy;

    // Engine results and the joint error
    logic [CELLS-1:0]    tap_valid;
    logic [3:0]          tap_index [CELLS];
    logic [31:0]         tap_data [CELLS];
    logic [7:0]          tap_exponent [CELLS];
    logic [CELLS-1:0]    pr_valid;
    logic [CELLS*72-1:0] pr;
    logic [CELLS-1:0]    gp_valid;
    logic [CELLS*48-1:0] gp;
    logic                e_valid;
    logic [31:0]         e;
    logic                gj_valid;
    logic [47:0]         gj;

    // Tap bus and record header
    logic        bus_valid;
    logic [1:0]  bus_cell;
    logic [3:0]  bus_index;
    logic [31:0] bus_data;
    logic [7:0]  bus_exponent;
    logic        bus_record;
    logic        bus_field;
    logic [4:0]  bus_symbol;
    logic [7:0]  slot_seq;
    logic [1:0]  slot_carrier;

    // Release each reset in its own clock
    reset_synchronizer u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_synchronizer u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_n_in  (rst_ring_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

    assign clock_gate_test = scan_en | test_mode;

    // Tie the scan outputs low until the scan stitch connects the chains
    assign scan_out = 16'd0;

    // Ring and configuration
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

    // Chip path and page
    chip_port u_chip_port (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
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
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .own_valid        (own_valid),
        .own_first        (own_first),
        .own_chip         (own_chip),
        .carrier_select   (carrier_select),
        .carrier_changed  (carrier_changed),
        .tracking_busy    (tracking_busy),
        .handover         (handover),
        .handover_carrier (handover_carrier),
        .page_dropped     (page_dropped),
        .rd_en            (rd_en),
        .rd_addr          (rd_addr),
        .rd_data          (rd_data)
    );

    // Schedule
    slot_sequencer #(
        .CELLS (CELLS)
    ) u_slot_sequencer (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .cell_enable      (cell_enable),
        .handover_carrier (handover_carrier),
        .handover         (handover),
        .tracking_busy    (tracking_busy),
        .commit_request   (commit_request),
        .rd_en            (rd_en),
        .rd_addr          (rd_addr),
        .rd_data          (rd_data),
        .est_start        (est_start),
        .est_cell         (est_cell),
        .est_valid        (est_valid),
        .est_chip         (est_chip),
        .est_done         (est_done),
        .win_valid        (win_valid),
        .win_index        (win_index),
        .win_chip         (win_chip),
        .det_start        (det_start),
        .det_slot         (det_slot),
        .det_done         (det_done),
        .rm_req           (rm_req),
        .rm_chip          (rm_chip),
        .rm_valid         (rm_valid),
        .eng_field_start  (eng_field_start),
        .eng_preload      (eng_preload),
        .eng_update       (eng_update),
        .eng_y            (eng_y),
        .eng_dir          (eng_dir),
        .eng_copy         (eng_copy),
        .eng_stream       (eng_stream),
        .eng_stream_cell  (eng_stream_cell),
        .eng_stream_seed  (eng_stream_seed),
        .eng_busy         (eng_busy),
        .bus_record       (bus_record),
        .bus_field        (bus_field),
        .bus_symbol       (bus_symbol),
        .slot_seq         (slot_seq),
        .slot_carrier     (slot_carrier)
    );

    // Seeds, decisions and reference chips
    midamble_estimator #(
        .CELLS (CELLS)
    ) u_midamble_estimator (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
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

    detector #(
        .CELLS (CELLS)
    ) u_detector (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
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

    remodulator #(
        .CELLS (CELLS)
    ) u_remodulator (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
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

    // One engine per tracked cell
    for (genvar c = 0; c < CELLS; c++) begin : g_engine
        rls_engine #(
            .CELL_INDEX (c)
        ) u_engine (
            .clk             (clk_core),
            .rst_n           (core_rst_n),
            .clock_gate_test (clock_gate_test),
            .cell_enable     (cell_enable[c]),
            .forget_exp      (forget_exp),
            .eng_field_start (eng_field_start),
            .eng_preload     (eng_preload),
            .eng_update      (eng_update),
            .eng_y           (eng_y),
            .eng_dir         (eng_dir),
            .eng_copy        (eng_copy),
            .eng_stream      (eng_stream),
            .eng_stream_cell (eng_stream_cell),
            .eng_stream_seed (eng_stream_seed),
            .eng_busy        (eng_busy[c]),
            .seed_we         (seed_we),
            .seed_cell       (seed_cell),
            .seed_index      (seed_index),
            .seed_data       (seed_data),
            .rm_valid        (rm_valid),
            .rm_x0           (rm_x0[c*24 +: 24]),
            .rm_x1           (rm_x1[c*24 +: 24]),
            .tap_valid       (tap_valid[c]),
            .tap_index       (tap_index[c]),
            .tap_data        (tap_data[c]),
            .tap_exponent    (tap_exponent[c]),
            .pr_valid        (pr_valid[c]),
            .pr              (pr[c*72 +: 72]),
            .gp_valid        (gp_valid[c]),
            .gp              (gp[c*48 +: 48]),
            .e_valid         (e_valid),
            .e               (e),
            .gj_valid        (gj_valid),
            .gj              (gj)
        );
    end

    error_combiner #(
        .CELLS (CELLS)
    ) u_error_combiner (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .cell_enable (cell_enable),
        .forget_exp  (forget_exp),
        .eng_y       (eng_y),
        .pr_valid    (pr_valid),
        .pr          (pr),
        .gp_valid    (gp_valid),
        .gp          (gp),
        .e_valid     (e_valid),
        .e           (e),
        .gj_valid    (gj_valid),
        .gj          (gj)
    );

    // Combine the tap outputs, of which only one is valid at a time
    always_comb begin
        bus_valid = 1'b0;
        bus_cell  = 2'd0;
        bus_index = 4'd0;
        bus_data  = 32'd0;
        bus_exponent = 8'd0;
        for (int c = 0; c < CELLS; c++) begin
            bus_valid = bus_valid | tap_valid[c];
            bus_cell  = bus_cell | ({2{tap_valid[c]}} & 2'(c));
            bus_index = bus_index | ({4{tap_valid[c]}} & tap_index[c]);
            bus_data  = bus_data | ({32{tap_valid[c]}} & tap_data[c]);
            bus_exponent = bus_exponent | ({8{tap_valid[c]}} & tap_exponent[c]);
        end
    end

    // Records
    record_merge u_record_merge (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .bus_valid       (bus_valid),
        .bus_cell        (bus_cell),
        .bus_index       (bus_index),
        .bus_data        (bus_data),
        .bus_exponent    (bus_exponent),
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

endmodule
