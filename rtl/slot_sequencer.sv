// Slot sequencer

module slot_sequencer #(
    parameter int CELLS = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [CELLS-1:0] cell_enable,
    input  logic [1:0]       handover_carrier,
    input  logic             handover,
    output logic             tracking_busy,
    output logic             commit_request,
    output logic             rd_en,
    output logic [8:0]       rd_addr,
    input  logic [47:0]      rd_data,
    output logic             est_start,
    output logic [1:0]       est_cell,
    output logic             est_valid,
    output logic [23:0]      est_chip,
    input  logic             est_done,
    output logic             win_valid,
    output logic [4:0]       win_index,
    output logic [23:0]      win_chip,
    output logic             det_start,
    output logic [1:0]       det_slot,
    input  logic             det_done,
    output logic             rm_req,
    output logic [9:0]       rm_chip,
    input  logic             rm_valid,
    output logic             eng_field_start,
    output logic             eng_preload,
    output logic             eng_update,
    output logic [23:0]      eng_y,
    output logic             eng_dir,
    output logic             eng_copy,
    output logic             eng_stream,
    output logic [1:0]       eng_stream_cell,
    output logic             eng_stream_seed,
    input  logic [CELLS-1:0] eng_busy,
    output logic             bus_record,
    output logic             bus_field,
    output logic [4:0]       bus_symbol,
    output logic [7:0]       slot_seq,
    output logic [1:0]       slot_carrier
);

    // Page words: word a holds chips 2a and 2a+1
    localparam logic [8:0] SEED_WORD           = 9'd184;
    localparam logic [6:0] SEED_WORDS          = 7'd64;
    localparam logic [6:0] WINDOW_WORDS        = 7'd16;
    localparam logic [8:0] WINDOW_WORD_FIELD_1 = 9'd168;
    localparam logic [8:0] WINDOW_WORD_FIELD_2 = 9'd248;
    localparam logic [8:0] Y_WORD_FIELD_1      = 9'd182;
    localparam logic [8:0] Y_WORD_FIELD_2      = 9'd248;

    // Reference chip pairs, starting with the preload
    localparam logic [9:0] PAIR_CHIP_FIELD_1 = 10'd364;
    localparam logic [9:0] PAIR_CHIP_FIELD_2 = 10'd481;

    // Schedule
    localparam logic [2:0] LAST_PRELOAD     = 3'd6;
    localparam logic [4:0] LAST_DETECTION   = 5'd19;
    localparam logic [4:0] LAST_PERIOD      = 5'd21;
    localparam logic [4:0] DRAIN_PERIOD     = 5'd22;
    localparam logic [2:0] LAST_UPDATE      = 3'd7;
    localparam logic [7:0] Y_REQUEST_CYCLE  = 8'd2;
    localparam logic [7:0] LAST_CYCLE       = 8'd255;
    localparam logic [1:0] COMMIT_CYCLES    = 2'd3;
    localparam logic [2:0] CELL_END         = 3'(CELLS);

    // The next pair is requested halfway through an update, after every
    // engine has shifted in the pair it holds. The remodulator answers
    // within 64 cycles, well before the next update.
    localparam logic [7:0] PAIR_REQUEST_CYCLE = 8'd128;

    // An engine raises eng_busy only after it has registered a command, so
    // the busy flag is trusted once this many cycles have passed.
    localparam logic [1:0] COMMAND_GUARD = 2'd3;

    typedef enum logic [4:0] {
        S_IDLE,
        S_COMMIT,
        S_SEED_SELECT,
        S_SEED_CHIPS,
        S_FIELD_INIT,
        S_FIELD_START,
        S_STREAM_SELECT,
        S_FIRST_DETECT,
        S_PRELOAD_REQUEST,
        S_PRELOAD_SHIFT,
        S_SECOND_WINDOW,
        S_SECOND_DETECT,
        S_FIRST_PAIR,
        S_PERIOD_START,
        S_PERIOD_DETECT,
        S_FIRST_UPDATE,
        S_UPDATE,
        S_FIELD_END
    } state_t;

    state_t      state;
    logic [2:0]  cell_number;
    logic [3:0]  enable_padded;
    logic        cell_enabled;
    logic [1:0]  commit_count;
    logic        field;
    logic [4:0]  period;
    logic [2:0]  preload_count;
    logic [2:0]  update_count;
    logic [7:0]  update_cycle;
    logic        last_update;
    logic [1:0]  detect_count;
    logic [9:0]  pair_chip;
    logic [8:0]  y_word;
    logic [8:0]  window_word;
    logic [4:0]  record_symbol;
    logic        stream_seed;
    logic        est_pending;
    logic        detect_pending;
    logic        pair_ready;

    logic        est_done_q;
    logic        det_done_q;
    logic        rm_valid_q;
    logic        busy_q;
    logic [1:0]  guard;
    logic        command;
    logic        engines_idle;

    logic        stream_start;
    logic [8:0]  stream_base;
    logic [6:0]  stream_words;
    logic        stream_to_estimator;
    logic        stream_active;
    logic        stream_phase;
    logic [8:0]  stream_addr;
    logic [6:0]  stream_left;
    logic        stream_read;
    logic        stream_busy;
    logic        y_request;
    logic [8:0]  y_addr;
    logic        y_ready;
    logic [23:0] y_next;
    logic        read_is_y;
    logic [1:0]  read_pipe;
    logic [1:0]  read_y_pipe;
    logic        chip_second;
    logic [23:0] chip_high;
    logic [23:0] chip_data;
    logic [6:0]  chip_count;

    assign enable_padded = 4'(cell_enable);
    assign cell_enabled  = enable_padded[cell_number[1:0]];
    assign last_update   = (period == LAST_PERIOD) && (update_count == LAST_UPDATE);

    // Register the returns from other units
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_done_q <= 1'b0;
            det_done_q <= 1'b0;
            rm_valid_q <= 1'b0;
            busy_q     <= 1'b0;
        end else begin
            est_done_q <= est_done;
            det_done_q <= det_done;
            rm_valid_q <= rm_valid;
            busy_q     <= |eng_busy;
        end
    end

    // Hold off engine commands until busy can be believed
    assign command      = eng_field_start | eng_preload | eng_update | eng_stream;
    assign engines_idle = (guard == COMMAND_GUARD) && !busy_q && !command;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard <= COMMAND_GUARD;
        end else if (command) begin
            guard <= 2'd0;
        end else if (guard != COMMAND_GUARD) begin
            guard <= guard + 2'd1;
        end
    end

    // Schedule
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= S_IDLE;
            cell_number         <= 3'd0;
            commit_count        <= 2'd0;
            field               <= 1'b0;
            period              <= 5'd0;
            preload_count       <= 3'd0;
            update_count        <= 3'd0;
            update_cycle        <= 8'd0;
            detect_count        <= 2'd0;
            pair_chip           <= 10'd0;
            y_word              <= 9'd0;
            window_word         <= 9'd0;
            record_symbol       <= 5'd0;
            stream_seed         <= 1'b0;
            est_pending         <= 1'b0;
            detect_pending      <= 1'b0;
            pair_ready          <= 1'b0;
            tracking_busy       <= 1'b0;
            commit_request      <= 1'b0;
            slot_seq            <= 8'd0;
            slot_carrier        <= 2'd0;
            est_start           <= 1'b0;
            est_cell            <= 2'd0;
            det_start           <= 1'b0;
            det_slot            <= 2'd0;
            rm_req              <= 1'b0;
            rm_chip             <= 10'd0;
            eng_field_start     <= 1'b0;
            eng_preload         <= 1'b0;
            eng_update          <= 1'b0;
            eng_dir             <= 1'b0;
            eng_copy            <= 1'b0;
            eng_stream          <= 1'b0;
            eng_stream_cell     <= 2'd0;
            eng_stream_seed     <= 1'b0;
            bus_record          <= 1'b0;
            bus_field           <= 1'b0;
            bus_symbol          <= 5'd0;
            stream_start        <= 1'b0;
            stream_base         <= 9'd0;
            stream_words        <= 7'd0;
            stream_to_estimator <= 1'b0;
            y_request           <= 1'b0;
            y_addr              <= 9'd0;
            eng_y               <= 24'd0;
        end else begin
            commit_request  <= 1'b0;
            est_start       <= 1'b0;
            det_start       <= 1'b0;
            rm_req          <= 1'b0;
            eng_field_start <= 1'b0;
            eng_preload     <= 1'b0;
            eng_update      <= 1'b0;
            eng_stream      <= 1'b0;
            stream_start    <= 1'b0;
            y_request       <= 1'b0;

            if (est_done_q) begin
                est_pending <= 1'b0;
            end
            if (det_done_q) begin
                detect_pending <= 1'b0;
            end
            if (rm_valid_q) begin
                pair_ready <= 1'b1;
            end

            case (state)
                // Take the page and commit the staged configuration
                S_IDLE: begin
                    if (handover) begin
                        commit_request <= 1'b1;
                        tracking_busy  <= 1'b1;
                        slot_seq       <= slot_seq + 8'd1;
                        slot_carrier   <= handover_carrier;
                        commit_count   <= 2'd0;
                        state          <= S_COMMIT;
                    end
                end

                S_COMMIT: begin
                    commit_count <= commit_count + 2'd1;
                    if (commit_count == COMMIT_CYCLES) begin
                        cell_number <= 3'd0;
                        state       <= S_SEED_SELECT;
                    end
                end

                // Send the basic midamble to the estimator, cell_number by cell_number
                S_SEED_SELECT: begin
                    if (cell_number == CELL_END) begin
                        field <= 1'b0;
                        state <= S_FIELD_INIT;
                    end else if (!cell_enabled) begin
                        cell_number <= cell_number + 3'd1;
                    end else begin
                        est_start           <= 1'b1;
                        est_cell            <= cell_number[1:0];
                        est_pending         <= 1'b1;
                        stream_start        <= 1'b1;
                        stream_base         <= SEED_WORD;
                        stream_words        <= SEED_WORDS;
                        stream_to_estimator <= 1'b1;
                        state               <= S_SEED_CHIPS;
                    end
                end

                S_SEED_CHIPS: begin
                    if (!stream_busy && !est_pending) begin
                        cell_number <= cell_number + 3'd1;
                        state       <= S_SEED_SELECT;
                    end
                end

                // Set the counters for the direction of the field
                S_FIELD_INIT: begin
                    period        <= 5'd0;
                    preload_count <= 3'd0;
                    detect_count  <= 2'd0;
                    eng_dir       <= field;
                    if (field) begin
                        pair_chip     <= PAIR_CHIP_FIELD_2;
                        y_word        <= Y_WORD_FIELD_2;
                        window_word   <= WINDOW_WORD_FIELD_2;
                        record_symbol <= 5'd0;
                    end else begin
                        pair_chip     <= PAIR_CHIP_FIELD_1;
                        y_word        <= Y_WORD_FIELD_1;
                        window_word   <= WINDOW_WORD_FIELD_1;
                        record_symbol <= 5'd21;
                    end
                    state <= S_FIELD_START;
                end

                // Load the engines and the first window together
                S_FIELD_START: begin
                    if (engines_idle) begin
                        eng_field_start     <= 1'b1;
                        stream_start        <= 1'b1;
                        stream_base         <= window_word;
                        stream_words        <= WINDOW_WORDS;
                        stream_to_estimator <= 1'b0;
                        window_word         <= field ? window_word + 9'd8 : window_word - 9'd8;
                        stream_seed         <= 1'b1;
                        cell_number         <= 3'd0;
                        state               <= S_STREAM_SELECT;
                    end
                end

                // Stream seeds or tap copies, one enabled engine at a time
                S_STREAM_SELECT: begin
                    if (cell_number == CELL_END) begin
                        if (stream_seed) begin
                            state <= S_FIRST_DETECT;
                        end else begin
                            record_symbol <= field ? record_symbol + 5'd1 : record_symbol - 5'd1;
                            if (period == DRAIN_PERIOD) begin
                                state <= S_FIELD_END;
                            end else begin
                                state <= S_PERIOD_DETECT;
                            end
                        end
                    end else if (!cell_enabled) begin
                        cell_number <= cell_number + 3'd1;
                    end else if (engines_idle) begin
                        eng_stream      <= 1'b1;
                        eng_stream_cell <= cell_number[1:0];
                        eng_stream_seed <= stream_seed;
                        bus_record      <= !stream_seed;
                        bus_field       <= field;
                        bus_symbol      <= record_symbol;
                        cell_number     <= cell_number + 3'd1;
                    end
                end

                // Detect index 0 while the preload runs
                //
                // Detection waits for the engines as well as the window,
                // because the last tap stream is still on the bus when the
                // stream loop ends.
                S_FIRST_DETECT: begin
                    if (!stream_busy && engines_idle) begin
                        det_start      <= 1'b1;
                        det_slot       <= detect_count;
                        detect_count   <= detect_count + 2'd1;
                        detect_pending <= 1'b1;
                        state          <= S_PRELOAD_REQUEST;
                    end
                end

                S_PRELOAD_REQUEST: begin
                    if (engines_idle) begin
                        rm_req     <= 1'b1;
                        rm_chip    <= pair_chip;
                        pair_chip  <= field ? pair_chip + 10'd2 : pair_chip - 10'd2;
                        pair_ready <= 1'b0;
                        state      <= S_PRELOAD_SHIFT;
                    end
                end

                S_PRELOAD_SHIFT: begin
                    if (pair_ready) begin
                        eng_preload   <= 1'b1;
                        preload_count <= preload_count + 3'd1;
                        if (preload_count == LAST_PRELOAD) begin
                            state <= S_SECOND_WINDOW;
                        end else begin
                            state <= S_PRELOAD_REQUEST;
                        end
                    end
                end

                // Detect index 1, then fetch the first pair and y
                S_SECOND_WINDOW: begin
                    if (engines_idle && !detect_pending) begin
                        stream_start        <= 1'b1;
                        stream_base         <= window_word;
                        stream_words        <= WINDOW_WORDS;
                        stream_to_estimator <= 1'b0;
                        window_word         <= field ? window_word + 9'd8 : window_word - 9'd8;
                        state               <= S_SECOND_DETECT;
                    end
                end

                S_SECOND_DETECT: begin
                    if (!stream_busy) begin
                        det_start      <= 1'b1;
                        det_slot       <= detect_count;
                        detect_count   <= detect_count + 2'd1;
                        detect_pending <= 1'b1;
                        state          <= S_FIRST_PAIR;
                    end
                end

                S_FIRST_PAIR: begin
                    rm_req     <= 1'b1;
                    rm_chip    <= pair_chip;
                    pair_chip  <= field ? pair_chip + 10'd2 : pair_chip - 10'd2;
                    pair_ready <= 1'b0;
                    y_request  <= 1'b1;
                    y_addr     <= y_word;
                    y_word     <= field ? y_word + 9'd1 : y_word - 9'd1;
                    state      <= S_PERIOD_START;
                end

                // Open the stream window of the records and load the next window
                S_PERIOD_START: begin
                    if (engines_idle && !detect_pending) begin
                        if (period <= LAST_DETECTION) begin
                            stream_start        <= 1'b1;
                            stream_base         <= window_word;
                            stream_words        <= WINDOW_WORDS;
                            stream_to_estimator <= 1'b0;
                            window_word         <= field ? window_word + 9'd8 : window_word - 9'd8;
                        end
                        stream_seed <= 1'b0;
                        cell_number <= 3'd0;
                        if (period == 5'd0) begin
                            state <= S_PERIOD_DETECT;
                        end else begin
                            state <= S_STREAM_SELECT;
                        end
                    end
                end

                S_PERIOD_DETECT: begin
                    if (period > LAST_DETECTION) begin
                        state <= S_FIRST_UPDATE;
                    end else if (!stream_busy && engines_idle) begin
                        det_start      <= 1'b1;
                        det_slot       <= detect_count;
                        detect_count   <= detect_count + 2'd1;
                        detect_pending <= 1'b1;
                        state          <= S_FIRST_UPDATE;
                    end
                end

                // Update eight times, exactly 256 cycles apart
                S_FIRST_UPDATE: begin
                    if (engines_idle && pair_ready && y_ready) begin
                        eng_update   <= 1'b1;
                        eng_y        <= y_next;
                        eng_copy     <= 1'b0;
                        update_count <= 3'd0;
                        update_cycle <= 8'd0;
                        state        <= S_UPDATE;
                    end
                end

                S_UPDATE: begin
                    update_cycle <= update_cycle + 8'd1;
                    if (update_cycle == Y_REQUEST_CYCLE && !last_update) begin
                        y_request <= 1'b1;
                        y_addr    <= y_word;
                        y_word    <= field ? y_word + 9'd1 : y_word - 9'd1;
                    end
                    if (update_cycle == PAIR_REQUEST_CYCLE && !last_update) begin
                        rm_req     <= 1'b1;
                        rm_chip    <= pair_chip;
                        pair_chip  <= field ? pair_chip + 10'd2 : pair_chip - 10'd2;
                        pair_ready <= 1'b0;
                    end
                    if (update_cycle == LAST_CYCLE) begin
                        if (update_count == LAST_UPDATE) begin
                            period <= period + 5'd1;
                            state  <= S_PERIOD_START;
                        end else begin
                            eng_update   <= 1'b1;
                            eng_y        <= y_next;
                            eng_copy     <= (update_count == LAST_UPDATE - 3'd1);
                            update_count <= update_count + 3'd1;
                        end
                    end
                end

                // Start field 2 from the same seeds
                S_FIELD_END: begin
                    if (!field) begin
                        field <= 1'b1;
                        state <= S_FIELD_INIT;
                    end else if (engines_idle) begin
                        tracking_busy <= 1'b0;
                        state         <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Read the page for the streams and for y
    assign stream_read = stream_active && !stream_phase;
    assign stream_busy = stream_start || stream_active || (rd_en && !read_is_y)
                      || (read_pipe[0] && !read_y_pipe[0]) || (read_pipe[1] && !read_y_pipe[1])
                      || chip_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            stream_phase  <= 1'b0;
            stream_addr   <= 9'd0;
            stream_left   <= 7'd0;
            rd_en         <= 1'b0;
            rd_addr       <= 9'd0;
            read_is_y     <= 1'b0;
            read_pipe     <= 2'b00;
            read_y_pipe   <= 2'b00;
            y_ready       <= 1'b0;
        end else begin
            if (stream_start) begin
                stream_active <= 1'b1;
                stream_phase  <= 1'b0;
                stream_addr   <= stream_base;
                stream_left   <= stream_words;
            end else if (stream_active) begin
                stream_phase <= !stream_phase;
                if (!stream_phase) begin
                    stream_addr <= stream_addr + 9'd1;
                    stream_left <= stream_left - 7'd1;
                    if (stream_left == 7'd1) begin
                        stream_active <= 1'b0;
                    end
                end
            end

            rd_en       <= stream_read || y_request;
            rd_addr     <= y_request ? y_addr : stream_addr;
            read_is_y   <= y_request;
            read_pipe   <= {read_pipe[0], rd_en};
            read_y_pipe <= {read_y_pipe[0], read_is_y};

            if (y_request) begin
                y_ready <= 1'b0;
            end else if (read_pipe[1] && read_y_pipe[1]) begin
                y_ready <= 1'b1;
            end
        end
    end

    // Take y from odd chips in field 1 and from even chips in field 2
    always_ff @(posedge clk) begin
        if (read_pipe[1] && read_y_pipe[1]) begin
            y_next <= field ? rd_data[23:0] : rd_data[47:24];
        end
    end

    // Split each word into two chips, one a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_second <= 1'b0;
            chip_count  <= 7'd0;
            est_valid   <= 1'b0;
            win_valid   <= 1'b0;
        end else begin
            est_valid <= 1'b0;
            win_valid <= 1'b0;
            if (read_pipe[1] && !read_y_pipe[1]) begin
                chip_second <= 1'b1;
                est_valid   <= stream_to_estimator;
                win_valid   <= !stream_to_estimator;
            end else if (chip_second) begin
                chip_second <= 1'b0;
                est_valid   <= stream_to_estimator;
                win_valid   <= !stream_to_estimator;
            end

            if (stream_start) begin
                chip_count <= 7'd0;
            end else if (est_valid || win_valid) begin
                chip_count <= chip_count + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_pipe[1] && !read_y_pipe[1]) begin
            chip_data <= rd_data[23:0];
            chip_high <= rd_data[47:24];
        end else if (chip_second) begin
            chip_data <= chip_high;
        end
    end

    assign est_chip  = chip_data;
    assign win_chip  = chip_data;
    assign win_index = chip_count[4:0];

    // Schedule checks
    assert property (@(posedge clk) disable iff (!rst_n) eng_update |-> !(|eng_busy))
        else $error("eng_update found an engine busy");

    assert property (@(posedge clk) disable iff (!rst_n) handover |-> (state == S_IDLE))
        else $error("handover while the previous page was still tracked");

    assert property (@(posedge clk) disable iff (!rst_n) det_start |-> !(|eng_busy))
        else $error("det_start while an engine was still streaming taps");

    assert property (@(posedge clk) disable iff (!rst_n)
        (state == S_PERIOD_START && period != 5'd0) |-> !detect_pending)
        else $error("detection of the next symbol was still running at the stream window");

    assert property (@(posedge clk) disable iff (!rst_n)
        (state == S_UPDATE && update_cycle == LAST_CYCLE && update_count != LAST_UPDATE) |-> (pair_ready && y_ready))
        else $error("reference pair or y missing at an update");

endmodule
