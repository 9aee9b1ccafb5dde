// ----------------------------------------------------------------------------
// ctt_reset_sync.sv : domain reset synchronizer
// ----------------------------------------------------------------------------
module ctt_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_n_out
);

    // Asynchronous assertion, synchronous release
    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Plain stages so that assertion also reaches the logic on a clock edge
    logic stage3_q;
    logic stage4_q;

    always_ff @(posedge clk) begin
        stage3_q <= stage2_q;
        stage4_q <= stage3_q;
    end

    assign rst_n_out = stage4_q;

endmodule
