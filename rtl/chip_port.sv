// Chip stream port

module chip_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] s_chip_tdata,
    input  logic [1:0]  s_chip_tid,
    input  logic        s_chip_tuser,
    input  logic        s_chip_tvalid,
    output logic [31:0] m_chip_tdata,
    output logic [1:0]  m_chip_tid,
    output logic        m_chip_tuser,
    output logic        m_chip_tvalid,
    input  logic [1:0]  carrier_select,
    output logic        own_valid,
    output logic        own_first,
    output logic [23:0] own_chip
);

    logic [31:0] south_data;
    logic [1:0]  south_id;
    logic        south_first;
    logic        south_valid;
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    logic        selected;

    // South port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            south_data  <= '0;
            south_id    <= '0;
            south_first <= 1'b0;
            south_valid <= 1'b0;
        end else begin
            south_data  <= s_chip_tdata;
            south_id    <= s_chip_tid;
            south_first <= s_chip_tuser;
            south_valid <= s_chip_tvalid;
        end
    end

    // North port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_chip_tdata  <= '0;
            m_chip_tid    <= '0;
            m_chip_tuser  <= 1'b0;
            m_chip_tvalid <= 1'b0;
        end else begin
            m_chip_tdata  <= south_data;
            m_chip_tid    <= south_id;
            m_chip_tuser  <= south_first;
            m_chip_tvalid <= south_valid;
        end
    end

    // Saturate I and Q to 12 bits
    always_comb begin
        if (!south_data[15] && south_data[14:11] != 4'b0000) begin
            in_phase = 12'h7ff;
        end else if (south_data[15] && south_data[14:11] != 4'b1111) begin
            in_phase = 12'h800;
        end else begin
            in_phase = south_data[11:0];
        end

        if (!south_data[31] && south_data[30:27] != 4'b0000) begin
            quadrature = 12'h7ff;
        end else if (south_data[31] && south_data[30:27] != 4'b1111) begin
            quadrature = 12'h800;
        end else begin
            quadrature = south_data[27:16];
        end
    end

    // Select this copy's carrier, where 3 selects none
    assign selected = south_valid && south_id == carrier_select && carrier_select != 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_valid <= 1'b0;
            own_first <= 1'b0;
        end else begin
            own_valid <= selected;
            own_first <= south_first;
        end
    end

    always_ff @(posedge clk) begin
        own_chip <= {quadrature, in_phase};
    end

endmodule
