// ----------------------------------------------------------------------------
// lane_ebuf.sv : elastic buffer between link and core clocks
// ----------------------------------------------------------------------------
module lane_ebuf
    import ctt_pkg::*;
(
    // Write side
    input  logic               write_clk,
    input  logic               write_rst_n,
    input  logic               write_flush,
    input  logic               write_enable,
    input  logic [33:0]        write_data,

    // Read side
    input  logic               read_clk,
    input  logic               read_clear,
    input  logic               pop,
    output logic               empty,
    output logic [32:0]        read_word,
    output logic               lap_mismatch,
    output logic               head_present,
    output logic               head_overwritten,
    output logic               head_valid,
    output logic [11:0]        head_crossing,

    input  logic               scan_en
);

    localparam int ADDRESS_W = $clog2(BUFFER_DEPTH);
    localparam int POINTER_W = ADDRESS_W + 1;

    function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] value);
        logic [POINTER_W-1:0] result;
        for (int i = 0; i < POINTER_W; i++) begin
            result[i] = ^(value >> i);
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------
    logic [POINTER_W-1:0] write_pointer_q;
    logic [POINTER_W-1:0] write_gray_q;
    logic [POINTER_W-1:0] write_pointer_next;

    assign write_pointer_next = write_pointer_q + POINTER_W'(1);

    always_ff @(posedge write_clk) begin
        if (!write_rst_n || write_flush) begin
            write_pointer_q <= '0;
            write_gray_q    <= '0;
        end else if (write_enable) begin
            write_pointer_q <= write_pointer_next;
            write_gray_q    <= to_gray(write_pointer_next);
        end
    end

    // ------------------------------------------------------------------------
    // Storage, one clock gate per entry
    // ------------------------------------------------------------------------
    logic [ENTRY_W-1:0] entry_in;
    logic [ENTRY_W-1:0] storage [BUFFER_DEPTH];

    // Entries keep their data through a link reset, because the core still
    // reads them until the reset status has crossed and would see a false
    // overwrite if the lap bits were cleared
    assign entry_in = {write_pointer_q[ADDRESS_W], write_data};

    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
        logic               entry_enable;
        logic               entry_clk;
        logic [ENTRY_W-1:0] entry_q;

        assign entry_enable = write_enable & (write_pointer_q[ADDRESS_W-1:0] == ADDRESS_W'(i));

        ctt_clock_gate u_entry_gate (
            .clk       (write_clk),
            .enable    (entry_enable),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= entry_in;
        end

        assign storage[i] = entry_q;
    end

    // ------------------------------------------------------------------------
    // Write pointer into the read clock
    // ------------------------------------------------------------------------
    logic [POINTER_W-1:0] write_gray_sync;
    logic [POINTER_W-1:0] write_pointer_seen;

    ctt_sync #(
        .WIDTH (POINTER_W)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .data_in  (write_gray_q),
        .data_out (write_gray_sync)
    );

    assign write_pointer_seen = from_gray(write_gray_sync);

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------
    logic [POINTER_W-1:0] read_pointer_q;
    logic [POINTER_W-1:0] read_pointer_step;
    logic [POINTER_W-1:0] read_pointer_next;

    assign read_pointer_step = read_pointer_q + POINTER_W'(1);
    assign read_pointer_next = pop ? read_pointer_step : read_pointer_q;

    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            read_pointer_q <= '0;
        end else begin
            read_pointer_q <= read_pointer_next;
        end
    end

    logic [ENTRY_W-1:0] read_entry;

    assign empty        = (write_pointer_seen == read_pointer_q);
    assign read_entry   = storage[read_pointer_q[ADDRESS_W-1:0]];
    assign read_word    = {read_entry[33], read_entry[31:0]};
    assign lap_mismatch = read_entry[ENTRY_W-1] ^ read_pointer_q[ADDRESS_W];

    // ------------------------------------------------------------------------
    // Head register, loaded for the entry at the next read pointer
    // ------------------------------------------------------------------------
    logic [ENTRY_W-1:4] step_entry;
    logic               entry_sync;
    logic               step_sync;
    logic               next_present;
    logic               next_first;
    logic               next_sync;
    logic               next_lap;
    logic               next_overwritten;
    logic [11:0]        next_crossing;

    assign step_entry       = storage[read_pointer_step[ADDRESS_W-1:0]][ENTRY_W-1:4];
    assign entry_sync       = (read_entry[31:16] == SYNC_WORD);
    assign step_sync        = (step_entry[31:16] == SYNC_WORD);
    assign next_present     = (write_pointer_seen != read_pointer_next);
    assign next_first       = pop ? step_entry[32] : read_entry[32];
    assign next_sync        = pop ? step_sync : entry_sync;
    assign next_lap         = pop ? step_entry[ENTRY_W-1] : read_entry[ENTRY_W-1];
    assign next_overwritten = next_lap ^ read_pointer_next[ADDRESS_W];
    assign next_crossing    = pop ? step_entry[15:4] : read_entry[15:4];

    // A head from a later lap than the read pointer was written over before
    // it was read, so it is flagged for discard and never shown as word 0
    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            head_present     <= 1'b0;
            head_overwritten <= 1'b0;
            head_valid       <= 1'b0;
            head_crossing    <= '0;
        end else begin
            head_present     <= next_present;
            head_overwritten <= next_present & next_overwritten;
            head_valid       <= next_present & next_first & next_sync & ~next_overwritten;
            head_crossing    <= next_present ? next_crossing : 12'd0;
        end
    end

endmodule
