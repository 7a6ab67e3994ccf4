// RLS engine

module rls_engine #(
    parameter int CELL_INDEX = 0
) (
    input  logic        clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        clock_gate_test,
    input  logic        cell_enable,
    input  logic [3:0]  forget_exp,
    input  logic        eng_field_start,
    input  logic        eng_preload,
    input  logic        eng_update,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] eng_y,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        eng_dir,
    input  logic        eng_copy,
    input  logic        eng_stream,
    input  logic [1:0]  eng_stream_cell,
    input  logic        eng_stream_seed,
    output logic        eng_busy,
    input  logic        seed_we,
    input  logic [1:0]  seed_cell,
    input  logic [3:0]  seed_index,
    input  logic [31:0] seed_data,
    input  logic        rm_valid,
    input  logic [23:0] rm_x0,
    input  logic [23:0] rm_x1,
    output logic        tap_valid,
    output logic [3:0]  tap_index,
    output logic [31:0] tap_data,
    output logic [7:0]  tap_exponent,
    output logic        pr_valid,
    output logic [71:0] pr,
    output logic        gp_valid,
    output logic [47:0] gp,
    input  logic        e_valid,
    input  logic [31:0] e,
    input  logic        gj_valid,
    input  logic [47:0] gj
);

    // Memory map
    localparam logic [7:0] EXPONENT_WORD = 8'd136;
    localparam logic [7:0] TAP_BASE      = 8'd144;
    localparam logic [7:0] COPY_BASE     = 8'd160;
    localparam logic [7:0] SEED_BASE     = 8'd176;

    localparam logic signed [7:0]  EP0        = -8'sd9;
    localparam logic signed [15:0] P_DIAGONAL = 16'sd8192;

    // Schedule of one update, in cycles counted from 0 after the command
    localparam logic [7:0] PASS_LAST     = 8'd135;
    localparam logic [7:0] EXPONENT_READ = 8'd136;
    localparam logic [7:0] TAP_READ      = 8'd138;
    localparam logic [7:0] PREDICT_FIRST = 8'd141;
    localparam logic [7:0] EXPONENT_LOAD = 8'd139;
    localparam logic [7:0] EXPONENT_SAVE = 8'd141;
    localparam logic [7:0] SCALE_CYCLE   = 8'd142;
    localparam logic [7:0] PREDICT_SUM   = 8'd144;
    localparam logic [7:0] LARGEST_FIRST = 8'd137;
    localparam logic [7:0] LARGEST_LAST  = 8'd144;
    localparam logic [7:0] NORM_SHIFT    = 8'd145;
    localparam logic [7:0] NORM_FIRST    = 8'd146;
    localparam logic [7:0] PS_FIRST      = 8'd149;
    localparam logic [7:0] QUAD_FIRST    = 8'd152;
    localparam logic [7:0] PR_READY      = 8'd159;
    localparam logic [7:0] RING_LAST     = 8'd161;
    localparam logic [7:0] E_CYCLE       = 8'd162;
    localparam logic [7:0] GP_SHIFT      = 8'd168;
    localparam logic [7:0] GP_READY      = 8'd171;
    localparam logic [7:0] GJ_CYCLE      = 8'd174;
    localparam logic [7:0] RO_READY      = 8'd178;
    localparam logic [7:0] RJ_READY      = 8'd181;
    localparam logic [7:0] GAIN_FIRST    = 8'd182;
    localparam logic [7:0] TAP_FIRST     = 8'd185;
    localparam logic [7:0] KV_FIRST      = 8'd187;
    localparam logic [7:0] WRITE_FIRST   = 8'd190;
    localparam logic [7:0] COPY_FIRST    = 8'd191;
    localparam logic [7:0] UPDATE_LAST   = 8'd222;

    // Schedule of a field start and a stream
    localparam logic [7:0] SEED_READ   = 8'd141;
    localparam logic [7:0] SEED_WRITE  = 8'd144;
    localparam logic [7:0] FIELD_LAST  = 8'd160;
    localparam logic [7:0] STREAM_LAST = 8'd19;

    typedef enum logic [1:0] {
        IDLE,
        FIELD,
        UPDATE,
        STREAM
    } state_t;

    // Helpers

    function automatic logic signed [15:0] saturate16(input logic signed [48:0] value);
        if (value > 49'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -49'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    function automatic logic signed [17:0] saturate18(input logic signed [48:0] value);
        if (value > 49'sd131071) begin
            return 18'sh1ffff;
        end
        if (value < -49'sd131072) begin
            return 18'sh20000;
        end
        return value[17:0];
    endfunction

    // Lane shifts run from -35 to 15
    function automatic logic signed [6:0] lane_shift(input logic signed [9:0] shift);
        if (shift < -10'sd35) begin
            return -7'sd35;
        end
        if (shift > 10'sd15) begin
            return 7'sd15;
        end
        return shift[6:0];
    endfunction

    function automatic logic [33:0] magnitude(input logic signed [33:0] value);
        return value[33] ? 34'(-value) : 34'(value);
    endfunction

    function automatic logic [4:0] normalize_shift(input logic [33:0] largest);
        logic [5:0] length;
        length = 6'd0;
        for (int k = 0; k < 34; k++) begin
            if (largest[k]) begin
                length = 6'(k + 1);
            end
        end
        return (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
    endfunction

    function automatic logic signed [15:0] round_gain(input logic signed [32:0] product);
        logic signed [17:0] rounded;
        rounded = 18'(product >>> 16) + 18'(product[15] && ((|product[14:0]) || product[16]));
        return saturate16(49'(rounded));
    endfunction

    // The pass walks P by cyclic diagonals: step t = 16 d + i visits entries i and k = (i + d) mod 16,
    // d = 0 to 7 for all i and d = 8 for i = 0 to 7, which meets every stored word once.
    function automatic logic pass_wraps(input logic [7:0] step);
        return 5'({1'b0, step[3:0]} + {1'b0, step[7:4]}) >= 5'd16;
    endfunction

    function automatic logic [3:0] pass_partner(input logic [7:0] step);
        return step[3:0] + step[7:4];
    endfunction

    function automatic logic [7:0] row_start(input logic [3:0] row);
        case (row)
            4'd0:    return 8'd0;
            4'd1:    return 8'd16;
            4'd2:    return 8'd31;
            4'd3:    return 8'd45;
            4'd4:    return 8'd58;
            4'd5:    return 8'd70;
            4'd6:    return 8'd81;
            4'd7:    return 8'd91;
            4'd8:    return 8'd100;
            4'd9:    return 8'd108;
            4'd10:   return 8'd115;
            4'd11:   return 8'd121;
            4'd12:   return 8'd126;
            4'd13:   return 8'd130;
            4'd14:   return 8'd133;
            default: return 8'd135;
        endcase
    endfunction

    // Word (a, b) with a <= b lies at a x 16 - a (a - 1) / 2 + (b - a)
    function automatic logic [7:0] pass_address(input logic [7:0] step);
        logic [3:0] distance;
        distance = step[7:4];
        if (pass_wraps(step)) begin
            return row_start(pass_partner(step)) + 8'd16 - 8'(distance);
        end
        return row_start(step[3:0]) + 8'(distance);
    endfunction

    // Command decode
    state_t     state;
    logic       busy;
    logic [7:0] cycle;

    logic stream_hit;
    logic seed_hit;
    logic idle;
    logic start_field;
    logic start_update;
    logic start_stream;
    logic shift_in;
    logic take_pair;

    assign idle         = (state == IDLE);
    assign stream_hit   = eng_stream && (eng_stream_cell == 2'(CELL_INDEX));
    assign seed_hit     = cell_enable && seed_we && (seed_cell == 2'(CELL_INDEX));
    assign start_field  = cell_enable && idle && eng_field_start;
    assign start_update = cell_enable && idle && eng_update;
    assign start_stream = cell_enable && idle && stream_hit;
    assign shift_in     = cell_enable && idle && (eng_preload || eng_update);
    assign take_pair    = cell_enable && rm_valid;

    // Sequence control
    logic copy_enable;
    logic stream_seed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            busy        <= 1'b0;
            cycle       <= 8'd0;
            copy_enable <= 1'b0;
            stream_seed <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    cycle <= 8'd0;
                    if (start_field) begin
                        state <= FIELD;
                        busy  <= 1'b1;
                    end else if (start_update) begin
                        state       <= UPDATE;
                        busy        <= 1'b1;
                        copy_enable <= eng_copy;
                    end else if (start_stream) begin
                        state       <= STREAM;
                        busy        <= 1'b1;
                        stream_seed <= eng_stream_seed;
                    end
                end
                FIELD: begin
                    cycle <= cycle + 8'd1;
                    if (cycle == FIELD_LAST) begin
                        state <= IDLE;
                        busy  <= 1'b0;
                    end
                end
                UPDATE: begin
                    cycle <= cycle + 8'd1;
                    if (cycle == UPDATE_LAST) begin
                        state <= IDLE;
                        busy  <= 1'b0;
                    end
                end
                default: begin
                    cycle <= cycle + 8'd1;
                    if (cycle == STREAM_LAST) begin
                        state <= IDLE;
                        busy  <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign eng_busy = busy;

    // Phases
    logic in_update;
    logic in_field;
    logic in_stream;
    logic odd_cycle;

    assign in_update = (state == UPDATE);
    assign in_field  = (state == FIELD);
    assign in_stream = (state == STREAM);
    assign odd_cycle = cycle[0];

    logic pass_issue;
    logic rank_combine;
    logic pass_write;
    logic init_write;
    logic flag_track;
    logic accumulate;
    logic largest_track;
    logic predict_load;
    logic ps_load;
    logic quad_sum;
    logic ring_rotate;
    logic gain_load;
    logic kv_lane;
    logic tap_load;
    logic h_lane;
    logic h_write;
    logic copy_write;

    assign pass_issue    = in_update && cycle <= PASS_LAST;
    assign rank_combine  = in_update && cycle <= PASS_LAST + 8'd2;
    assign pass_write    = in_update && cycle >= 8'd5 && cycle <= PASS_LAST + 8'd5;
    assign init_write    = in_field && cycle >= 8'd5 && cycle <= PASS_LAST + 8'd5;
    assign flag_track    = in_update && cycle >= 8'd6 && cycle <= PASS_LAST + 8'd6;
    assign accumulate    = in_update && cycle >= 8'd8 && cycle <= PASS_LAST + 8'd8;
    assign largest_track = in_update && cycle >= LARGEST_FIRST && cycle <= LARGEST_LAST;
    assign predict_load  = in_update && cycle >= PREDICT_FIRST && cycle <= PREDICT_FIRST + 8'd15;
    assign ps_load       = in_update && cycle >= PS_FIRST && cycle <= PS_FIRST + 8'd15;
    assign quad_sum      = in_update && cycle >= QUAD_FIRST && cycle <= QUAD_FIRST + 8'd15;
    assign ring_rotate   = in_update && cycle >= 8'd8 && cycle <= RING_LAST;
    assign gain_load     = in_update && !odd_cycle && cycle >= GAIN_FIRST && cycle <= GAIN_FIRST + 8'd30;
    assign kv_lane       = in_update && !odd_cycle && cycle >= GAIN_FIRST + 8'd2 && cycle <= GAIN_FIRST + 8'd32;
    assign tap_load      = in_update && odd_cycle && cycle >= TAP_FIRST && cycle <= TAP_FIRST + 8'd30;
    assign h_lane        = in_update && odd_cycle && cycle >= KV_FIRST && cycle <= KV_FIRST + 8'd30;
    assign h_write       = in_update && !odd_cycle && cycle >= WRITE_FIRST && cycle <= WRITE_FIRST + 8'd30;
    assign copy_write    = in_update && copy_enable && odd_cycle && cycle >= COPY_FIRST && cycle <= COPY_FIRST + 8'd30;

    // Steps of the pass seen at the write-back, scaling, combine and accumulate stages
    logic [7:0] back_step;
    logic [7:0] flag_step;
    logic [7:0] sum_step;

    assign back_step = cycle - 8'd5;
    assign flag_step = cycle - 8'd6;
    assign sum_step  = cycle - 8'd8;

    logic [3:0] predict_index;
    logic [3:0] ps_index;
    logic [3:0] kv_index;
    logic [3:0] write_index;
    logic [3:0] copy_index;

    assign predict_index = 4'(cycle - PREDICT_FIRST);
    assign ps_index      = 4'(cycle - PS_FIRST);
    assign kv_index      = 4'((cycle - KV_FIRST) >> 1);
    assign write_index   = 4'((cycle - WRITE_FIRST) >> 1);
    assign copy_index    = 4'((cycle - COPY_FIRST) >> 1);

    // Clock gates: the datapath while active, and each register bank while it loads.
    // The bank gates carry the load enables, so with clock_gate_test high those banks load on every edge.
    logic datapath_enable;
    logic regressor_enable;
    logic gain_enable;
    logic norm_enable;
    logic dclk;
    logic pending_clk;
    logic regressor_clk;
    logic gain_clk;
    logic norm_clk;
    logic ring_clk;

    assign datapath_enable  = cell_enable && (busy || eng_field_start || seed_hit);
    assign regressor_enable = start_field || shift_in;
    assign gain_enable      = pass_issue || h_lane;
    assign norm_enable      = pass_issue || ps_load || gain_load;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (clock_gate_test),
        .gated_clk   (dclk)
    );

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (take_pair),
        .test_enable (clock_gate_test),
        .gated_clk   (pending_clk)
    );

    clock_gate u_regressor_gate (
        .clk         (clk),
        .enable      (regressor_enable),
        .test_enable (clock_gate_test),
        .gated_clk   (regressor_clk)
    );

    clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_enable),
        .test_enable (clock_gate_test),
        .gated_clk   (gain_clk)
    );

    clock_gate u_norm_gate (
        .clk         (clk),
        .enable      (norm_enable),
        .test_enable (clock_gate_test),
        .gated_clk   (norm_clk)
    );

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_rotate),
        .test_enable (clock_gate_test),
        .gated_clk   (ring_clk)
    );

    // Configuration, static while tracking
    logic [3:0]  forget_q;
    logic [3:0]  forget_n;
    logic [15:0] lambda;

    always_ff @(posedge dclk) begin
        forget_q <= forget_exp;
    end

    engine_forget_factor u_forget_factor (
        .forget_exp (forget_q),
        .exponent   (forget_n),
        .lambda     (lambda)
    );

    // Engine memory
    logic        read_enable;
    logic [7:0]  read_addr;
    logic [31:0] read_data;
    logic        write_enable;
    logic [7:0]  write_addr;
    logic [31:0] write_data;

    sram_2p_256x32 u_sram (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data)
    );

    logic signed [15:0] read_i;
    logic signed [15:0] read_q;

    assign read_i = signed'(read_data[15:0]);
    assign read_q = signed'(read_data[31:16]);

    // Regressor and pending pair
    logic [23:0] pending [2];
    logic [23:0] regressor [16];

    always_ff @(posedge pending_clk) begin
        pending[0] <= rm_x0;
        pending[1] <= rm_x1;
    end

    // Field 2 moves R(m) to R(m+2) and field 1 moves R(m+2) to R(m)
    always_ff @(posedge regressor_clk) begin
        if (start_field) begin
            for (int m = 0; m < 16; m++) begin
                regressor[m] <= 24'd0;
            end
        end else if (eng_dir) begin
            for (int m = 15; m >= 2; m--) begin
                regressor[m] <= regressor[m-2];
            end
            regressor[1] <= pending[0];
            regressor[0] <= pending[1];
        end else begin
            for (int m = 0; m <= 13; m++) begin
                regressor[m] <= regressor[m+2];
            end
            regressor[14] <= pending[1];
            regressor[15] <= pending[0];
        end
    end

    // Gain and normalized product rings: entry j sits at place j between updates and turns with the pass
    logic [31:0] gain_ring [16];
    logic [31:0] norm_ring [16];
    logic [31:0] gain_at_distance;
    logic [31:0] norm_at_distance;
    logic [3:0]  issue_distance;

    assign issue_distance   = cycle[7:4];
    assign gain_at_distance = gain_ring[issue_distance];
    assign norm_at_distance = norm_ring[issue_distance];

    logic signed [48:0] lane_i;
    logic signed [48:0] lane_q;
    logic signed [15:0] lane_sat_i;
    logic signed [15:0] lane_sat_q;

    assign lane_sat_i = saturate16(lane_i);
    assign lane_sat_q = saturate16(lane_q);

    always_ff @(posedge gain_clk) begin
        for (int j = 0; j < 15; j++) begin
            gain_ring[j] <= gain_ring[j+1];
        end
        gain_ring[15] <= h_lane ? {lane_sat_q, lane_sat_i} : gain_ring[0];
    end

    always_ff @(posedge norm_clk) begin
        for (int j = 0; j < 15; j++) begin
            norm_ring[j] <= norm_ring[j+1];
        end
        norm_ring[15] <= ps_load ? {lane_sat_q, lane_sat_i} : norm_ring[0];
    end

    // Update state kept between updates
    logic              prev;
    logic signed [1:0] norm_step;
    logic              hold;

    // Shared multipliers A: rank-one term, prediction, gains and tap correction
    logic [31:0] gain_word;
    logic [31:0] norm_word;
    logic [23:0] chip_a;
    logic [23:0] chip_b;
    logic [3:0]  chip_a_select;
    logic [3:0]  chip_b_select;

    // Word (a, b) takes kv(a) and ps(b): a is entry i unless the step wraps
    assign gain_word     = pass_wraps(cycle) ? gain_at_distance : gain_ring[0];
    assign norm_word     = (pass_wraps(cycle) || gain_load) ? norm_ring[0] : norm_at_distance;
    assign chip_a_select = pass_write ? back_step[3:0] : predict_index;
    assign chip_b_select = pass_write ? pass_partner(back_step) : ps_index;
    assign chip_a        = regressor[chip_a_select];
    assign chip_b        = regressor[chip_b_select];

    logic signed [15:0] left_next [4];
    logic signed [16:0] right_next [4];
    logic signed [15:0] left [4];
    logic signed [16:0] right [4];
    logic signed [32:0] product_a [4];

    logic [15:0]        ro;
    logic [15:0]        rj;
    logic               recip_first;
    logic               recip_second;
    logic signed [15:0] recip_first_left;
    logic signed [16:0] recip_first_right;
    logic signed [15:0] recip_second_left;
    logic signed [16:0] recip_second_right;

    // The reciprocal takes multipliers 0 and 1 two and four cycles after each denominator
    assign recip_first  = in_update && (cycle == GP_READY + 8'd2 || cycle == GJ_CYCLE + 8'd2);
    assign recip_second = in_update && (cycle == GP_READY + 8'd4 || cycle == GJ_CYCLE + 8'd4);
    logic signed [15:0] wv_i;
    logic signed [15:0] wv_q;
    logic signed [15:0] error_i;
    logic signed [15:0] error_q;

    always_comb begin
        left_next[0]  = signed'(gain_word[15:0]);
        right_next[0] = 17'(signed'(norm_word[15:0]));
        left_next[1]  = signed'(gain_word[31:16]);
        right_next[1] = 17'(signed'(norm_word[31:16]));
        left_next[2]  = signed'(gain_word[31:16]);
        right_next[2] = 17'(signed'(norm_word[15:0]));
        left_next[3]  = signed'(gain_word[15:0]);
        right_next[3] = 17'(signed'(norm_word[31:16]));

        if (predict_load) begin
            left_next[0]  = 16'(signed'(chip_a[11:0]));
            right_next[0] = 17'(read_i);
            left_next[1]  = 16'(signed'(chip_a[23:12]));
            right_next[1] = 17'(read_q);
            left_next[2]  = 16'(signed'(chip_a[11:0]));
            right_next[2] = 17'(read_q);
            left_next[3]  = 16'(signed'(chip_a[23:12]));
            right_next[3] = 17'(read_i);
        end

        if (gain_load) begin
            left_next[0]  = signed'(norm_word[15:0]);
            right_next[0] = signed'({1'b0, ro});
            left_next[1]  = signed'(norm_word[31:16]);
            right_next[1] = signed'({1'b0, ro});
            left_next[2]  = signed'(norm_word[15:0]);
            right_next[2] = signed'({1'b0, rj});
            left_next[3]  = signed'(norm_word[31:16]);
            right_next[3] = signed'({1'b0, rj});
        end

        if (recip_first) begin
            left_next[0]  = recip_first_left;
            right_next[0] = recip_first_right;
        end

        if (recip_second) begin
            left_next[1]  = recip_second_left;
            right_next[1] = recip_second_right;
        end

        if (tap_load) begin
            left_next[0]  = wv_i;
            right_next[0] = 17'(error_i);
            left_next[1]  = wv_q;
            right_next[1] = 17'(error_q);
            left_next[2]  = wv_i;
            right_next[2] = 17'(error_q);
            left_next[3]  = wv_q;
            right_next[3] = 17'(error_i);
        end
    end

    always_ff @(posedge dclk) begin
        for (int k = 0; k < 4; k++) begin
            left[k]      <= left_next[k];
            right[k]     <= right_next[k];
            product_a[k] <= left[k] * right[k];
        end
    end

    // The rank-one term adds the cross products, the other uses subtract them
    logic signed [33:0] sum_i;
    logic signed [33:0] sum_q;
    logic signed [33:0] combined_i;
    logic signed [33:0] combined_q;
    logic signed [32:0] cross_i;
    logic signed [32:0] cross_q;

    assign cross_i = rank_combine ? product_a[1] : -product_a[1];
    assign cross_q = rank_combine ? -product_a[3] : product_a[3];
    assign sum_i   = 34'(product_a[0]) + 34'(cross_i);
    assign sum_q   = 34'(product_a[2]) + 34'(cross_q);

    always_ff @(posedge dclk) begin
        combined_i <= sum_i;
        combined_q <= sum_q;
    end

    // Pass: subtract the rank-one term
    logic signed [19:0] step1_i;
    logic signed [19:0] step1_q;
    logic               rank_up_i;
    logic               rank_up_q;

    assign rank_up_i = combined_i[13] && ((|combined_i[12:0]) || combined_i[14]);
    assign rank_up_q = combined_q[13] && ((|combined_q[12:0]) || combined_q[14]);

    always_ff @(posedge dclk) begin
        if (prev) begin
            step1_i <= 20'(read_i) - 20'(combined_i >>> 14) - 20'(rank_up_i);
            step1_q <= 20'(read_q) - 20'(combined_q >>> 14) - 20'(rank_up_q);
        end else begin
            step1_i <= 20'(read_i);
            step1_q <= 20'(read_q);
        end
    end

    // Pass: inverse forgetting factor
    function automatic logic signed [19:0] forget_term(input logic signed [19:0] value, input logic [3:0] n);
        logic signed [19:0] shifted;
        logic        [19:0] below;
        logic        [19:0] half;
        logic               round_up;
        shifted  = value >>> n;
        half     = 20'd1 << (n - 4'd1);
        below    = 20'(value) & (half - 20'd1);
        round_up = ((20'(value) & half) != 20'd0) && ((|below) || shifted[0]);
        return shifted + 20'(round_up);
    endfunction

    logic signed [19:0] step2_i;
    logic signed [19:0] step2_q;

    always_ff @(posedge dclk) begin
        if (hold) begin
            step2_i <= step1_i;
            step2_q <= step1_q;
        end else begin
            step2_i <= step1_i + forget_term(step1_i, forget_n);
            step2_q <= step1_q + forget_term(step1_q, forget_n);
        end
    end

    // Pass: normalization step and saturation
    function automatic logic signed [15:0] scale_word(input logic signed [19:0] value, input logic signed [1:0] step);
        logic signed [20:0] scaled;
        case (step)
            2'sb01:  scaled = 21'(value >>> 1) + 21'(value[0] && value[1]);
            2'sb11:  scaled = 21'(value) <<< 1;
            default: scaled = 21'(value);
        endcase
        return saturate16(49'(scaled));
    endfunction

    logic               back_diagonal;
    logic signed [15:0] new_i;
    logic signed [15:0] new_q;

    assign back_diagonal = (back_step[7:4] == 4'd0);
    assign new_i         = scale_word(step2_i, norm_step);
    assign new_q         = back_diagonal ? 16'sd0 : scale_word(step2_q, norm_step);

    // Scaling flags over the new words
    logic               over_high;
    logic               over_middle;
    logic signed [15:0] diagonal_max;
    logic signed [15:0] flag_i;
    logic signed [15:0] flag_q;
    logic               word_high;
    logic               word_middle;

    assign flag_i      = signed'(write_data[15:0]);
    assign flag_q      = signed'(write_data[31:16]);
    assign word_high   = flag_i >= 16'sd16384 || flag_i <= -16'sd16384 || flag_q >= 16'sd16384 || flag_q <= -16'sd16384;
    assign word_middle = flag_i >= 16'sd8192 || flag_i <= -16'sd8192 || flag_q >= 16'sd8192 || flag_q <= -16'sd8192;

    always_ff @(posedge dclk) begin
        if (flag_track && flag_step == 8'd0) begin
            over_high    <= word_high;
            over_middle  <= word_middle;
            diagonal_max <= flag_i;
        end else if (flag_track) begin
            over_high   <= over_high || word_high;
            over_middle <= over_middle || word_middle;
            if (flag_step[7:4] == 4'd0 && flag_i > diagonal_max) begin
                diagonal_max <= flag_i;
            end
        end
    end

    // Exponent after the pass, then ns and hold for the next update
    logic signed [7:0] exponent;
    logic signed [1:0] step_next;
    logic              hold_next;
    logic              step_blocked;

    always_ff @(posedge dclk) begin
        if (in_update && cycle == EXPONENT_LOAD) begin
            exponent <= signed'(read_data[7:0]) + 8'(norm_step);
        end
    end

    always_comb begin
        if (over_high) begin
            step_next = 2'sb01;
        end else if (!over_middle) begin
            step_next = 2'sb11;
        end else begin
            step_next = 2'sb00;
        end
        step_blocked = (exponent == 8'sd127 && step_next == 2'sb01) || (exponent == -8'sd128 && step_next == 2'sb11);

        // md x 2^(eP - EP0) > 2^13 with EP0 = -9, and md below 2^15
        if (diagonal_max <= 16'sd0) begin
            hold_next = 1'b0;
        end else if (exponent >= 8'sd5) begin
            hold_next = 1'b1;
        end else if (exponent >= -8'sd10) begin
            hold_next = 17'(diagonal_max) > (17'd1 << (4'd4 - 4'(exponent)));
        end else begin
            hold_next = 1'b0;
        end
    end

    always_ff @(posedge dclk or negedge rst_n) begin
        if (!rst_n) begin
            prev      <= 1'b0;
            norm_step <= 2'sb00;
            hold      <= 1'b0;
        end else if (start_field) begin
            prev      <= 1'b0;
            norm_step <= 2'sb00;
            hold      <= 1'b0;
        end else if (in_update && cycle == SCALE_CYCLE) begin
            prev      <= 1'b1;
            norm_step <= step_blocked ? 2'sb00 : step_next;
            hold      <= hold_next;
        end
    end

    // Shared multipliers B: product P x conj(R) and the quadratic form
    logic signed [15:0] mult_i;
    logic signed [15:0] mult_q;
    logic signed [11:0] chip_b_i;
    logic signed [11:0] chip_b_q;
    logic signed [11:0] chip_a_i;
    logic signed [11:0] chip_a_q;
    logic signed [27:0] product_b [8];

    // The quadratic form swaps the parts so that product_b[2] - product_b[3] gives Re(R x ps)
    always_ff @(posedge dclk) begin
        if (ps_load) begin
            mult_i <= lane_sat_q;
            mult_q <= lane_sat_i;
        end else begin
            mult_i <= new_i;
            mult_q <= new_q;
        end
        chip_b_i <= signed'(chip_b[11:0]);
        chip_b_q <= signed'(chip_b[23:12]);
        chip_a_i <= signed'(chip_a[11:0]);
        chip_a_q <= signed'(chip_a[23:12]);

        product_b[0] <= mult_i * chip_b_i;
        product_b[1] <= mult_q * chip_b_q;
        product_b[2] <= mult_q * chip_b_i;
        product_b[3] <= mult_i * chip_b_q;
        product_b[4] <= mult_i * chip_a_i;
        product_b[5] <= mult_q * chip_a_q;
        product_b[6] <= mult_q * chip_a_i;
        product_b[7] <= mult_i * chip_a_q;
    end

    // Entry i takes W x conj(R(k)) and entry k takes conj(W) x conj(R(i)), the other way round where the step wraps
    logic               term_wraps;
    logic signed [29:0] near_term_i;
    logic signed [29:0] near_term_q;
    logic signed [29:0] far_term_i;
    logic signed [29:0] far_term_q;

    always_ff @(posedge dclk) begin
        term_wraps <= pass_wraps(flag_step) && flag_track;
    end

    always_ff @(posedge dclk) begin
        near_term_i <= 30'(product_b[0]) + (term_wraps ? -30'(product_b[1]) : 30'(product_b[1]));
        near_term_q <= (term_wraps ? -30'(product_b[2]) : 30'(product_b[2])) - 30'(product_b[3]);
        far_term_i  <= 30'(product_b[4]) + (term_wraps ? 30'(product_b[5]) : -30'(product_b[5]));
        far_term_q  <= (term_wraps ? 30'(product_b[6]) : -30'(product_b[6])) - 30'(product_b[7]);
    end

    // Product ring: at count c, place j holds p((c - 8 + j) mod 16), so entry i of the step sits at
    // place 0 and entry k at place d. The first diagonal loads the ring.
    logic signed [33:0] ring_i [16];
    logic signed [33:0] ring_q [16];
    logic [3:0]         sum_distance;
    logic signed [33:0] near_base_i;
    logic signed [33:0] near_base_q;
    logic signed [33:0] far_sum_i;
    logic signed [33:0] far_sum_q;

    assign sum_distance = 4'(sum_step >> 4);
    assign near_base_i  = (sum_distance == 4'd0) ? 34'sd0 : ring_i[0];
    assign near_base_q  = (sum_distance == 4'd0) ? 34'sd0 : ring_q[0];
    assign far_sum_i    = ring_i[sum_distance] + 34'(far_term_i);
    assign far_sum_q    = ring_q[sum_distance] + 34'(far_term_q);

    always_ff @(posedge ring_clk) begin
        for (int j = 0; j < 15; j++) begin
            if (accumulate && sum_distance != 4'd0 && sum_distance - 4'd1 == 4'(j)) begin
                ring_i[j] <= far_sum_i;
                ring_q[j] <= far_sum_q;
            end else begin
                ring_i[j] <= ring_i[j+1];
                ring_q[j] <= ring_q[j+1];
            end
        end
        if (accumulate) begin
            ring_i[15] <= near_base_i + 34'(near_term_i);
            ring_q[15] <= near_base_q + 34'(near_term_q);
        end else begin
            ring_i[15] <= ring_i[0];
            ring_q[15] <= ring_q[0];
        end
    end

    // The last diagonal finishes entries i and i + 8, which then sit at places 15 and 7
    logic [33:0] largest;
    logic [33:0] finished;

    assign finished = magnitude(ring_i[15]) | magnitude(ring_q[15]) | magnitude(ring_i[7]) | magnitude(ring_q[7]);

    always_ff @(posedge dclk) begin
        if (largest_track) begin
            largest <= ((cycle == LARGEST_FIRST) ? 34'd0 : largest) | finished;
        end
    end

    // Normalize
    logic [4:0]        norm_shift;
    logic signed [6:0] shift_gp;
    logic signed [6:0] shift_kv;
    logic signed [6:0] shift_h;

    logic [15:0] recip_value;
    logic [5:0]  recip_exponent;

    always_ff @(posedge dclk) begin
        if (in_update && cycle == NORM_SHIFT) begin
            norm_shift <= normalize_shift(largest);
        end
        if (in_update && cycle == NORM_FIRST) begin
            shift_gp <= lane_shift(10'(norm_shift) + 10'(exponent) - 10'sd6);
        end
        if (in_update && cycle == RO_READY) begin
            shift_kv <= lane_shift(10'(2 * norm_shift) + 10'(exponent) - 10'sd8 - 10'(recip_exponent));
        end
        if (in_update && cycle == RJ_READY) begin
            shift_h <= lane_shift(10'(norm_shift) + 10'(exponent) + 10'sd2 - 10'(recip_exponent));
        end
    end

    // Quadratic form
    logic signed [33:0] quad;

    always_ff @(posedge dclk) begin
        if (quad_sum) begin
            quad <= ((cycle == QUAD_FIRST) ? 34'sd0 : quad) + 34'(near_term_q);
        end
    end

    // Shared rounding shifters: p(a) from place 6 of the ring, then Qc, kv and the tap corrections
    logic signed [33:0] lane_value_i;
    logic signed [33:0] lane_value_q;
    logic signed [6:0]  lane_amount;

    always_comb begin
        lane_value_i = ring_i[6];
        lane_value_q = ring_q[6];
        lane_amount  = -7'(signed'({2'b00, norm_shift}));
        if (in_update && cycle == GP_SHIFT) begin
            lane_value_i = quad[33] ? 34'sd0 : quad;
            lane_amount  = shift_gp;
        end
        if (kv_lane) begin
            lane_value_i = 34'(product_a[0]);
            lane_value_q = 34'(product_a[1]);
            lane_amount  = shift_kv;
        end
        if (h_lane) begin
            lane_value_i = sum_i;
            lane_value_q = sum_q;
            lane_amount  = shift_h;
        end
    end

    engine_round_shift u_lane_i (
        .clk    (dclk),
        .value  (lane_value_i),
        .shift  (lane_amount),
        .result (lane_i)
    );

    engine_round_shift u_lane_q (
        .clk    (dclk),
        .value  (lane_value_q),
        .shift  (lane_amount),
        .result (lane_q)
    );

    // Prediction, valid in the cycle of pr_valid
    logic signed [33:0] predict_i;
    logic signed [33:0] predict_q;

    always_ff @(posedge dclk) begin
        predict_i <= ((cycle == PREDICT_SUM) ? 34'sd0 : predict_i) + combined_i;
        predict_q <= ((cycle == PREDICT_SUM) ? 34'sd0 : predict_q) + combined_q;
    end

    assign pr = {36'(predict_q), 36'(predict_i)} & {72{cell_enable}};

    // Denominator share, valid in the cycle of gp_valid, and own denominator
    logic [47:0] share;
    logic [48:0] own_sum;
    logic [47:0] own_denominator;

    assign own_sum         = 49'(lambda) + 49'(lane_i[47:0]);
    assign own_denominator = own_sum[48] ? 48'hffff_ffff_ffff : own_sum[47:0];

    // Qc is not negative and below 2^32, so the shifted share never needs the 48-bit clamp
    always_ff @(posedge dclk) begin
        share <= lane_i[47:0];
    end

    assign gp = share & {48{cell_enable}};

    // Reciprocals of the own and the joint denominator, three cycles apart
    logic [47:0] recip_input;

    assign recip_input = (in_update && cycle == GP_READY) ? own_denominator : gj;

    engine_reciprocal u_reciprocal (
        .clk            (dclk),
        .denominator    (recip_input),
        .first_left     (recip_first_left),
        .first_right    (recip_first_right),
        .first_product  (product_a[0]),
        .second_left    (recip_second_left),
        .second_right   (recip_second_right),
        .second_product (product_a[1]),
        .reciprocal     (recip_value),
        .exponent       (recip_exponent)
    );

    always_ff @(posedge dclk) begin
        if (in_update && cycle == RO_READY) begin
            ro <= recip_value;
        end
        if (in_update && cycle == RJ_READY) begin
            rj <= recip_value;
        end
        if (e_valid) begin
            error_i <= signed'(e[15:0]);
            error_q <= signed'(e[31:16]);
        end
    end

    // Gain for the taps, used in the next cycle
    always_ff @(posedge dclk) begin
        wv_i <= round_gain(product_a[2]);
        wv_q <= round_gain(product_a[3]);
    end

    // Tap update
    logic signed [18:0] tap_sum_i;
    logic signed [18:0] tap_sum_q;

    assign tap_sum_i = 19'(read_i) + 19'(saturate18(lane_i));
    assign tap_sum_q = 19'(read_q) + 19'(saturate18(lane_q));

    // Memory ports
    logic        read_next;
    logic [7:0]  read_addr_next;
    logic        write_next;
    logic        write_load;
    logic [7:0]  write_addr_next;
    logic [31:0] write_data_next;

    always_comb begin
        read_next       = 1'b0;
        read_addr_next  = pass_address(cycle);
        write_next      = 1'b0;
        write_load      = 1'b0;
        write_addr_next = pass_address(back_step);
        write_data_next = {new_q, new_i};

        if (in_update) begin
            if (pass_issue) begin
                read_next = 1'b1;
            end
            if (cycle == EXPONENT_READ) begin
                read_next      = 1'b1;
                read_addr_next = EXPONENT_WORD;
            end
            if (cycle >= TAP_READ && cycle <= TAP_READ + 8'd15) begin
                read_next      = 1'b1;
                read_addr_next = TAP_BASE + cycle - TAP_READ;
            end
            if (h_lane) begin
                read_next      = 1'b1;
                read_addr_next = TAP_BASE + 8'(kv_index);
            end

            if (pass_write) begin
                write_next = 1'b1;
                write_load = 1'b1;
            end
            if (h_write) begin
                write_next      = 1'b1;
                write_load      = 1'b1;
                write_addr_next = TAP_BASE + 8'(write_index);
                write_data_next = {saturate16(49'(tap_sum_q)), saturate16(49'(tap_sum_i))};
            end
            if (copy_write) begin
                write_next      = 1'b1;
                write_addr_next = COPY_BASE + 8'(copy_index);
            end
        end

        if (in_field) begin
            if (init_write) begin
                write_next      = 1'b1;
                write_load      = 1'b1;
                write_data_next = back_diagonal ? {16'd0, P_DIAGONAL} : 32'd0;
            end
            if (cycle >= SEED_READ && cycle <= SEED_READ + 8'd15) begin
                read_next      = 1'b1;
                read_addr_next = SEED_BASE + cycle - SEED_READ;
            end
            if (cycle >= SEED_WRITE && cycle <= SEED_WRITE + 8'd15) begin
                write_next      = 1'b1;
                write_load      = 1'b1;
                write_addr_next = TAP_BASE + cycle - SEED_WRITE;
                write_data_next = read_data;
            end
        end

        if ((in_update || in_field) && cycle == EXPONENT_SAVE) begin
            write_next      = 1'b1;
            write_load      = 1'b1;
            write_addr_next = EXPONENT_WORD;
            write_data_next = {24'd0, in_field ? EP0 : exponent};
        end

        if (in_stream && cycle <= 8'd15) begin
            read_next      = 1'b1;
            read_addr_next = (stream_seed ? SEED_BASE : COPY_BASE) + cycle;
        end

        if (idle && seed_hit) begin
            write_next      = 1'b1;
            write_load      = 1'b1;
            write_addr_next = SEED_BASE + 8'(seed_index);
            write_data_next = seed_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable  <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            read_enable  <= read_next;
            write_enable <= write_next;
        end
    end

    always_ff @(posedge dclk) begin
        read_addr  <= read_addr_next;
        write_addr <= write_addr_next;
        if (write_load) begin
            write_data <= write_data_next;
        end
    end

    // Tap bus and valids
    // The exponent register changes only at an update's exponent load, and no update runs between the symbol's last
    // update, which writes the tap copy, and the copy's stream. The record merge reads it only on a tap copy's stream.
    logic stream_out;

    assign stream_out = in_stream && cycle >= 8'd3 && cycle <= 8'd18;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap_index <= 4'd0;
            tap_data  <= 32'd0;
            tap_exponent <= 8'd0;
            pr_valid  <= 1'b0;
            gp_valid  <= 1'b0;
        end else begin
            tap_valid <= stream_out;
            tap_index <= stream_out ? 4'(cycle - 8'd3) : 4'd0;
            tap_data  <= stream_out ? read_data : 32'd0;
            tap_exponent <= stream_out ? exponent : 8'd0;
            pr_valid  <= in_update && cycle == PR_READY;
            gp_valid  <= in_update && cycle == GP_READY;
        end
    end

    // Schedule checks
    assert property (@(posedge clk) disable iff (!rst_n) (cell_enable && (eng_update || eng_field_start || stream_hit)) |-> !busy)
        else $error("rls_engine %0d: command while busy", CELL_INDEX);

    assert property (@(posedge clk) disable iff (!rst_n) seed_hit |-> !busy)
        else $error("rls_engine %0d: seed write while busy", CELL_INDEX);

    assert property (@(posedge clk) disable iff (!rst_n) (cell_enable && rm_valid) |-> !(eng_preload || eng_update))
        else $error("rls_engine %0d: pending pair and shift in one cycle", CELL_INDEX);

    assert property (@(posedge clk) disable iff (!rst_n) (cell_enable && e_valid) |-> (in_update && cycle == E_CYCLE))
        else $error("rls_engine %0d: error out of its slot", CELL_INDEX);

    assert property (@(posedge clk) disable iff (!rst_n) (cell_enable && gj_valid) |-> (in_update && cycle == GJ_CYCLE))
        else $error("rls_engine %0d: joint denominator out of its slot", CELL_INDEX);

endmodule
