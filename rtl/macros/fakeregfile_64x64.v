// ----------------------------------------------------------------------------
// fakeregfile_64x64.v : simulation model of the 64x64 register file
// ----------------------------------------------------------------------------
module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:63];

    integer b;

    // Read port
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    // Write port, bit mask
    always @(posedge wclk) begin
        if (wen_in) begin
            for (b = 0; b < 64; b = b + 1) begin
                if (wmask_in[b]) begin
                    mem[waddr_in][b] <= wdata_in[b];
                end
            end
        end
    end

endmodule
