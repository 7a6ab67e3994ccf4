// Register ring port

module ring_port (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] ring_in_data,
    input  logic       ring_in_frame,
    output logic [7:0] ring_out_data,
    output logic       ring_out_frame,
    input  logic       core_active,
    output logic       ring_flag,
    output logic [7:0] ring_addr,
    output logic [7:0] ring_data,
    output logic       ring_active
);

    logic [7:0] in_data;
    logic       in_frame;
    logic [7:0] previous_data;
    logic       armed;
    logic       core_active_sync;
    logic [1:0] next_byte;
    logic [1:0] byte_index;
    logic       frame_taken;
    logic       frame_complete;

    // Input registers
    // They and the byte before have no reset, so that a frame held for the core never takes a value that a ring
    // reset cleared.
    always_ff @(posedge clk) begin
        in_data       <= ring_in_data;
        in_frame      <= ring_in_frame;
        previous_data <= in_data;
    end

    // Arm once the frame signal is seen low after a ring reset, so that a reset released in the middle of a frame
    // never takes its remaining bytes as a new frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!in_frame) begin
            armed <= 1'b1;
        end
    end

    // Count bytes from the rising frame edge
    assign byte_index = (in_frame && !ring_out_frame) ? 2'd0 : next_byte;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_byte <= 2'd0;
        end else if (in_frame) begin
            next_byte <= (byte_index == 2'd2) ? 2'd0 : byte_index + 2'd1;
        end
    end

    // Forward with the hop count decremented
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data  <= '0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_frame <= in_frame && armed;
            if (in_frame && byte_index == 2'd0) begin
                ring_out_data <= in_data - 8'd1;
            end else begin
                ring_out_data <= in_data;
            end
        end
    end

    // Core reset crossing
    // The ring reset leaves it alone, so that a ring reset alone never clears the flag below.
    synchronizer #(
        .STAGES (2)
    ) u_core_active_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (core_active),
        .q     (core_active_sync)
    );

    // Take frames with hop count 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_taken <= 1'b0;
        end else if (in_frame && byte_index == 2'd0) begin
            frame_taken <= in_data == 8'd0;
        end
    end

    // Register the end of a frame as its last byte enters, without a reset
    // A ring reset that falls at that edge leaves the register either set or clear, and the flag and the held
    // frame below then follow that one register on the next edge.
    always_ff @(posedge clk) begin
        frame_complete <= armed && ring_in_frame && in_frame && byte_index == 2'd1 && frame_taken;
    end

    // Hold the frame for the core and toggle the flag
    // The flag is cleared only while the core is in reset, where the core's own copy of it is cleared too. A ring
    // reset that cleared it would look like a frame to the core whenever the two crossings arrive apart.
    always_ff @(posedge clk) begin
        if (!core_active_sync) begin
            ring_flag <= 1'b0;
        end else if (frame_complete) begin
            ring_flag <= !ring_flag;
        end
    end

    always_ff @(posedge clk) begin
        if (frame_complete && core_active_sync) begin
            ring_addr <= previous_data;
            ring_data <= in_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_active <= 1'b0;
        end else begin
            ring_active <= 1'b1;
        end
    end

endmodule
