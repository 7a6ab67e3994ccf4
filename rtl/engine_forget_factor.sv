// Forgetting factor table

module engine_forget_factor (
    input  logic [3:0]  forget_exp,
    output logic [3:0]  exponent,
    output logic [15:0] lambda
);

    // Read n below 4 as 4 and above 10 as 10
    always_comb begin
        if (forget_exp < 4'd4) begin
            exponent = 4'd4;
        end else if (forget_exp > 4'd10) begin
            exponent = 4'd10;
        end else begin
            exponent = forget_exp;
        end
    end

    // Lm(n) = round(2^16 x 2^n / (2^n + 1))
    always_comb begin
        case (exponent)
            4'd5:    lambda = 16'd63550;
            4'd6:    lambda = 16'd64528;
            4'd7:    lambda = 16'd65028;
            4'd8:    lambda = 16'd65281;
            4'd9:    lambda = 16'd65408;
            4'd10:   lambda = 16'd65472;
            default: lambda = 16'd61681;
        endcase
    end

endmodule
