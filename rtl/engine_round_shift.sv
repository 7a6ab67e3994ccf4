// Rounding shifter lane

module engine_round_shift (
    input  logic               clk,
    input  logic signed [33:0] value,
    input  logic signed [6:0]  shift,
    output logic signed [48:0] result
);

    // The shift runs from -35 to 15. Any value of this width shifted right by 35 or more rounds to 0,
    // so the caller limits longer right shifts to 35.
    localparam int FRACTION = 35;

    logic signed [33:0] value_q;
    logic        [5:0]  position_q;

    always_ff @(posedge clk) begin
        value_q    <= value;
        position_q <= 6'(shift + 7'sd35);
    end

    // Place the value with 35 fraction bits
    logic signed [83:0] placed;
    logic signed [48:0] whole;
    logic               round_up;

    always_comb begin
        placed   = 84'(value_q) <<< position_q;
        whole    = placed[83:FRACTION];
        round_up = placed[FRACTION-1] && ((|placed[FRACTION-2:0]) || placed[FRACTION]);
    end

    logic signed [48:0] whole_q;
    logic               round_up_q;

    always_ff @(posedge clk) begin
        whole_q    <= whole;
        round_up_q <= round_up;
    end

    // Round half to even
    always_ff @(posedge clk) begin
        result <= whole_q + 49'(round_up_q);
    end

endmodule
