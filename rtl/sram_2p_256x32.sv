// Two-port SRAM, 256 x 32

module sram_2p_256x32 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data
);

    logic [31:0] macro_dout;

    // Port A reads, port B writes
    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Capture read data beside the pins
    always_ff @(posedge clk) begin
        read_data <= macro_dout;
    end

    // The macro gives no defined data when both ports meet on one word
    assert property (@(posedge clk) (read_enable === 1'b1 && write_enable === 1'b1) |-> read_addr != write_addr)
        else $error("sram_2p_256x32: read and write of word %0d in one cycle", read_addr);

endmodule
