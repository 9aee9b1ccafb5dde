// ----------------------------------------------------------------------------
// top_output.sv : candidate slots at fixed latency
// ----------------------------------------------------------------------------
module top_output (
    input  logic        clk,
    input  logic        rst_n,

    // Frame marker, one cycle after edge R+106
    input  logic        frame_start,

    // Candidates of the crossing, by seed index
    input  logic        candidate_valid,
    input  logic [2:0]  candidate_index,
    input  logic [31:0] candidate_data,

    output logic        cand_frame,
    output logic        cand_valid,
    output logic [31:0] cand_data
);

    localparam int SLOTS      = 8;
    localparam int DELAY_LAST = 22;

    // ------------------------------------------------------------------------
    // Slot timing
    // ------------------------------------------------------------------------
    // The marker arrives 25 edges before the first output edge R+131. The
    // delay and the eight slots run on separate counters because the next
    // marker can arrive while the slots are being sent.
    logic       delay_run;
    logic [4:0] delay_count;
    logic       delay_done;
    logic       send_run;
    logic [2:0] send_index;

    assign delay_done = delay_run & (delay_count == 5'(DELAY_LAST));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_run   <= 1'b0;
            delay_count <= '0;
            send_run    <= 1'b0;
            send_index  <= '0;
        end else begin
            if (frame_start) begin
                delay_run   <= 1'b1;
                delay_count <= '0;
            end else if (delay_done) begin
                delay_run   <= 1'b0;
            end else if (delay_run) begin
                delay_count <= delay_count + 5'd1;
            end

            if (delay_done) begin
                send_run   <= 1'b1;
                send_index <= '0;
            end else if (send_index == 3'(SLOTS - 1)) begin
                send_run   <= 1'b0;
            end else if (send_run) begin
                send_index <= send_index + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidate buffer
    // ------------------------------------------------------------------------
    // Candidate k of crossing X is written at R+110+3k and sent at R+131+k;
    // crossing X+1 writes it at R+138+3k, after it is sent. The window holds
    // for a reciprocal latency of 5 to 18 cycles, and 12 is used.
    logic [31:0] slot_data  [SLOTS];
    logic        slot_valid [SLOTS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < SLOTS; k++) begin
                slot_valid[k] <= 1'b0;
            end
        end else begin
            if (send_run) begin
                slot_valid[send_index] <= 1'b0;
            end
            if (candidate_valid) begin
                slot_valid[candidate_index] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            slot_data[candidate_index] <= candidate_data;
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cand_frame <= 1'b0;
            cand_valid <= 1'b0;
            cand_data  <= '0;
        end else if (send_run) begin
            cand_frame <= (send_index == 3'd0);
            cand_valid <= slot_valid[send_index];
            cand_data  <= slot_valid[send_index] ? slot_data[send_index] : 32'd0;
        end else begin
            cand_frame <= 1'b0;
            cand_valid <= 1'b0;
            cand_data  <= '0;
        end
    end

endmodule
