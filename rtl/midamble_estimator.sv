// Midamble estimator

module midamble_estimator #(
    parameter int CELLS = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [CELLS*128-1:0] midamble_code,
    input  logic                 est_start,
    input  logic [1:0]           est_cell,
    input  logic                 est_valid,
    input  logic [23:0]          est_chip,
    output logic                 seed_we,
    output logic [1:0]           seed_cell,
    output logic [3:0]           seed_index,
    output logic [31:0]          seed_data,
    output logic                 est_done
);

    typedef enum logic [1:0] {
        IDLE,
        ACCUMULATE,
        UNLOAD,
        FINISH
    } state_t;

    state_t             state;
    logic [6:0]         chip_count;
    logic [3:0]         unload_index;
    logic               chip_valid;
    logic signed [11:0] chip_i;
    logic signed [11:0] chip_q;
    logic [127:0]       code;
    logic [127:0]       code_start;
    logic signed [19:0] acc_i [16];
    logic signed [19:0] acc_q [16];
    logic               step;
    logic               first;
    logic signed [19:0] term_i [16];
    logic signed [19:0] term_q [16];
    logic signed [19:0] base_i [16];
    logic signed [19:0] base_q [16];
    logic signed [19:0] unload_i;
    logic signed [19:0] unload_q;

    assign step = state == ACCUMULATE && chip_valid;

    // Chip input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_valid <= 1'b0;
        end else begin
            chip_valid <= est_valid;
        end
    end

    always_ff @(posedge clk) begin
        chip_i <= est_chip[11:0];
        chip_q <= est_chip[23:12];
    end

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            chip_count   <= '0;
            unload_index <= '0;
            seed_cell    <= '0;
            est_done     <= 1'b0;
        end else begin
            est_done <= 1'b0;
            if (est_start) begin
                state      <= ACCUMULATE;
                chip_count <= '0;
                seed_cell  <= est_cell;
            end else begin
                case (state)
                    ACCUMULATE: begin
                        if (chip_valid) begin
                            chip_count <= chip_count + 7'd1;
                            if (chip_count == 7'd127) begin
                                state        <= UNLOAD;
                                unload_index <= '0;
                            end
                        end
                    end
                    UNLOAD: begin
                        unload_index <= unload_index + 4'd1;
                        if (unload_index == 4'd15) begin
                            state <= FINISH;
                        end
                    end
                    FINISH: begin
                        est_done <= 1'b1;
                        state    <= IDLE;
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Pick the code of the started cell
    // Bit k of the code register holds b((i - k) mod 128) while chip i is accumulated, so it loads reversed.
    always_comb begin
        code_start = '0;
        for (int c = 0; c < CELLS; c++) begin
            if (est_cell == 2'(c)) begin
                for (int n = 0; n < 128; n++) begin
                    code_start[n] = midamble_code[c*128 + ((128 - n) % 128)];
                end
            end
        end
    end

    // Rotate the code by one chip per accumulated chip
    always_ff @(posedge clk) begin
        if (est_start) begin
            code <= code_start;
        end else if (step) begin
            code <= {code[126:0], code[127]};
        end
    end

    // Correlate with conj(m((i - k) mod 128))
    // The factor is (1 - 2b) j^(k - i): phase 1 or 3 swaps I and Q, and the sign comes in as an inverted
    // operand with a carry. The sums add zero while no chip is taken, so they need no hold.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= 1'b0;
        end else if (est_start) begin
            first <= 1'b1;
        end else if (step) begin
            first <= 1'b0;
        end
    end

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            logic [1:0]  phase;
            logic        negate_i;
            logic        negate_q;
            logic [11:0] operand_i;
            logic [11:0] operand_q;
            phase     = 2'(k) - chip_count[1:0] + {code[k], 1'b0};
            negate_i  = phase[1] ^ phase[0];
            negate_q  = phase[1];
            operand_i = phase[0] ? chip_q : chip_i;
            operand_q = phase[0] ? chip_i : chip_q;
            if (step) begin
                term_i[k] = 20'($signed(operand_i ^ {12{negate_i}})) + {19'd0, negate_i};
                term_q[k] = 20'($signed(operand_q ^ {12{negate_q}})) + {19'd0, negate_q};
            end else begin
                term_i[k] = '0;
                term_q[k] = '0;
            end
            base_i[k] = (step && first) ? '0 : acc_i[k];
            base_q[k] = (step && first) ? '0 : acc_q[k];
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 16; k++) begin
            acc_i[k] <= base_i[k] + term_i[k];
            acc_q[k] <= base_q[k] + term_q[k];
        end
    end

    // Round by 2^-3 and saturate to 16 bits
    // The sums lie in -2^18 to 2^18, so only +2^15 needs the clamp.
    function automatic logic [15:0] round_seed(input logic signed [19:0] value);
        logic signed [20:0] biased;
        logic signed [16:0] rounded;
        biased  = 21'(value) + 21'sd3 + {20'd0, value[3]};
        rounded = 17'(biased >>> 3);
        if (rounded[16] != rounded[15]) begin
            return 16'h7fff;
        end else begin
            return rounded[15:0];
        end
    endfunction

    assign unload_i = acc_i[unload_index];
    assign unload_q = acc_q[unload_index];

    // Seed writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_we    <= 1'b0;
            seed_index <= '0;
        end else begin
            seed_we    <= (state == UNLOAD) && !est_start;
            seed_index <= unload_index;
        end
    end

    always_ff @(posedge clk) begin
        seed_data <= {round_seed(unload_q), round_seed(unload_i)};
    end

endmodule
