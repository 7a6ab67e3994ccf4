// Configuration registers

module config_registers #(
    parameter int CELLS = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                ring_flag,
    input  logic [7:0]          ring_addr,
    input  logic [7:0]          ring_data,
    input  logic                ring_active,
    input  logic                commit_request,
    output logic [CELLS-1:0]    cell_enable,
    output logic [CELLS*128-1:0] midamble_code,
    output logic [CELLS*16-1:0] scrambling_code,
    output logic [CELLS*16-1:0] code_mask,
    output logic [CELLS*16-1:0] modulation,
    output logic [CELLS*128-1:0] gain,
    output logic [3:0]          forget_exp,
    output logic [1:0]          carrier_select,
    output logic                carrier_changed
);

    localparam logic [7:0] FORGET_ADDR  = 8'd192;
    localparam logic [7:0] CARRIER_ADDR = 8'd193;
    localparam logic [7:0] COMMIT_ADDR  = 8'd194;
    localparam logic [2:0] HOLD_CYCLES  = 3'd5;

    logic       flag_sync;
    logic       active_sync;
    logic       flag_previous;
    logic [2:0] hold_count;
    logic       write;

    logic [1:0] addr_cell;
    logic [5:0] addr_offset;
    logic       cell_addressed;
    logic       cell_register;
    logic       staged_write;
    logic       commit_pending;
    logic       commit;
    logic [3:0] forget_clamped;

    logic                staged_enable     [CELLS];
    logic [127:0]        staged_midamble   [CELLS];
    logic [15:0]         staged_scrambling [CELLS];
    logic [15:0]         staged_mask       [CELLS];
    logic [15:0]         staged_modulation [CELLS];
    logic [127:0]        staged_gain       [CELLS];
    logic [3:0]          staged_forget;

    // Ring flag and ring reset crossings
    synchronizer #(
        .STAGES (3)
    ) u_flag_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_flag),
        .q     (flag_sync)
    );

    synchronizer #(
        .STAGES (2)
    ) u_active_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_active),
        .q     (active_sync)
    );

    // Track the flag, without writes near a reset of either domain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_previous <= 1'b0;
            hold_count    <= HOLD_CYCLES;
        end else begin
            flag_previous <= flag_sync;
            if (!active_sync) begin
                hold_count <= HOLD_CYCLES;
            end else if (hold_count != 3'd0) begin
                hold_count <= hold_count - 3'd1;
            end
        end
    end

    assign write = flag_sync != flag_previous && hold_count == 3'd0;

    // Decode cell and offset
    always_comb begin
        if (ring_addr >= 8'd144) begin
            addr_cell   = 2'd3;
            addr_offset = 6'(ring_addr - 8'd144);
        end else if (ring_addr >= 8'd96) begin
            addr_cell   = 2'd2;
            addr_offset = 6'(ring_addr - 8'd96);
        end else if (ring_addr >= 8'd48) begin
            addr_cell   = 2'd1;
            addr_offset = 6'(ring_addr - 8'd48);
        end else begin
            addr_cell   = 2'd0;
            addr_offset = ring_addr[5:0];
        end
    end

    assign cell_addressed = ring_addr < FORGET_ADDR && 32'(addr_cell) < CELLS;
    assign cell_register = addr_offset <= 6'd22 || (addr_offset >= 6'd24 && addr_offset <= 6'd39);
    assign staged_write = write && ((cell_addressed && cell_register) || ring_addr == FORGET_ADDR);

    // Staged cell registers
    for (genvar c = 0; c < CELLS; c++) begin : g_staged
        logic cell_write;

        assign cell_write = write && cell_addressed && addr_cell == 2'(c);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                staged_enable[c]     <= 1'b0;
                staged_midamble[c]   <= '0;
                staged_scrambling[c] <= '0;
                staged_mask[c]       <= '0;
                staged_modulation[c] <= '0;
                staged_gain[c]       <= '0;
            end else if (cell_write) begin
                if (addr_offset == 6'd0) begin
                    staged_enable[c] <= ring_data[0];
                end
                for (int b = 0; b < 16; b++) begin
                    if (addr_offset == 6'(1 + b)) begin
                        staged_midamble[c][8*b +: 8] <= ring_data;
                    end
                end
                for (int b = 0; b < 2; b++) begin
                    if (addr_offset == 6'(17 + b)) begin
                        staged_scrambling[c][8*b +: 8] <= ring_data;
                    end
                    if (addr_offset == 6'(19 + b)) begin
                        staged_mask[c][8*b +: 8] <= ring_data;
                    end
                    if (addr_offset == 6'(21 + b)) begin
                        staged_modulation[c][8*b +: 8] <= ring_data;
                    end
                end
                for (int k = 0; k < 16; k++) begin
                    if (addr_offset == 6'(24 + k)) begin
                        staged_gain[c][8*k +: 8] <= ring_data;
                    end
                end
            end
        end
    end

    // Staged forgetting exponent, clamped to 4 to 10
    always_comb begin
        if (ring_data[3:0] < 4'd4) begin
            forget_clamped = 4'd4;
        end else if (ring_data[3:0] > 4'd10) begin
            forget_clamped = 4'd10;
        end else begin
            forget_clamped = ring_data[3:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_forget <= 4'd4;
        end else if (write && ring_addr == FORGET_ADDR) begin
            staged_forget <= forget_clamped;
        end
    end

    // Pending commit
    //
    // A commit register write in the cycle of commit_request stays pending
    // for the next hand-over, and a staged write in that cycle reaches the
    // staged copy only after the commit has taken the old values.
    assign commit = commit_request && commit_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
        end else if (write && ring_addr == COMMIT_ADDR) begin
            commit_pending <= 1'b1;
        end else if (staged_write || commit_request) begin
            commit_pending <= 1'b0;
        end
    end

    // Committed registers
    for (genvar c = 0; c < CELLS; c++) begin : g_committed
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                cell_enable[c]                <= 1'b0;
                midamble_code[128*c +: 128]   <= '0;
                scrambling_code[16*c +: 16]   <= '0;
                code_mask[16*c +: 16]         <= '0;
                modulation[16*c +: 16]        <= '0;
                gain[128*c +: 128]            <= '0;
            end else if (commit) begin
                cell_enable[c]                <= staged_enable[c];
                midamble_code[128*c +: 128]   <= staged_midamble[c];
                scrambling_code[16*c +: 16]   <= staged_scrambling[c];
                code_mask[16*c +: 16]         <= staged_mask[c];
                modulation[16*c +: 16]        <= staged_modulation[c];
                gain[128*c +: 128]            <= staged_gain[c];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forget_exp <= 4'd4;
        end else if (commit) begin
            forget_exp <= staged_forget;
        end
    end

    // Carrier select, at once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_select  <= 2'd0;
            carrier_changed <= 1'b0;
        end else begin
            carrier_changed <= 1'b0;
            if (write && ring_addr == CARRIER_ADDR) begin
                carrier_select  <= ring_data[1:0];
                carrier_changed <= ring_data[1:0] != carrier_select;
            end
        end
    end

endmodule
