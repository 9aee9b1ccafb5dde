// ----------------------------------------------------------------------------
// cal_latency_check.sv : calibration SRAM read to fit input latency
// ----------------------------------------------------------------------------
`timescale 1ns/1fs

module cal_latency_check
    import ctt_pkg::*;
#(
    parameter int LANES  = 8,
    parameter int WINDOW = 64
) (
    input logic clk
);

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------
    logic [LANES-1:0] sram_enable;
    logic [LANES-1:0] sram_write;
    logic [5:0]       sram_address [LANES];
    logic [255:0]     sram_data    [LANES];
    logic [LANES-1:0] fit_valid;
    logic [4:0]       fit_crystal  [LANES];
    logic [CAL_W-1:0] fit_row      [LANES];

`ifdef CTT_NETLIST
    // Flop and macro pins of the netlists, written from the netlists
    `include "cal_latency_probes.svh"
`else
    `define CTT_CAL_PROBE(k) \
        assign sram_enable[k]  = u_cal``k.u_macro.ce_in; \
        assign sram_write[k]   = u_cal``k.u_macro.we_in; \
        assign sram_address[k] = u_cal``k.u_macro.addr_in; \
        assign sram_data[k]    = u_cal``k.u_macro.rd_out; \
        assign fit_valid[k]    = u_lane``k.u_fit.input_valid_q; \
        assign fit_crystal[k]  = u_lane``k.u_fit.crystal_q; \
        always_comb begin \
            for (int s = 0; s < SAMPLES; s++) begin \
                fit_row[k][16*s +: 16]           = u_lane``k.u_fit.weight_a_q[s]; \
                fit_row[k][16*(SAMPLES+s) +: 16] = u_lane``k.u_fit.weight_b_q[s]; \
            end \
            fit_row[k][32*SAMPLES +: 12]    = u_lane``k.u_fit.pedestal_q; \
            fit_row[k][32*SAMPLES+12 +: 16] = u_lane``k.u_fit.offset_q; \
        end

    `CTT_CAL_PROBE(0)
    `CTT_CAL_PROBE(1)
    `CTT_CAL_PROBE(2)
    `CTT_CAL_PROBE(3)
    `CTT_CAL_PROBE(4)
    `CTT_CAL_PROBE(5)
    `CTT_CAL_PROBE(6)
    `CTT_CAL_PROBE(7)
    `undef CTT_CAL_PROBE
`endif

    // ------------------------------------------------------------------------
    // Reads in flight
    // ------------------------------------------------------------------------
    typedef struct {
        longint           edge_index;
        logic [4:0]       crystal;
        logic [CAL_W-1:0] row;
        bit               taken;
    } read_t;

    read_t      reads [LANES][$];
    longint     edges = 0;
    bit         read_due [LANES];
    logic [4:0] due_crystal [LANES];

    int     limit = 4;
    int     worst = -1;
    longint latency_count [WINDOW+1];
    longint reads_seen = 0;
    longint reads_unused = 0;
    longint rows_taken = 0;
    longint errors = 0;

    initial begin
        void'($value$plusargs("cal_limit=%d", limit));
        for (int i = 0; i <= WINDOW; i++) begin
            latency_count[i] = 0;
        end
    end

    always @(posedge clk) begin
        edges <= edges + 1;
    end

    // Only the first errors are printed
    task automatic report(input string message);
        errors++;
        if (errors <= 8) begin
            $error("cal latency: %s", message);
        end
    endtask

    // A row taken by the fit is traced to the oldest unclaimed read of its
    // crystal with the same contents. Reads of the window leave no row at
    // the fit and age out. Two candidates would make the figure a guess, so
    // they fail the run.
    task automatic take_row(input int k);
        int     found;
        int     candidates;
        longint latency;

        found = -1;
        candidates = 0;
        for (int i = 0; i < reads[k].size(); i++) begin
            if (!reads[k][i].taken && reads[k][i].edge_index < edges &&
                reads[k][i].crystal === fit_crystal[k] && reads[k][i].row === fit_row[k]) begin
                candidates++;
                if (found < 0) begin
                    found = i;
                end
            end
        end
        if (found < 0) begin
            report($sformatf("lane %0d took crystal %0d at edge %0d with no read of that row in the last %0d cycles",
                             k, fit_crystal[k], edges, WINDOW));
            return;
        end
        if (candidates > 1) begin
            report($sformatf("lane %0d row of crystal %0d at edge %0d matches %0d reads",
                             k, fit_crystal[k], edges, candidates));
        end

        reads[k][found].taken = 1'b1;
        latency = edges - reads[k][found].edge_index;
        latency_count[latency]++;
        rows_taken++;
        worst = (int'(latency) > worst) ? int'(latency) : worst;
        assert (latency <= limit)
        else begin
            report($sformatf("lane %0d crystal %0d read at edge %0d reached the fit input at edge %0d, %0d cycles, limit %0d",
                             k, fit_crystal[k], reads[k][found].edge_index, edges, latency, limit));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sampled on falling edges, after the rising edge has settled
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
        for (int k = 0; k < LANES; k++) begin

            // Row read at the last rising edge
            if (read_due[k]) begin
                reads[k].push_back('{edges, due_crystal[k], sram_data[k][CAL_W-1:0], 1'b0});
                reads_seen++;
            end

            // Pins for the next rising edge
            read_due[k] = (sram_enable[k] === 1'b1) && (sram_write[k] === 1'b0);
            due_crystal[k] = sram_address[k][4:0];

            // Fit input register loaded at the last rising edge
            if (fit_valid[k] === 1'b1) begin
                take_row(k);
            end

            // Age out
            while (reads[k].size() != 0 && edges - reads[k][0].edge_index > WINDOW) begin
                reads_unused += reads[k][0].taken ? 0 : 1;
                void'(reads[k].pop_front());
            end
        end
    end

    // ------------------------------------------------------------------------
    // Figure
    // ------------------------------------------------------------------------
    final begin
        int typical;

        typical = -1;
        for (int i = 0; i <= WINDOW; i++) begin
            if (latency_count[i] != 0 && (typical < 0 || latency_count[i] > latency_count[typical])) begin
                typical = i;
            end
        end
        $display("cal latency: %0d reads, %0d rows taken by the fits, %0d reads taken by no fit",
                 reads_seen, rows_taken, reads_unused);
        for (int i = 0; i <= WINDOW; i++) begin
            if (latency_count[i] != 0) begin
                $display("cal latency: %0d rows at %0d cycles", latency_count[i], i);
            end
        end
        $display("cal latency: worst %0d, typical %0d core cycles, limit %0d", worst, typical, limit);
        $display("FIGURE cal_latency_cycles %0d", worst);
        if (rows_taken == 0) begin
            $display("CAL LATENCY FAIL: no calibration row reached a fit");
        end
        else if (errors != 0 || worst > limit) begin
            $display("CAL LATENCY FAIL: %0d errors, worst %0d cycles against a limit of %0d", errors,
                     worst, limit);
        end
        else begin
            $display("CAL LATENCY PASS");
        end
    end

endmodule

bind ctt_top cal_latency_check u_cal_latency (.clk (core_clk));
