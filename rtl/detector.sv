// Symbol detector

module detector #(
    parameter int CELLS = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 clock_gate_test,
    input  logic [CELLS-1:0]     cell_enable,
    input  logic [CELLS*16-1:0]  scrambling_code,
    input  logic [CELLS*16-1:0]  code_mask,
    input  logic [CELLS*16-1:0]  modulation,
    input  logic [CELLS*128-1:0] gain,
    input  logic                 bus_valid,
    input  logic [1:0]           bus_cell,
    input  logic [3:0]           bus_index,
    input  logic [31:0]          bus_data,
    input  logic                 win_valid,
    input  logic [4:0]           win_index,
    input  logic [23:0]          win_chip,
    input  logic                 det_start,
    input  logic [1:0]           det_slot,
    output logic                 dec_we,
    output logic [1:0]           dec_cell,
    output logic [1:0]           dec_slot,
    output logic [95:0]          dec_data,
    output logic                 det_done
);

    // Issue order: cell, then matched filter output i, then tap k
    logic       issuing;
    logic [1:0] issue_cell;
    logic [3:0] issue_chip;
    logic [3:0] issue_tap;
    logic [1:0] slot;
    logic       cell_on;
    logic       cell_final;

    always_comb begin
        cell_on    = 1'b0;
        cell_final = 1'b1;
        for (int c = 0; c < CELLS; c++) begin
            if (issue_cell == 2'(c)) begin
                cell_on = cell_enable[c];
            end
            if (issue_cell < 2'(c) && cell_enable[c]) begin
                cell_final = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing    <= 1'b0;
            issue_cell <= '0;
            issue_chip <= '0;
            issue_tap  <= '0;
            slot       <= '0;
        end else if (det_start) begin
            issuing    <= |cell_enable;
            issue_cell <= '0;
            issue_chip <= '0;
            issue_tap  <= '0;
            slot       <= det_slot;
        end else if (issuing) begin
            if (cell_on) begin
                issue_tap <= issue_tap + 4'd1;
                if (issue_tap == 4'd15) begin
                    issue_chip <= issue_chip + 4'd1;
                end
            end
            if (!cell_on || (issue_chip == 4'd15 && issue_tap == 4'd15)) begin
                issue_cell <= issue_cell + 2'd1;
                if (cell_final) begin
                    issuing <= 1'b0;
                end
            end
        end
    end

    // Tap bus register
    // Taps arrive in index order 0 to 15 and are shifted into their cell's register, so bus_index is not decoded.
    logic        tap_write;
    logic [1:0]  tap_cell;
    logic [31:0] tap_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_write <= 1'b0;
        end else begin
            tap_write <= bus_valid;
        end
    end

    always_ff @(posedge clk) begin
        tap_cell <= bus_cell;
        tap_data <= bus_data;
    end

    // Tap store, one shift register of 16 taps per cell
    // A stream shifts in at tap 15, and each issue of the cell's matched filter turns the register by one tap,
    // so tap 0 always shows h(k) for the issued k and 16 issues bring it back.
    logic [31:0] tap_head [CELLS];

    for (genvar c = 0; c < CELLS; c++) begin : g_tap
        logic        tap_clk;
        logic        tap_load;
        logic        tap_turn;
        logic [31:0] tap_word [16];

        assign tap_load = tap_write && tap_cell == 2'(c);
        assign tap_turn = issuing && cell_on && issue_cell == 2'(c);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (tap_load || tap_turn),
            .test_enable (clock_gate_test),
            .gated_clk   (tap_clk)
        );

        always_ff @(posedge tap_clk) begin
            for (int k = 0; k < 15; k++) begin
                tap_word[k] <= tap_word[k + 1];
            end
            tap_word[15] <= tap_load ? tap_data : tap_word[0];
        end

        assign tap_head[c] = tap_word[0];
    end

    // Window store, t = 0 to 30, one clock gate per chip
    logic [23:0] window [31];

    for (genvar t = 0; t < 31; t++) begin : g_window
        logic        window_clk;
        logic [23:0] window_chip;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (win_valid && win_index == 5'(t)),
            .test_enable (clock_gate_test),
            .gated_clk   (window_clk)
        );

        always_ff @(posedge window_clk) begin
            window_chip <= win_chip;
        end

        assign window[t] = window_chip;
    end

    assign dec_slot = slot;

    // Operand read
    logic               read_valid;
    logic [1:0]         read_cell;
    logic [3:0]         read_chip;
    logic [3:0]         read_tap;
    logic               read_final;
    logic signed [15:0] read_h_i;
    logic signed [15:0] read_h_q;
    logic signed [11:0] read_w_i;
    logic signed [11:0] read_w_q;
    logic [31:0]        tap_read;
    logic [23:0]        window_read;

    always_comb begin
        tap_read = '0;
        for (int c = 0; c < CELLS; c++) begin
            if (issue_cell == 2'(c)) begin
                tap_read = tap_head[c];
            end
        end
    end

    assign window_read = window[5'(issue_chip) + 5'(issue_tap)];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issuing && cell_on;
        end
    end

    always_ff @(posedge clk) begin
        read_cell  <= issue_cell;
        read_chip  <= issue_chip;
        read_tap   <= issue_tap;
        read_final <= cell_final;
        read_h_i   <= tap_read[15:0];
        read_h_q   <= tap_read[31:16];
        read_w_i   <= window_read[11:0];
        read_w_q   <= window_read[23:12];
    end

    // Multiply conj(h) by w
    // The tap energy squares hI on pass 7 and hQ on pass 8, so one squarer serves both parts.
    logic               product_valid;
    logic [1:0]         product_cell;
    logic [3:0]         product_chip;
    logic [3:0]         product_tap;
    logic               product_final;
    logic signed [27:0] product_ii;
    logic signed [27:0] product_qq;
    logic signed [27:0] product_iq;
    logic signed [27:0] product_qi;
    logic signed [15:0] square_operand;
    logic signed [31:0] square_full;
    logic [30:0]        square;

    assign square_operand = (read_chip == 4'd7) ? read_h_i : read_h_q;
    assign square_full    = square_operand * square_operand;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_cell  <= read_cell;
        product_chip  <= read_chip;
        product_tap   <= read_tap;
        product_final <= read_final;
        product_ii    <= read_h_i * read_w_i;
        product_qq    <= read_h_q * read_w_q;
        product_iq    <= read_h_i * read_w_q;
        product_qi    <= read_h_q * read_w_i;
        square        <= square_full[30:0];
    end

    // Accumulate the matched filter and the tap energy
    logic               sum_valid;
    logic [1:0]         sum_cell;
    logic [3:0]         sum_chip;
    logic               sum_end;
    logic               sum_final;
    logic signed [32:0] mf_i;
    logic signed [32:0] mf_q;
    logic [35:0]        energy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_cell  <= product_cell;
        sum_chip  <= product_chip;
        sum_end   <= product_tap == 4'd15;
        sum_final <= product_final;
    end

    logic sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (clock_gate_test),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (product_tap == 4'd0) begin
            mf_i <= 33'(product_ii) + 33'(product_qq);
            mf_q <= 33'(product_iq) - 33'(product_qi);
        end else begin
            mf_i <= mf_i + 33'(product_ii) + 33'(product_qq);
            mf_q <= mf_q + 33'(product_iq) - 33'(product_qi);
        end
        if (product_chip == 4'd7 && product_tap == 4'd0) begin
            energy <= 36'(square);
        end else if (product_chip == 4'd7 || product_chip == 4'd8) begin
            energy <= energy + 36'(square);
        end
    end

    // Round by 2^-12 and saturate to 20 bits
    // With 16-bit taps and 12-bit chips, only the I part reaches 2^19 and no part reaches below -2^19, so only
    // the upper clamp of I is built.
    function automatic logic signed [20:0] round_mf(input logic signed [32:0] value);
        logic signed [33:0] biased;
        biased = 34'(value) + 34'sd2047 + {33'd0, value[12]};
        return biased[32:12];
    endfunction

    // Normalized matched filter output
    // A = usat(rne(E, -15), 24) never clips, because E is below 2^36 and A fits in 21 bits.
    logic               mfn_ready;
    logic [1:0]         mfn_cell;
    logic [3:0]         mfn_chip;
    logic               mfn_final;
    logic signed [19:0] mfn_i;
    logic signed [19:0] mfn_q;
    logic [20:0]        amplitude;
    logic [35:0]        energy_biased;
    logic signed [20:0] mf_rounded_i;
    logic signed [20:0] mf_rounded_q;

    assign mf_rounded_i = round_mf(mf_i);
    assign mf_rounded_q = round_mf(mf_q);

    assign energy_biased = energy + 36'd16383 + {35'd0, energy[15]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mfn_ready <= 1'b0;
        end else begin
            mfn_ready <= sum_valid && sum_end;
        end
    end

    logic mfn_clk;
    logic amplitude_clk;

    clock_gate u_mfn_gate (
        .clk         (clk),
        .enable      (sum_valid && sum_end),
        .test_enable (clock_gate_test),
        .gated_clk   (mfn_clk)
    );

    clock_gate u_amplitude_gate (
        .clk         (clk),
        .enable      (sum_valid && sum_end && sum_chip == 4'd8),
        .test_enable (clock_gate_test),
        .gated_clk   (amplitude_clk)
    );

    always_ff @(posedge mfn_clk) begin
        mfn_cell  <= sum_cell;
        mfn_chip  <= sum_chip;
        mfn_final <= sum_final;
        mfn_i     <= (mf_rounded_i[20] != mf_rounded_i[19]) ? 20'sd524287 : mf_rounded_i[19:0];
        mfn_q     <= mf_rounded_q[19:0];
    end

    always_ff @(posedge amplitude_clk) begin
        amplitude <= energy_biased[35:15];
    end

    // Despread over 16 cycles per matched filter output
    // Each mfn(i) stays in its register for the 16 steps, because the next one is 16 issues later.
    logic               spread_busy;
    logic [3:0]         spread_count;
    logic               spread_step;
    logic [3:0]         spread_code;
    logic [3:0]         code_reversed;
    logic               scramble_negate;
    logic [1:0]         spread_phase;
    logic signed [19:0] spread_term_i;
    logic signed [19:0] spread_term_q;
    logic               spread_minus_i;
    logic               spread_minus_q;
    logic signed [24:0] spread_base_i;
    logic signed [24:0] spread_base_q;
    logic signed [24:0] spread_i;
    logic signed [24:0] spread_q;
    logic signed [24:0] ring_i [16];
    logic signed [24:0] ring_q [16];

    assign spread_step   = mfn_ready || spread_busy;
    assign spread_code   = mfn_ready ? 4'd0 : spread_count;
    assign code_reversed = {spread_code[0], spread_code[1], spread_code[2], spread_code[3]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spread_busy  <= 1'b0;
            spread_count <= '0;
        end else if (mfn_ready) begin
            spread_busy  <= 1'b1;
            spread_count <= 4'd1;
        end else if (spread_busy) begin
            spread_count <= spread_count + 4'd1;
            if (spread_count == 4'd15) begin
                spread_busy <= 1'b0;
            end
        end
    end

    // Factor ovsf(k, i) conj(sc(i)) = +-j^(-i), as a swap of I and Q and a sign
    always_comb begin
        scramble_negate = 1'b0;
        for (int c = 0; c < CELLS; c++) begin
            if (mfn_cell == 2'(c)) begin
                scramble_negate = scrambling_code[c*16 + int'(mfn_chip)];
            end
        end
        spread_phase   = 2'd0 - mfn_chip[1:0] + {scramble_negate ^ (^(mfn_chip & code_reversed)), 1'b0};
        spread_term_i  = spread_phase[0] ? mfn_q : mfn_i;
        spread_term_q  = spread_phase[0] ? mfn_i : mfn_q;
        spread_minus_i = spread_phase[1] ^ spread_phase[0];
        spread_minus_q = spread_phase[1];
        spread_base_i  = (mfn_chip == 4'd0) ? '0 : ring_i[0];
        spread_base_q  = (mfn_chip == 4'd0) ? '0 : ring_q[0];
        spread_i       = spread_base_i + 25'($signed(spread_term_i ^ {20{spread_minus_i}})) + {24'd0, spread_minus_i};
        spread_q       = spread_base_q + 25'($signed(spread_term_q ^ {20{spread_minus_q}})) + {24'd0, spread_minus_q};
    end

    // Rotate the despread sums
    logic ring_clk;

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (spread_step),
        .test_enable (clock_gate_test),
        .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        for (int k = 0; k < 15; k++) begin
            ring_i[k] <= ring_i[k + 1];
            ring_q[k] <= ring_q[k + 1];
        end
        ring_i[15] <= spread_i;
        ring_q[15] <= spread_q;
    end

    // Slice input on the last matched filter output
    logic               slice_valid;
    logic               slice_end;
    logic               slice_final;
    logic [1:0]         slice_cell;
    logic               slice_qam;
    logic               slice_active;
    logic signed [24:0] slice_i;
    logic signed [24:0] slice_q;
    logic [20:0]        threshold_amplitude;
    logic [7:0]         threshold_gain;
    logic [7:0]         code_gain;
    logic               code_qam;
    logic               code_active;

    always_comb begin
        code_gain   = '0;
        code_qam    = 1'b0;
        code_active = 1'b0;
        for (int c = 0; c < CELLS; c++) begin
            if (mfn_cell == 2'(c)) begin
                code_gain   = gain[c*128 + 8*int'(spread_code) +: 8];
                code_qam    = modulation[c*16 + int'(spread_code)];
                code_active = code_mask[c*16 + int'(spread_code)];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_valid <= 1'b0;
        end else begin
            slice_valid <= spread_step && mfn_chip == 4'd15;
        end
    end

    always_ff @(posedge clk) begin
        slice_end           <= spread_code == 4'd15;
        slice_final         <= mfn_final;
        slice_cell          <= mfn_cell;
        slice_qam           <= code_qam;
        slice_active        <= code_active;
        slice_i             <= spread_i;
        slice_q             <= spread_q;
        threshold_amplitude <= amplitude;
        threshold_gain      <= code_gain;
    end

    // Threshold product A x G(k)
    logic               scaled_valid;
    logic               scaled_end;
    logic               scaled_final;
    logic [1:0]         scaled_cell;
    logic               scaled_qam;
    logic               scaled_active;
    logic signed [24:0] scaled_i;
    logic signed [24:0] scaled_q;
    logic [28:0]        threshold_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= slice_valid;
        end
    end

    always_ff @(posedge clk) begin
        scaled_end        <= slice_end;
        scaled_final      <= slice_final;
        scaled_cell       <= slice_cell;
        scaled_qam        <= slice_qam;
        scaled_active     <= slice_active;
        scaled_i          <= slice_i;
        scaled_q          <= slice_q;
        threshold_product <= threshold_amplitude * threshold_gain;
    end

    // Threshold T(k) = rne(A x G(k), -7)
    logic               compare_valid;
    logic               compare_end;
    logic               compare_final;
    logic [1:0]         compare_cell;
    logic               compare_qam;
    logic               compare_active;
    logic signed [24:0] compare_i;
    logic signed [24:0] compare_q;
    logic [21:0]        threshold;
    logic [28:0]        threshold_biased;

    assign threshold_biased = threshold_product + 29'd63 + {28'd0, threshold_product[7]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= scaled_valid;
        end
    end

    always_ff @(posedge clk) begin
        compare_end    <= scaled_end;
        compare_final  <= scaled_final;
        compare_cell   <= scaled_cell;
        compare_qam    <= scaled_qam;
        compare_active <= scaled_active;
        compare_i      <= scaled_i;
        compare_q      <= scaled_q;
        threshold      <= threshold_biased[28:7];
    end

    // Slice one part to -3, -1, 1 or 3
    function automatic logic [2:0] slice_part(input logic signed [24:0] value, input logic qam,
                                              input logic [21:0] limit);
        logic [24:0] magnitude;
        logic        outer;
        magnitude = value[24] ? 25'(-value) : 25'(value);
        outer     = qam && magnitude >= 25'(limit);
        case ({value[24], outer})
            2'b00:   return 3'b001;
            2'b01:   return 3'b011;
            2'b10:   return 3'b111;
            default: return 3'b101;
        endcase
    endfunction

    // Decisions, code 0 in the lowest bits after 16 shifts
    logic decision_clk;

    clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (compare_valid),
        .test_enable (clock_gate_test),
        .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
        if (compare_active) begin
            dec_data <= {slice_part(compare_q, compare_qam, threshold), slice_part(compare_i, compare_qam, threshold),
                         dec_data[95:6]};
        end else begin
            dec_data <= {6'd0, dec_data[95:6]};
        end
    end

    logic dec_final;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_we    <= 1'b0;
            dec_cell  <= '0;
            dec_final <= 1'b0;
            det_done  <= 1'b0;
        end else begin
            dec_we   <= compare_valid && compare_end;
            det_done <= (dec_we && dec_final) || (det_start && !(|cell_enable));
            if (compare_valid && compare_end) begin
                dec_cell  <= compare_cell;
                dec_final <= compare_final;
            end
        end
    end

endmodule
