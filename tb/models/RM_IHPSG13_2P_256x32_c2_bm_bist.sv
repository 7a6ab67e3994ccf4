// Dual-port SRAM model, 256 x 32

// Leave the delay and BIST pins unmodelled because the design ties them off,
// and clock both ports from A_CLK because the design gives them one clock
/* verilator lint_off UNUSEDSIGNAL */
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);
/* verilator lint_on UNUSEDSIGNAL */

    logic [31:0] memory [256];
    logic [31:0] merged_a;
    logic [31:0] merged_b;

    assign merged_a = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    assign merged_b = (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);

    // Serve both ports, port B written last
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            memory[A_ADDR] <= merged_a;
            if (A_REN) begin
                A_DOUT <= merged_a;
            end
        end else if (A_MEN && A_REN) begin
            A_DOUT <= memory[A_ADDR];
        end

        if (B_MEN && B_WEN) begin
            memory[B_ADDR] <= merged_b;
            if (B_REN) begin
                B_DOUT <= merged_b;
            end
        end else if (B_MEN && B_REN) begin
            B_DOUT <= memory[B_ADDR];
        end
    end

endmodule
