// Error combiner

module error_combiner #(
    parameter int CELLS = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [CELLS-1:0]    cell_enable,
    input  logic [3:0]          forget_exp,
    input  logic [23:0]         eng_y,
    input  logic [CELLS-1:0]    pr_valid,
    input  logic [CELLS*72-1:0] pr,
    input  logic [CELLS-1:0]    gp_valid,
    input  logic [CELLS*48-1:0] gp,
    output logic                e_valid,
    output logic [31:0]         e,
    output logic                gj_valid,
    output logic [47:0]         gj
);

    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  forget_n;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] lambda;

    engine_forget_factor u_forget_factor (
        .forget_exp (forget_exp),
        .exponent   (forget_n),
        .lambda     (lambda)
    );

    // Register the forgetting factor
    // It changes only at a commit, thousands of cycles before the first
    // share arrives, so the extra cycle never shows; it keeps the table off
    // the path into the sum.
    logic [15:0] lambda_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lambda_q <= 16'd61681;
        end else begin
            lambda_q <= lambda;
        end
    end

    // Sum over the enabled engines
    logic signed [37:0] residual_i;
    logic signed [37:0] residual_q;
    logic        [50:0] gain_sum;

    always_comb begin
        residual_i = 38'(signed'(eng_y[11:0])) <<< 12;
        residual_q = 38'(signed'(eng_y[23:12])) <<< 12;
        gain_sum   = 51'(lambda_q);
        for (int c = 0; c < CELLS; c++) begin
            if (cell_enable[c]) begin
                residual_i = residual_i - 38'(signed'(pr[c*72 +: 36]));
                residual_q = residual_q - 38'(signed'(pr[c*72+36 +: 36]));
                gain_sum   = gain_sum + 51'(gp[c*48 +: 48]);
            end
        end
    end

    logic signed [37:0] residual_i_q;
    logic signed [37:0] residual_q_q;
    logic        [50:0] gain_sum_q;
    logic               error_ready;
    logic               gain_ready;

    always_ff @(posedge clk) begin
        residual_i_q <= residual_i;
        residual_q_q <= residual_q;
        gain_sum_q   <= gain_sum;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_ready <= 1'b0;
            gain_ready  <= 1'b0;
            e_valid     <= 1'b0;
            gj_valid    <= 1'b0;
        end else begin
            error_ready <= |(pr_valid & cell_enable);
            gain_ready  <= |(gp_valid & cell_enable);
            e_valid     <= error_ready;
            gj_valid    <= gain_ready;
        end
    end

    // Round by 2^-8 half to even, then saturate to 16 bits
    function automatic logic [15:0] error_part(input logic signed [37:0] value);
        logic signed [29:0] rounded;
        rounded = 30'(value >>> 8) + 30'(value[7] && ((|value[6:0]) || value[8]));
        if (rounded > 30'sd32767) begin
            return 16'h7fff;
        end
        if (rounded < -30'sd32768) begin
            return 16'h8000;
        end
        return rounded[15:0];
    endfunction

    always_ff @(posedge clk) begin
        e  <= {error_part(residual_q_q), error_part(residual_i_q)};
        gj <= (gain_sum_q > 51'h0_ffff_ffff_ffff) ? 48'hffff_ffff_ffff : gain_sum_q[47:0];
    end

endmodule
