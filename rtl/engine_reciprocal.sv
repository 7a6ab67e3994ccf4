// Denominator reciprocal

module engine_reciprocal (
    input  logic               clk,
    input  logic [47:0]        denominator,
    output logic signed [15:0] first_left,
    output logic signed [16:0] first_right,
    input  logic signed [32:0] first_product,
    output logic signed [15:0] second_left,
    output logic signed [16:0] second_right,
    input  logic signed [32:0] second_product,
    output logic [15:0]        reciprocal,
    output logic [5:0]         exponent
);

    `include "recip_table.svh"

    // The two products of the Newton step come from the shared multipliers: the first operands are
    // taken at the end of the second cycle and its product returns two cycles later, the second
    // operands at the end of the fourth cycle and its product returns two cycles later.

    logic [47:0] value_0;

    always_ff @(posedge clk) begin
        value_0 <= denominator;
    end

    // Normalize to 16 bits below the leading one
    logic [5:0]  top_bit;
    logic [47:0] aligned;

    always_comb begin
        top_bit = 6'd0;
        for (int k = 1; k < 48; k++) begin
            if (value_0[k]) begin
                top_bit = 6'(k);
            end
        end
        aligned = value_0 << (6'd47 - top_bit);
    end

    logic [15:0] mantissa_1;
    logic        round_up_1;
    logic [5:0]  exponent_1;

    always_ff @(posedge clk) begin
        mantissa_1 <= aligned[47:32];
        round_up_1 <= aligned[31] && ((|aligned[30:0]) || aligned[32]);
        exponent_1 <= top_bit;
    end

    // Round, move a carry out back to 2^15, and look up the seed
    logic [16:0] rounded;
    logic [15:0] mantissa;
    logic [15:0] seed;

    assign rounded  = {1'b0, mantissa_1} + 17'(round_up_1);
    assign mantissa = rounded[16] ? 16'h8000 : rounded[15:0];
    assign seed     = recip_table(mantissa[14:7]);

    // M x r0 = M x (r0 - 2^15) + M x 2^15, and r0 - 2^15 lies within 32 to 32640
    assign first_left  = signed'(seed - 16'h8000);
    assign first_right = signed'({1'b0, mantissa});

    logic [15:0] mantissa_2;
    logic [15:0] seed_2;
    logic [5:0]  exponent_2;
    logic [15:0] mantissa_3;
    logic [15:0] seed_3;
    logic [5:0]  exponent_3;

    always_ff @(posedge clk) begin
        mantissa_2 <= mantissa;
        seed_2     <= seed;
        exponent_2 <= exponent_1 + 6'(rounded[16]);
        mantissa_3 <= mantissa_2;
        seed_3     <= seed_2;
        exponent_3 <= exponent_2;
    end

    // u = rne(2^32 - M x r0, -15), kept as u - 2^16, which lies within -126 to 128 for every mantissa
    logic [32:0] residual;
    logic [17:0] correction;
    logic signed [9:0] offset;

    assign residual   = 33'h1_0000_0000 - 33'(first_product) - {2'b00, mantissa_3, 15'd0};
    assign correction = residual[32:15] + 18'(residual[14] && ((|residual[13:0]) || residual[15]));
    assign offset     = signed'(10'(correction - 18'd65536));

    // r0 x u = r0 x 2^16 + r0 x (u - 2^16)
    assign second_left  = 16'(offset);
    assign second_right = signed'({1'b0, seed_3});

    logic [15:0] seed_4;
    logic [5:0]  exponent_4;
    logic [15:0] seed_5;
    logic [5:0]  exponent_5;

    always_ff @(posedge clk) begin
        seed_4     <= seed_3;
        exponent_4 <= exponent_3;
        seed_5     <= seed_4;
        exponent_5 <= exponent_4;
    end

    logic signed [17:0] estimate;

    assign estimate = signed'(18'(seed_5)) + 18'(second_product >>> 16)
                    + 18'(second_product[15] && ((|second_product[14:0]) || second_product[16]));

    always_ff @(posedge clk) begin
        reciprocal <= (estimate > 18'sd65535) ? 16'hffff : estimate[15:0];
        exponent   <= exponent_5;
    end

endmodule
