// Slot buffer

module slot_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        own_valid,
    input  logic        own_first,
    input  logic [23:0] own_chip,
    input  logic [1:0]  carrier_select,
    input  logic        carrier_changed,
    input  logic        tracking_busy,
    output logic        handover,
    output logic [1:0]  handover_carrier,
    output logic        page_dropped,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [47:0] rd_data
);

    localparam int SLOT_CHIPS = 864;

    logic        fill_page;
    logic        filling;
    logic [9:0]  chip_count;
    logic        page_valid;
    logic        marker;
    logic        write_chip;
    logic        write_page;
    logic [9:0]  write_index;

    logic [3:0]  sram_write;
    logic [7:0]  write_addr;
    logic        write_odd;
    logic [23:0] write_chip_data;

    logic [3:0]  sram_read;
    logic [1:0]  read_select;
    logic [1:0]  data_select;
    logic [47:0] sram_rdata [4];

    // Fill state
    assign marker = own_valid && own_first;
    assign page_valid = filling && chip_count == 10'(SLOT_CHIPS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_page        <= 1'b0;
            filling          <= 1'b0;
            chip_count       <= '0;
            handover         <= 1'b0;
            handover_carrier <= 2'd0;
            page_dropped     <= 1'b0;
        end else begin
            handover     <= 1'b0;
            page_dropped <= 1'b0;

            if (carrier_changed) begin
                filling    <= 1'b0;
                chip_count <= '0;
            end else if (marker) begin
                filling    <= 1'b1;
                chip_count <= 10'd1;
                // Take the carrier with the decision, before a write that follows the marker can change it
                if (page_valid && !tracking_busy) begin
                    fill_page        <= !fill_page;
                    handover         <= 1'b1;
                    handover_carrier <= carrier_select;
                end else if (filling) begin
                    page_dropped <= 1'b1;
                end
            end else if (own_valid && filling && chip_count <= 10'(SLOT_CHIPS)) begin
                chip_count <= chip_count + 10'd1;
            end
        end
    end

    // Chip write, one word half at a time
    assign write_chip = !carrier_changed && own_valid && (marker || (filling && chip_count < 10'(SLOT_CHIPS)));
    assign write_page = (marker && page_valid && !tracking_busy) ? !fill_page : fill_page;
    assign write_index = marker ? 10'd0 : chip_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_write <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                sram_write[i] <= write_chip && write_page == i[1] && write_index[9] == i[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        write_addr      <= write_index[8:1];
        write_odd       <= write_index[0];
        write_chip_data <= own_chip;
    end

    // Reads go to the page that is not filling
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            sram_read[i] = rd_en && fill_page != i[1] && rd_addr[8] == i[0];
        end
    end

    // Read data select, two cycles behind the address
    always_ff @(posedge clk) begin
        read_select <= {!fill_page, rd_addr[8]};
        data_select <= read_select;
    end

    assign rd_data = sram_rdata[data_select];

    // Memories
    sram_1p_256x48 u_sram_0 (
        .clk    (clk),
        .enable (sram_write[0] | sram_read[0]),
        .write  (sram_write[0]),
        .addr   (sram_write[0] ? write_addr : rd_addr[7:0]),
        .wdata  ({write_chip_data, write_chip_data}),
        .wmask  ({{24{write_odd}}, {24{!write_odd}}}),
        .rdata  (sram_rdata[0])
    );

    sram_1p_256x48 u_sram_1 (
        .clk    (clk),
        .enable (sram_write[1] | sram_read[1]),
        .write  (sram_write[1]),
        .addr   (sram_write[1] ? write_addr : rd_addr[7:0]),
        .wdata  ({write_chip_data, write_chip_data}),
        .wmask  ({{24{write_odd}}, {24{!write_odd}}}),
        .rdata  (sram_rdata[1])
    );

    sram_1p_256x48 u_sram_2 (
        .clk    (clk),
        .enable (sram_write[2] | sram_read[2]),
        .write  (sram_write[2]),
        .addr   (sram_write[2] ? write_addr : rd_addr[7:0]),
        .wdata  ({write_chip_data, write_chip_data}),
        .wmask  ({{24{write_odd}}, {24{!write_odd}}}),
        .rdata  (sram_rdata[2])
    );

    sram_1p_256x48 u_sram_3 (
        .clk    (clk),
        .enable (sram_write[3] | sram_read[3]),
        .write  (sram_write[3]),
        .addr   (sram_write[3] ? write_addr : rd_addr[7:0]),
        .wdata  ({write_chip_data, write_chip_data}),
        .wmask  ({{24{write_odd}}, {24{!write_odd}}}),
        .rdata  (sram_rdata[3])
    );

endmodule
