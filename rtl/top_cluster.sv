// ----------------------------------------------------------------------------
// top_cluster.sv : 3x3 cluster sums and energy-weighted time
// ----------------------------------------------------------------------------
module top_cluster (
    input  logic         clk,
    input  logic         rst_n,

    // Map write stream and crossing settings
    input  logic         stream_valid,
    input  logic [4:0]   stream_step,
    input  logic         stream_bank,
    input  logic [3:0]   xing_bin,
    input  logic [11:0]  xing_late_threshold,

    // Seed list
    output logic         list_bank,
    output logic [2:0]   list_index,
    input  logic         list_valid,
    input  logic [7:0]   list_crystal,

    // Map SRAM read ports
    output logic [3:0]   map_ren,
    output logic [23:0]  map_raddr,
    input  logic [255:0] map_rdata,

    // Cluster result
    output logic         cluster_valid,
    output logic [2:0]   cluster_index,
    output logic [7:0]   cluster_crystal,
    output logic [10:0]  cluster_energy,
    output logic [15:0]  cluster_time,
    output logic [3:0]   cluster_bin,
    output logic [11:0]  cluster_late_threshold,

    // Output frame marker
    output logic         frame_start
);

    // Schedule of crossing X, edges after the release edge R
    //   R+54+i    map write registers take step i (i = 0..24)
    //   R+55+i    map SRAM write, seed flags of step i
    //   R+79      slot timer starts, crossing settings copied
    //   R+80+j    seed j taken into the list at the latest
    //   R+82+3j   list entry j read
    //   R+83+3j   row and column of seed j
    //   R+85+3j+q map read of row q (slot R+85..R+108, X+2 writes at R+111)
    //   R+86+3j+q crystal select
    //   R+87+3j+q E * t partial products
    //   R+88+3j+q row added to S and W, complete at R+90+3j
    //   R+91+3j   reciprocal input sampled
    //   R+103+3j  reciprocal result, first slice of W * y2
    //   R+106+3j  cluster time, at the compare inputs
    //   R+108+3j  expected-time SRAM read
    //   R+109+3j  candidate word, buffer written at R+110+3j
    //   R+106     frame marker to the output
    //   R+131+k   output registers, candidate k

    localparam int STEP_LAST  = 24;
    localparam int SLOT_LAST  = 27;
    localparam int FRAME_AT   = 26;
    localparam int SEEDS      = 8;
    localparam int FIFO_DEPTH = 4;

    // ------------------------------------------------------------------------
    // Slot timer
    // ------------------------------------------------------------------------
    logic       slot_run;
    logic [4:0] slot_count;
    logic [1:0] slot_phase;
    logic [3:0] slot_seed;
    logic       slot_bank;
    logic       slot_start;

    assign slot_start = stream_valid & (stream_step == 5'(STEP_LAST));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_run   <= 1'b0;
            slot_count <= '0;
            slot_phase <= '0;
            slot_seed  <= '0;
        end else if (slot_start) begin
            slot_run   <= 1'b1;
            slot_count <= '0;
            slot_phase <= '0;
            slot_seed  <= '0;
        end else if (slot_run) begin
            slot_run   <= (slot_count != 5'(SLOT_LAST));
            slot_count <= slot_count + 5'd1;
            slot_phase <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
            slot_seed  <= (slot_phase == 2'd2) ? slot_seed + 4'd1 : slot_seed;
        end
    end

    // Settings of both crossings in flight, by bank
    logic [3:0]  info_bin  [2];
    logic [11:0] info_late [2];

    always_ff @(posedge clk) begin
        if (slot_start) begin
            slot_bank              <= stream_bank;
            info_bin[stream_bank]  <= xing_bin;
            info_late[stream_bank] <= xing_late_threshold;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
        end else begin
            frame_start <= slot_run & (slot_count == 5'(FRAME_AT));
        end
    end

    // ------------------------------------------------------------------------
    // Seed entry
    // ------------------------------------------------------------------------
    logic       entry_cycle;
    logic       entry_strobe;
    logic       entry_valid;
    logic [7:0] entry_crystal;
    logic [2:0] entry_index;
    logic       entry_bank;

    assign entry_cycle = slot_run & (slot_phase == 2'd2) & (slot_seed < 4'(SEEDS));
    assign list_bank   = slot_bank;
    assign list_index  = slot_seed[2:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_strobe <= 1'b0;
        end else begin
            entry_strobe <= entry_cycle;
        end
    end

    always_ff @(posedge clk) begin
        if (entry_cycle) begin
            entry_valid   <= list_valid;
            entry_crystal <= list_crystal;
            entry_index   <= slot_seed[2:0];
            entry_bank    <= slot_bank;
        end
    end

    // ------------------------------------------------------------------------
    // Row and column geometry
    // ------------------------------------------------------------------------
    // For read row q (row - 1 + q) and column position p (column - 1 + p):
    // the step base of the row, its half and the SRAM of position 0. Three
    // adjacent columns always fall on three different SRAMs.
    logic       geo_valid;
    logic [7:0] geo_crystal;
    logic [2:0] geo_index;
    logic       geo_bank;
    logic       geo_row_on [3];
    logic [4:0] geo_base   [3];
    logic       geo_half   [3];
    logic [1:0] geo_rot    [3];
    logic       geo_col_on [3];
    logic [2:0] geo_local  [3];

    always_ff @(posedge clk) begin
        if (entry_strobe) begin
            int row;
            int column;
            row         = int'(entry_crystal) / 20;
            column      = int'(entry_crystal) % 20;
            geo_valid   <= entry_valid & (row < 10);
            geo_crystal <= entry_crystal;
            geo_index   <= entry_index;
            geo_bank    <= entry_bank;
            for (int q = 0; q < 3; q++) begin
                int r;
                int base;
                r    = row - 1 + q;
                base = (r >= 5) ? 5 * (r - 5) : 5 * (4 - r);
                geo_row_on[q] <= (r >= 0) && (r <= 9);
                geo_base[q]   <= 5'(base);
                geo_half[q]   <= (r >= 5);
                geo_rot[q]    <= 2'(column - 1 + base);
            end
            for (int p = 0; p < 3; p++) begin
                int c;
                c = column - 1 + p;
                geo_col_on[p] <= (c >= 0) && (c <= 19);
                geo_local[p]  <= 3'((c + 5) % 5);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read addresses
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic       strobe;
        logic       first;
        logic       last;
        logic       seed;
        logic [7:0] crystal;
        logic [2:0] index;
        logic       bank;
    } tag_t;

    logic       read_on;
    logic [1:0] read_q;
    tag_t       read_tag;
    logic [2:0] read_use;
    logic [1:0] read_rot;
    logic       read_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_on <= 1'b0;
            read_q  <= '0;
        end else if (entry_strobe) begin
            read_on <= 1'b1;
            read_q  <= '0;
        end else if (read_q == 2'd2) begin
            read_on <= 1'b0;
        end else begin
            read_q  <= read_q + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            map_ren         <= '0;
            read_tag.strobe <= 1'b0;
        end else begin
            map_ren         <= '0;
            read_tag.strobe <= read_on;
            for (int s = 0; s < 4; s++) begin
                logic [1:0] p;
                p = 2'(s) - geo_rot[read_q];
                if (read_on && geo_valid && geo_row_on[read_q] && (p != 2'd3) && geo_col_on[p]) begin
                    map_ren[s] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            logic [1:0] p;
            logic [4:0] step;
            p                       = 2'(s) - geo_rot[read_q];
            step                    = geo_base[read_q] + 5'(geo_local[(p == 2'd3) ? 2'd0 : p]);
            map_raddr[6*s +: 6] <= {geo_bank, step};
        end
        read_tag.first   <= (read_q == 2'd0);
        read_tag.last    <= (read_q == 2'd2);
        read_tag.seed    <= geo_valid;
        read_tag.crystal <= geo_crystal;
        read_tag.index   <= geo_index;
        read_tag.bank    <= geo_bank;
        for (int p = 0; p < 3; p++) begin
            read_use[p] <= geo_valid & geo_row_on[read_q] & geo_col_on[p];
        end
        read_rot  <= geo_rot[read_q];
        read_half <= geo_half[read_q];
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // The SRAM samples the address one edge after these registers, and its
    // data follows one edge later, so the tag waits one cycle.
    tag_t       data_tag;
    logic [2:0] data_use;
    logic [1:0] data_rot;
    logic       data_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_tag.strobe <= 1'b0;
        end else begin
            data_tag.strobe <= read_tag.strobe;
        end
    end

    always_ff @(posedge clk) begin
        data_tag.first   <= read_tag.first;
        data_tag.last    <= read_tag.last;
        data_tag.seed    <= read_tag.seed;
        data_tag.crystal <= read_tag.crystal;
        data_tag.index   <= read_tag.index;
        data_tag.bank    <= read_tag.bank;
        data_use         <= read_use;
        data_rot         <= read_rot;
        data_half        <= read_half;
    end

    // ------------------------------------------------------------------------
    // Crystal select
    // ------------------------------------------------------------------------
    tag_t        select_tag;
    logic [15:0] select_energy [3];
    logic [15:0] select_time   [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_tag.strobe <= 1'b0;
        end else begin
            select_tag.strobe <= data_tag.strobe;
        end
    end

    always_ff @(posedge clk) begin
        select_tag.first   <= data_tag.first;
        select_tag.last    <= data_tag.last;
        select_tag.seed    <= data_tag.seed;
        select_tag.crystal <= data_tag.crystal;
        select_tag.index   <= data_tag.index;
        select_tag.bank    <= data_tag.bank;
        for (int p = 0; p < 3; p++) begin
            logic [1:0]  s;
            logic [63:0] word;
            logic [31:0] entry;
            s     = data_rot + 2'(p);
            word  = map_rdata[64*int'(s) +: 64];
            entry = data_half ? word[63:32] : word[31:0];
            if (data_use[p]) begin
                select_energy[p] <= entry[15:0];
                select_time[p]   <= entry[31:16];
            end else begin
                select_energy[p] <= '0;
                select_time[p]   <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Energy times time
    // ------------------------------------------------------------------------
    // E * t is split on the time byte boundary. The next cycle adds the six
    // partial products to the running sums of the seed.
    tag_t               partial_tag;
    logic [23:0]        partial_low    [3];
    logic signed [24:0] partial_high   [3];
    logic [17:0]        partial_energy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_tag.strobe <= 1'b0;
        end else begin
            partial_tag.strobe <= select_tag.strobe;
        end
    end

    always_ff @(posedge clk) begin
        partial_tag.first   <= select_tag.first;
        partial_tag.last    <= select_tag.last;
        partial_tag.seed    <= select_tag.seed;
        partial_tag.crystal <= select_tag.crystal;
        partial_tag.index   <= select_tag.index;
        partial_tag.bank    <= select_tag.bank;
        for (int p = 0; p < 3; p++) begin
            partial_low[p]  <= select_energy[p] * select_time[p][7:0];
            partial_high[p] <= $signed({1'b0, select_energy[p]}) * $signed(select_time[p][15:8]);
        end
        partial_energy <= 18'(select_energy[0]) + 18'(select_energy[1]) + 18'(select_energy[2]);
    end

    logic               sum_strobe;
    logic               sum_last;
    logic               sum_seed;
    logic [7:0]         sum_crystal;
    logic [2:0]         sum_index;
    logic               sum_bank;
    logic signed [35:0] sum_weighted;
    logic [19:0]        sum_energy;
    logic               sum_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_strobe <= 1'b0;
        end else begin
            sum_strobe <= partial_tag.strobe;
        end
    end

    always_ff @(posedge clk) begin
        logic signed [35:0] row_weighted;
        row_weighted = '0;
        for (int p = 0; p < 3; p++) begin
            row_weighted = row_weighted + (36'(partial_high[p]) <<< 8) + $signed({12'd0, partial_low[p]});
        end
        if (partial_tag.first) begin
            sum_weighted <= row_weighted;
            sum_energy   <= 20'(partial_energy);
        end else begin
            sum_weighted <= sum_weighted + row_weighted;
            sum_energy   <= sum_energy + 20'(partial_energy);
        end
        sum_last    <= partial_tag.last;
        sum_seed    <= partial_tag.seed;
        sum_crystal <= partial_tag.crystal;
        sum_index   <= partial_tag.index;
        sum_bank    <= partial_tag.bank;
    end

    assign sum_done = sum_strobe & sum_last & sum_seed;

    // ------------------------------------------------------------------------
    // Reciprocal of S
    // ------------------------------------------------------------------------
    logic        recip_valid;
    logic [16:0] recip_y;
    logic [5:0]  recip_p;

    nr_recip u_recip (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (sum_done),
        .in_value  ({15'd0, sum_energy}),
        .out_valid (recip_valid),
        .out_y     (recip_y),
        .out_p     (recip_p)
    );

    // W and the seed fields wait for the reciprocal. Seeds enter every third
    // cycle, so FIFO_DEPTH entries cover a reciprocal latency of up to 12.
    logic signed [35:0] fifo_weighted [FIFO_DEPTH];
    logic [10:0]        fifo_energy   [FIFO_DEPTH];
    logic [7:0]         fifo_crystal  [FIFO_DEPTH];
    logic [2:0]         fifo_index    [FIFO_DEPTH];
    logic               fifo_bank     [FIFO_DEPTH];
    logic [1:0]         fifo_write;
    logic [1:0]         fifo_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= '0;
            fifo_read  <= '0;
        end else begin
            if (sum_done) begin
                fifo_write <= fifo_write + 2'd1;
            end
            if (recip_valid) begin
                fifo_read <= fifo_read + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sum_done) begin
            fifo_weighted[fifo_write] <= sum_weighted;
            fifo_energy[fifo_write]   <= (|sum_energy[19:16]) ? 11'h7FF : sum_energy[15:5];
            fifo_crystal[fifo_write]  <= sum_crystal;
            fifo_index[fifo_write]    <= sum_index;
            fifo_bank[fifo_write]     <= sum_bank;
        end
    end

    // ------------------------------------------------------------------------
    // W * y2 / 2^(p+16)
    // ------------------------------------------------------------------------
    // One 36 x 6 multiplier takes y2 a slice a cycle, low slice first. The
    // sum drops its six low bits after each slice, which leaves
    // floor(W * y2 / 2^12) after the third; the remaining shift is p + 4.
    logic               scale_run;
    logic [1:0]         scale_phase;
    logic signed [35:0] scale_weighted;
    logic [10:0]        scale_slices;
    logic signed [42:0] scale_sum;
    logic [5:0]         scale_shift;
    logic [10:0]        scale_energy;
    logic [7:0]         scale_crystal;
    logic [2:0]         scale_index;
    logic               scale_bank;
    logic               scale_done;

    assign scale_done = scale_run & (scale_phase == 2'd2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scale_run   <= 1'b0;
            scale_phase <= '0;
        end else if (recip_valid) begin
            scale_run   <= 1'b1;
            scale_phase <= 2'd0;
        end else if (scale_done) begin
            scale_run   <= 1'b0;
        end else if (scale_run) begin
            scale_phase <= scale_phase + 2'd1;
        end
    end

    // The multiplier takes the new seed's first slice or the held seed's next
    logic signed [35:0] product_weighted;
    logic [5:0]         product_slice;
    logic signed [42:0] scale_product;

    assign product_weighted = recip_valid ? fifo_weighted[fifo_read] : scale_weighted;
    assign product_slice    = recip_valid ? recip_y[5:0] : scale_slices[5:0];
    assign scale_product    = product_weighted * $signed({1'b0, product_slice});

    always_ff @(posedge clk) begin
        if (recip_valid) begin
            scale_sum      <= scale_product;
            scale_weighted <= fifo_weighted[fifo_read];
            scale_slices   <= recip_y[16:6];
            scale_shift    <= recip_p + 6'd4;
            scale_energy   <= fifo_energy[fifo_read];
            scale_crystal  <= fifo_crystal[fifo_read];
            scale_index    <= fifo_index[fifo_read];
            scale_bank     <= fifo_bank[fifo_read];
        end else if (scale_run & ~scale_done) begin
            scale_sum      <= (scale_sum >>> 6) + scale_product;
            scale_slices   <= {6'd0, scale_slices[10:6]};
        end
    end

    // ------------------------------------------------------------------------
    // Cluster time
    // ------------------------------------------------------------------------
    logic signed [42:0] quotient;

    assign quotient = scale_sum >>> scale_shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cluster_valid <= 1'b0;
        end else begin
            cluster_valid <= scale_done;
        end
    end

    always_ff @(posedge clk) begin
        if (scale_done) begin
            if (quotient > 43'sd32767) begin
                cluster_time <= 16'h7FFF;
            end else if (quotient < -43'sd32768) begin
                cluster_time <= 16'h8000;
            end else begin
                cluster_time <= quotient[15:0];
            end
            cluster_index          <= scale_index;
            cluster_crystal        <= scale_crystal;
            cluster_energy         <= scale_energy;
            cluster_bin            <= info_bin[scale_bank];
            cluster_late_threshold <= info_late[scale_bank];
        end
    end

endmodule
