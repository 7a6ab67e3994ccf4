// Record merge

module record_merge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clock_gate_test,
    input  logic        bus_valid,
    input  logic [1:0]  bus_cell,
    input  logic [3:0]  bus_index,
    input  logic [31:0] bus_data,
    input  logic [7:0]  bus_exponent,
    input  logic        bus_record,
    input  logic        bus_field,
    input  logic [4:0]  bus_symbol,
    input  logic [7:0]  slot_seq,
    input  logic [1:0]  slot_carrier,
    input  logic        page_dropped,
    input  logic [63:0] s_rec_tdata,
    input  logic        s_rec_tlast,
    input  logic        s_rec_tvalid,
    output logic        s_rec_tready,
    output logic [63:0] m_rec_tdata,
    output logic        m_rec_tlast,
    output logic        m_rec_tvalid,
    input  logic        m_rec_tready
);

    localparam int OWN_DEPTH    = 64;
    localparam int SOUTH_DEPTH  = 4;
    localparam int RECORD_BEATS = 9;

    logic        tap_valid;
    logic [1:0]  tap_cell;
    logic [3:0]  tap_index;
    logic [31:0] tap_data;
    logic [7:0]  tap_exponent;
    logic        tap_record;
    logic        tap_field;
    logic [4:0]  tap_symbol;
    logic [7:0]  tap_slot_seq;
    logic [1:0]  tap_slot_carrier;
    logic        tap_page_dropped;

    logic        header_start;
    logic        record_fits;
    logic        record_open;
    logic        beat_end;
    logic [31:0] tap_even;
    logic [7:0]  own_drops;
    logic [7:0]  page_drops;
    logic [63:0] header;

    logic        own_write;
    logic [64:0] own_wdata;
    logic        storage_clk;
    logic [64:0] own_storage [OWN_DEPTH];
    logic [5:0]  own_write_ptr;
    logic [5:0]  own_read_ptr;
    logic [6:0]  own_count;
    logic [2:0]  own_records;
    logic [64:0] own_head;

    logic [63:0] south_in_data;
    logic        south_in_last;
    logic        south_in_tvalid;
    logic        south_in_ready;
    logic        south_push;
    logic [64:0] south_storage [SOUTH_DEPTH];
    logic [1:0]  south_write_ptr;
    logic [1:0]  south_read_ptr;
    logic [2:0]  south_count;
    logic [3:0]  south_used;
    logic [64:0] south_head;

    logic        in_record;
    logic        from_own;
    logic        last_own;
    logic        start_own;
    logic        start_south;
    logic        choose_own;
    logic        up_valid;
    logic [64:0] up_data;
    logic        take;
    logic        own_pop;
    logic        south_pop;
    logic        record_started;

    logic        beat_ready;
    logic        load;
    logic        data_load;
    logic        skid_valid;
    logic [64:0] skid_data;

    // Tap bus registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid        <= 1'b0;
            tap_record       <= 1'b0;
            tap_page_dropped <= 1'b0;
        end else begin
            tap_valid        <= bus_valid;
            tap_record       <= bus_record;
            tap_page_dropped <= page_dropped;
        end
    end

    always_ff @(posedge clk) begin
        tap_cell         <= bus_cell;
        tap_index        <= bus_index;
        tap_data         <= bus_data;
        tap_exponent     <= bus_exponent;
        tap_field        <= bus_field;
        tap_symbol       <= bus_symbol;
        tap_slot_seq     <= slot_seq;
        tap_slot_carrier <= slot_carrier;
    end

    // Own record assembly
    assign header_start = tap_valid && tap_record && tap_index == 4'd0;
    assign record_fits = own_count <= 7'(OWN_DEPTH - RECORD_BEATS);
    assign beat_end = tap_valid && tap_record && tap_index[0] && record_open;
    assign own_write = (header_start && record_fits) || beat_end;

    assign header = {16'd0, tap_exponent, page_drops, own_drops, 6'd0, tap_slot_carrier, tap_slot_seq, tap_symbol, tap_field, tap_cell};
    assign own_wdata = header_start ? {1'b0, header} : {tap_index == 4'd15, tap_data, tap_even};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_open <= 1'b0;
        end else if (header_start) begin
            record_open <= record_fits;
        end
    end

    always_ff @(posedge clk) begin
        if (tap_valid && !tap_index[0]) begin
            tap_even <= tap_data;
        end
    end

    // Drop counters, cleared by each own record sent
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_drops  <= '0;
            page_drops <= '0;
        end else if (header_start && record_fits) begin
            own_drops  <= '0;
            page_drops <= {7'd0, tap_page_dropped};
        end else begin
            if (header_start && own_drops != 8'hff) begin
                own_drops <= own_drops + 8'd1;
            end
            if (tap_page_dropped && page_drops != 8'hff) begin
                page_drops <= page_drops + 8'd1;
            end
        end
    end

    // Own FIFO storage on a gated clock
    clock_gate u_storage_gate (
        .clk         (clk),
        .enable      (own_write),
        .test_enable (clock_gate_test),
        .gated_clk   (storage_clk)
    );

    always_ff @(posedge storage_clk) begin
        for (int i = 0; i < OWN_DEPTH; i++) begin
            if (own_write && own_write_ptr == 6'(i)) begin
                own_storage[i] <= own_wdata;
            end
        end
    end

    assign own_head = own_storage[own_read_ptr];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_write_ptr <= '0;
            own_read_ptr  <= '0;
            own_count     <= '0;
            own_records   <= '0;
        end else begin
            if (own_write) begin
                own_write_ptr <= own_write_ptr + 6'd1;
            end
            if (own_pop) begin
                own_read_ptr <= own_read_ptr + 6'd1;
            end
            own_count <= own_count + 7'(own_write) - 7'(own_pop);
            own_records <= own_records + 3'(beat_end && tap_index == 4'd15) - 3'(record_started && choose_own);
        end
    end

    // South input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            south_in_tvalid <= 1'b0;
            south_in_ready  <= 1'b0;
        end else begin
            south_in_tvalid <= s_rec_tvalid;
            south_in_ready  <= s_rec_tready;
        end
    end

    always_ff @(posedge clk) begin
        south_in_data <= s_rec_tdata;
        south_in_last <= s_rec_tlast;
    end

    assign south_push = south_in_tvalid && south_in_ready;

    // South buffer
    always_ff @(posedge clk) begin
        if (south_push) begin
            south_storage[south_write_ptr] <= {south_in_last, south_in_data};
        end
    end

    assign south_head = south_storage[south_read_ptr];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            south_write_ptr <= '0;
            south_read_ptr  <= '0;
            south_count     <= '0;
        end else begin
            if (south_push) begin
                south_write_ptr <= south_write_ptr + 2'd1;
            end
            if (south_pop) begin
                south_read_ptr <= south_read_ptr + 2'd1;
            end
            south_count <= south_count + 3'(south_push) - 3'(south_pop);
        end
    end

    // Lower the ready while fewer than two entries stay free
    //
    // The beat in the input register and the beat that may arrive on this
    // edge both need an entry, so the input register counts as used.
    assign south_used = 4'(south_count) + 4'(south_push) - 4'(south_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_rec_tready <= 1'b0;
        end else begin
            s_rec_tready <= south_used <= 4'(SOUTH_DEPTH - 2);
        end
    end

    // Merge at record boundaries, alternating when both wait
    assign start_own = own_records != 3'd0 && (south_count == 3'd0 || !last_own);
    assign start_south = south_count != 3'd0 && !start_own;
    assign choose_own = in_record ? from_own : start_own;

    always_comb begin
        if (in_record) begin
            up_valid = from_own ? own_count != 7'd0 : south_count != 3'd0;
        end else begin
            up_valid = start_own || start_south;
        end
    end

    assign up_data = choose_own ? own_head : south_head;
    assign take = up_valid && !skid_valid;
    assign own_pop = take && choose_own;
    assign south_pop = take && !choose_own;
    assign record_started = take && !in_record;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_record <= 1'b0;
            from_own  <= 1'b0;
            last_own  <= 1'b0;
        end else if (take) begin
            in_record <= !up_data[64];
            from_own  <= choose_own;
            if (!in_record) begin
                last_own <= choose_own;
            end
        end
    end

    // Two-entry output buffer
    //
    // m_rec_tready passes through one gate to each load enable, because a
    // beat leaves on the edge where valid and ready are both high. The data
    // loads only with a beat, so the output holds its last beat when idle.
    assign beat_ready = skid_valid || take;
    assign load = m_rec_tready || !m_rec_tvalid;
    assign data_load = m_rec_tready ? beat_ready : beat_ready && !m_rec_tvalid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_rec_tvalid <= 1'b0;
            skid_valid   <= 1'b0;
        end else if (load) begin
            m_rec_tvalid <= beat_ready;
            skid_valid   <= 1'b0;
        end else if (take) begin
            skid_valid   <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_rec_tlast <= 1'b0;
            m_rec_tdata <= '0;
        end else if (data_load) begin
            {m_rec_tlast, m_rec_tdata} <= skid_valid ? skid_data : up_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= up_data;
        end
    end

endmodule
