// ----------------------------------------------------------------------------
// ctt_top_xcheck_tb.sv : unknown control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ctt_top_xcheck_tb;

    localparam real CORE_NS  = 0.891;
    localparam real RX_NS    = 1.559;
    localparam real PCLK_NS  = 10.0;
    localparam int  RESET_PCLK  = 12;
    localparam int  CHECK_PCLK  = 8;
    localparam int  APB_TIMEOUT = 600;

    localparam logic [15:0] REG_ID             = 16'h0000;
    localparam logic [15:0] REG_RELEASE_DELAY  = 16'h0008;
    localparam logic [15:0] REG_SEED_THRESHOLD = 16'h000C;
    localparam logic [15:0] REG_CROSSING       = 16'h001C;
    localparam logic [15:0] REG_SCRATCH        = 16'h0020;
    localparam logic [15:0] REG_UNUSED         = 16'h0FF0;
    localparam logic [31:0] ID_VALUE           = 32'h4354_5401;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic       core_clk = 1'b0;
    logic       pclk     = 1'b0;
    logic [7:0] rx_clk   = '0;
    logic       core_rst_n = 1'b0;
    logic       presetn    = 1'b0;
    logic [7:0] rx_rst_n   = '0;

    always #(CORE_NS / 2) core_clk = ~core_clk;
    always #(PCLK_NS / 2) pclk = ~pclk;

    // Link clocks start at different phases
    for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
        initial begin
            #(0.13 * lane);
            forever #(RX_NS / 2) rx_clk[lane] = ~rx_clk[lane];
        end
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic [31:0] rx_data  = '0;
    logic [7:0]  rx_valid = '0;
    logic        vtx_valid = 1'b0;
    logic        vtx_bc0   = 1'b0;
    logic [9:0]  vtx_z     = 10'h3FF;
    logic        psel    = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite  = 1'b0;
    logic [15:0] paddr   = '0;
    logic [31:0] pwdata  = '0;

    wire        cand_frame;
    wire        cand_valid;
    wire [31:0] cand_data;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire [35:0] scan_out;

    ctt_top dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .rx_clk0    (rx_clk[0]), .rx_clk1 (rx_clk[1]), .rx_clk2 (rx_clk[2]), .rx_clk3 (rx_clk[3]),
        .rx_clk4    (rx_clk[4]), .rx_clk5 (rx_clk[5]), .rx_clk6 (rx_clk[6]), .rx_clk7 (rx_clk[7]),
        .rx_rst_n0  (rx_rst_n[0]), .rx_rst_n1 (rx_rst_n[1]), .rx_rst_n2 (rx_rst_n[2]),
        .rx_rst_n3  (rx_rst_n[3]), .rx_rst_n4 (rx_rst_n[4]), .rx_rst_n5 (rx_rst_n[5]),
        .rx_rst_n6  (rx_rst_n[6]), .rx_rst_n7 (rx_rst_n[7]),
        .rx_data0   (rx_data), .rx_data1 (rx_data), .rx_data2 (rx_data), .rx_data3 (rx_data),
        .rx_data4   (rx_data), .rx_data5 (rx_data), .rx_data6 (rx_data), .rx_data7 (rx_data),
        .rx_valid0  (rx_valid[0]), .rx_valid1 (rx_valid[1]), .rx_valid2 (rx_valid[2]),
        .rx_valid3  (rx_valid[3]), .rx_valid4 (rx_valid[4]), .rx_valid5 (rx_valid[5]),
        .rx_valid6  (rx_valid[6]), .rx_valid7 (rx_valid[7]),
        .vtx_valid  (vtx_valid),
        .vtx_bc0    (vtx_bc0),
        .vtx_z      (vtx_z),
        .cand_frame (cand_frame),
        .cand_valid (cand_valid),
        .cand_data  (cand_data),
        .pclk       (pclk),
        .presetn    (presetn),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .scan_clk   (1'b0),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    ('0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Unknown monitor
    // ------------------------------------------------------------------------
    bit checking = 1'b0;
    int unknowns = 0;
    int samples  = 0;

    task automatic sample(string edge_name);
        samples++;
        if ($isunknown({cand_frame, cand_valid, pready, pslverr}) ||
            (pready === 1'b1 && $isunknown(prdata))) begin
            unknowns++;
            if (unknowns <= 10) begin
                $display("XCHECK unknown at %0.3f ns (%s): cand_frame %b cand_valid %b pready %b pslverr %b prdata %h",
                         $realtime, edge_name, cand_frame, cand_valid, pready, pslverr, prdata);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            sample("core_clk");
        end
    end

    always @(posedge pclk) begin
        if (checking) begin
            sample("pclk");
        end
    end

    // ------------------------------------------------------------------------
    // APB
    // ------------------------------------------------------------------------
    task automatic apb_transfer(input bit write, input logic [15:0] address,
                                input logic [31:0] data, output logic [31:0] value,
                                output logic error);
        int waited = 0;
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        forever begin
            @(posedge pclk);
            if (pready === 1'b1) begin
                break;
            end
            waited++;
            if (waited > APB_TIMEOUT) begin
                $error("XCHECK FAIL: no pready after %0d cycles at %h", waited, address);
                break;
            end
        end
        value = prdata;
        error = pslverr;
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        $display("apb %s %h: %0d wait cycles, pslverr %b, prdata %h", write ? "write" : "read",
                 address, waited, error, value);
    endtask

    // ------------------------------------------------------------------------
    // Deliberate unknown input
    // ------------------------------------------------------------------------
    // +x_input=paddr reads with an unknown address, and +x_input=vtx_bc0
    // sends a vertex with an unknown bunch-crossing zero, so that the
    // monitor can be seen to fail.
    string x_input = "";

    task automatic drive_unknown();
        logic [31:0] value;
        logic        error;
        $display("driving %s to X at %0.1f ns", x_input, $realtime);
        case (x_input)
            "paddr": apb_transfer(1'b0, 'x, '0, value, error);
            "vtx_bc0": begin
                @(negedge core_clk);
                vtx_valid = 1'b1;
                vtx_bc0   = 1'bx;
                vtx_z     = 10'd100;
                @(negedge core_clk);
                vtx_valid = 1'b0;
                vtx_bc0   = 1'b0;
                vtx_z     = 10'h3FF;
            end
            default: $fatal(1, "XCHECK FAIL: +x_input=%s is not an input of this bench", x_input);
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    logic [31:0] value;
    logic        error;

    initial begin
        void'($value$plusargs("x_input=%s", x_input));

        // Every reset held with clocks running, then checks start
        repeat (CHECK_PCLK) @(negedge pclk);
        checking = 1'b1;
        repeat (RESET_PCLK - CHECK_PCLK) @(negedge pclk);
        core_rst_n = 1'b1;
        presetn    = 1'b1;
        rx_rst_n   = '1;
        $display("resets released at %0.1f ns", $realtime);

        // Idle
        repeat (20) @(negedge pclk);
        if (x_input != "") begin
            drive_unknown();
        end

        // Register accesses
        apb_transfer(1'b0, REG_ID, '0, value, error);
        if (value !== ID_VALUE || error !== 1'b0) begin
            $error("XCHECK FAIL: ID read %h, pslverr %b", value, error);
        end
        apb_transfer(1'b1, REG_SCRATCH, 32'hA5C3_0F96, value, error);
        apb_transfer(1'b0, REG_SCRATCH, '0, value, error);
        if (value !== 32'hA5C3_0F96) begin
            $error("XCHECK FAIL: scratch read %h", value);
        end
        apb_transfer(1'b0, REG_UNUSED, '0, value, error);

        // Core registers, through the crossing to the core clock
        apb_transfer(1'b0, REG_RELEASE_DELAY, '0, value, error);
        apb_transfer(1'b0, REG_SEED_THRESHOLD, '0, value, error);
        apb_transfer(1'b1, REG_SEED_THRESHOLD, value, value, error);
        apb_transfer(1'b0, REG_CROSSING, '0, value, error);

        // One bunch-crossing zero on the vertex input
        @(negedge core_clk);
        vtx_valid = 1'b1;
        vtx_bc0   = 1'b1;
        vtx_z     = 10'd200;
        @(negedge core_clk);
        vtx_valid = 1'b0;
        vtx_bc0   = 1'b0;
        vtx_z     = 10'h3FF;
        repeat (30) @(negedge pclk);

        if (samples == 0) begin
            $error("XCHECK FAIL: no output was sampled");
        end else if (unknowns != 0) begin
            $error("XCHECK FAIL: %0d of %0d samples had an unknown control output", unknowns, samples);
        end else begin
            $display("XCHECK PASS: %0d samples without an unknown control output", samples);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(PCLK_NS * 4000);
        $fatal(1, "XCHECK FAIL: watchdog");
    end

endmodule
