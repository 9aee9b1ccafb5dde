// ----------------------------------------------------------------------------
// top_seed.sv : local-maximum seeds from the map write stream
// ----------------------------------------------------------------------------
module top_seed (
    input  logic         clk,
    input  logic         rst_n,

    // Map write stream, tower order
    input  logic         stream_valid,
    input  logic [4:0]   stream_step,
    input  logic         stream_bank,
    // Columns 2 and 3 select nothing here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4:0]   stream_column,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         stream_cross,
    input  logic [127:0] stream_energy,
    input  logic [15:0]  stream_threshold,

    // Seed list read port
    input  logic         list_bank,
    input  logic [2:0]   list_index,
    output logic         list_valid,
    output logic [7:0]   list_crystal,

    output logic         seed_overflow
);

    localparam int CRYSTALS   = 200;
    localparam int MAX_SEEDS  = 8;
    localparam int BLOCKS     = CRYSTALS / 8;
    localparam int END_DELAY  = 9;
    localparam int STEP_LAST  = 24;
    localparam int STEP_BEGIN = 5;

    // ------------------------------------------------------------------------
    // Crystal tables
    // ------------------------------------------------------------------------
    // A crystal is confirmed by the last write of its 3x3. Rows are written
    // from the north-south boundary outward, so that is a row further out
    // (group = distance + 1) or the crystal's own row for rows 0 and 9.
    function automatic int confirm_step(input int g);
        int row;
        int column;
        int distance;
        int group;
        int offset;
        row      = g / 20;
        column   = g % 20;
        distance = (row >= 5) ? row - 5 : 4 - row;
        group    = (distance == 4) ? 4 : distance + 1;
        case (column % 5)
            0:       offset = (column == 0) ? 1 : 4;
            4:       offset = 4;
            default: offset = column % 5 + 1;
        endcase
        return 5 * group + offset;
    endfunction

    function automatic int tower_of(input int g);
        return ((g >= 100) ? 4 : 0) + (g % 20) / 5;
    endfunction

    // Finishing pair of a crystal: 0 left, 1 middle, 2 right of source tower
    function automatic int source_kind(input int g);
        int column;
        column = g % 20;
        if (column == 0) begin
            return 0;
        end
        case (column % 5)
            0:       return 2;
            4:       return 1;
            default: return 0;
        endcase
    endfunction

    function automatic int source_tower(input int g);
        int column;
        column = g % 20;
        if ((column % 5 == 0) && (column != 0)) begin
            return column / 5 - 1;
        end
        return column / 5;
    endfunction

    typedef int table_t [CRYSTALS];

    // Position of each crystal in seed order (confirmation step, tower, g)
    function automatic table_t rank_table();
        table_t result;
        for (int g = 0; g < CRYSTALS; g++) begin
            int key;
            key       = 4096 * confirm_step(g) + 256 * tower_of(g) + g;
            result[g] = 0;
            for (int n = 0; n < CRYSTALS; n++) begin
                if (4096 * confirm_step(n) + 256 * tower_of(n) + n < key) begin
                    result[g] = result[g] + 1;
                end
            end
        end
        return result;
    endfunction

    function automatic table_t order_table(input table_t rank);
        table_t result;
        for (int g = 0; g < CRYSTALS; g++) begin
            result[rank[g]] = g;
        end
        return result;
    endfunction

    localparam table_t RANK  = rank_table();
    localparam table_t ORDER = order_table(RANK);

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------
    logic        in_valid;
    logic [4:0]  in_step;
    logic        in_cross;
    logic [15:0] in_energy [2][4];

    assign in_valid  = stream_valid;
    assign in_step   = stream_step;
    assign in_cross  = stream_cross;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int u = 0; u < 4; u++) begin
                in_energy[h][u] = stream_energy[64*h+16*u +: 16];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row store
    // ------------------------------------------------------------------------
    // Each tower's five columns rotate by one position a step, so position
    // k always holds column c+k (mod 5) of the arriving column c: positions
    // 0 to 4-c the row before, the others the new row. The row before's
    // column c leaves at position 0 into hold_*, and its column 0 is kept in
    // edge_* until step 4, where the tower to the left needs it. *_cand is
    // the crystal's standing as a seed so far. The rotation runs every cycle
    // because group 0 reads only what group 0 wrote.
    //
    // The one-bit arrays are declared with descending ranges. With [2][4],
    // the RTL reader of the equivalence check packs element u of a row at
    // bit 3-u and pairs it with the netlist's register of element 3-u.
    logic [15:0] ring_energy [2][4][5];
    logic        ring_cand   [2][4][5];
    logic [15:0] hold_energy [2][4];
    logic        hold_cand   [1:0][3:0];
    logic [15:0] edge_energy [2][4];
    logic        edge_cand   [1:0][3:0];

    // ------------------------------------------------------------------------
    // Pair comparisons
    // ------------------------------------------------------------------------
    // Each pair is compared when its later crystal arrives. Group 0 writes
    // rows 4 and 5 together, so there the other-row pairs take the other
    // side's new row. The other row always has the larger g on the north
    // side and the smaller g on the south side, which sets the tie-break.
    logic new_cand        [2][4];
    logic lose_near_left  [2][4];
    logic lose_near_mid   [2][4];
    logic lose_near_right [2][4];
    logic lose_same_left  [2][4];
    logic lose_same_right [2][4];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int u = 0; u < 4; u++) begin
                logic [15:0] own;
                logic [15:0] near_left;
                logic [15:0] near_mid;
                logic [15:0] near_right;
                logic [15:0] same_left;
                logic [15:0] same_right;
                logic        near_left_on;
                logic        near_right_on;
                logic        same_left_on;
                logic        same_right_on;
                logic        win_near_left;
                logic        win_near_mid;
                logic        win_near_right;
                logic        win_same_left;
                logic        win_same_right;

                own        = in_energy[h][u];
                same_left  = ring_energy[h][u][4];
                same_right = ring_energy[h][(u < 3) ? u + 1 : 3][1];

                // Other row
                if (in_cross) begin
                    near_left     = ring_energy[1-h][u][4];
                    near_mid      = in_energy[1-h][u];
                    near_right    = ring_energy[1-h][(u < 3) ? u + 1 : 3][1];
                    near_left_on  = ~stream_column[0];
                    near_right_on = stream_column[4] && (u < 3);
                end else begin
                    if (stream_column[0]) begin
                        near_left = ring_energy[h][(u > 0) ? u - 1 : 0][4];
                    end else begin
                        near_left = hold_energy[h][u];
                    end
                    near_mid = ring_energy[h][u][0];
                    if (stream_column[4]) begin
                        near_right = edge_energy[h][(u < 3) ? u + 1 : 3];
                    end else begin
                        near_right = ring_energy[h][u][1];
                    end
                    near_left_on  = ~(stream_column[0] && (u == 0));
                    near_right_on = ~(stream_column[4] && (u == 3));
                end

                // Same row
                same_left_on  = ~stream_column[0];
                same_right_on = stream_column[4] && (u < 3);

                if (h == 0) begin
                    win_near_left  = (own >= near_left);
                    win_near_mid   = (own >= near_mid);
                    win_near_right = (own >= near_right);
                end else begin
                    win_near_left  = (own > near_left);
                    win_near_mid   = (own > near_mid);
                    win_near_right = (own > near_right);
                end
                win_same_left  = (own > same_left);
                win_same_right = (own >= same_right);

                new_cand[h][u]        = (own >= stream_threshold)
                                      & (~near_left_on | win_near_left)
                                      & win_near_mid
                                      & (~near_right_on | win_near_right)
                                      & (~same_left_on | win_same_left)
                                      & (~same_right_on | win_same_right);
                lose_near_left[h][u]  = near_left_on & win_near_left;
                lose_near_mid[h][u]   = win_near_mid;
                lose_near_right[h][u] = near_right_on & win_near_right;
                lose_same_left[h][u]  = same_left_on & win_same_left;
                lose_same_right[h][u] = same_right_on & win_same_right;
            end
        end
    end

    // Losses of crystals still in the ring: position 4 is column c-1, or
    // at c = 0 the tower's column 4 that the tower to the right compares;
    // position 1 is column c+1, or at c = 4 the new column 0.
    logic kill_back [2][4];
    logic kill_next [2][4];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int u = 0; u < 4; u++) begin
                kill_back[h][u] = ~stream_column[0] & lose_same_left[h][u];
                kill_back[h][u] = kill_back[h][u] | (in_cross & ~stream_column[0] & lose_near_left[1-h][u]);
                kill_next[h][u] = ~in_cross & ~stream_column[4] & lose_near_right[h][u];
                if (u < 3) begin
                    kill_back[h][u] = kill_back[h][u] | (~in_cross & stream_column[0] & lose_near_left[h][u+1]);
                end
                if (u > 0) begin
                    kill_next[h][u] = kill_next[h][u] | (stream_column[4] & lose_same_right[h][u-1]);
                    kill_next[h][u] = kill_next[h][u] | (in_cross & stream_column[4] & lose_near_right[1-h][u-1]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Confirmed crystals
    // ------------------------------------------------------------------------
    // old_*: the row before, finished by this step's other-row pairs.
    // new_*: the outermost row in group 4, finished by same-row pairs.
    logic fin_old_left  [2][4];
    logic fin_old_mid   [2][4];
    logic fin_old_right [2][4];
    logic fin_new_left  [2][4];
    logic fin_new_mid   [2][4];
    logic fin_new_right [2][4];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int u = 0; u < 4; u++) begin
                if (stream_column[1]) begin
                    fin_old_left[h][u] = edge_cand[h][u] & ~lose_near_left[h][u];
                end else begin
                    fin_old_left[h][u] = hold_cand[h][u] & ~lose_near_left[h][u];
                end
                fin_old_mid[h][u]   = ring_cand[h][u][0] & ~lose_near_mid[h][u];
                fin_old_right[h][u] = edge_cand[h][(u < 3) ? u + 1 : 3] & ~lose_near_right[h][u];
                fin_new_left[h][u]  = ring_cand[h][u][4] & ~lose_same_left[h][u];
                fin_new_mid[h][u]   = new_cand[h][u];
                fin_new_right[h][u] = ring_cand[h][(u < 3) ? u + 1 : 3][1] & ~lose_same_right[h][u];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row store update
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            for (int u = 0; u < 4; u++) begin
                ring_energy[h][u][0] <= ring_energy[h][u][1];
                ring_energy[h][u][1] <= ring_energy[h][u][2];
                ring_energy[h][u][2] <= ring_energy[h][u][3];
                ring_energy[h][u][3] <= ring_energy[h][u][4];
                ring_energy[h][u][4] <= in_energy[h][u];
                ring_cand[h][u][0]   <= ring_cand[h][u][1] & ~kill_next[h][u];
                ring_cand[h][u][1]   <= ring_cand[h][u][2];
                ring_cand[h][u][2]   <= ring_cand[h][u][3];
                ring_cand[h][u][3]   <= ring_cand[h][u][4] & ~kill_back[h][u];
                ring_cand[h][u][4]   <= new_cand[h][u];
                hold_energy[h][u]    <= ring_energy[h][u][0];
                hold_cand[h][u]      <= ring_cand[h][u][0] & ~lose_near_mid[h][u];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            for (int u = 0; u < 4; u++) begin
                if (stream_column[0]) begin
                    edge_energy[h][u] <= ring_energy[h][u][0];
                    edge_cand[h][u]   <= ring_cand[h][u][0] & ~lose_near_mid[h][u];
                end else if (stream_column[1]) begin
                    edge_cand[h][u]   <= edge_cand[h][u] & ~lose_near_left[h][u];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Seed flags
    // ------------------------------------------------------------------------
    logic [CRYSTALS-1:0] seed_set;
    logic [CRYSTALS-1:0] seed_flags;

    for (genvar g = 0; g < CRYSTALS; g++) begin : g_set
        localparam int SIDE  = g / 100;
        localparam int TOWER = source_tower(g);
        localparam int KIND  = source_kind(g);
        localparam bit OUTER = (g < 20) || (g >= 180);
        localparam int STEP  = confirm_step(g);

        logic source;

        if (OUTER && (KIND == 0)) begin : g_new_left
            assign source = fin_new_left[SIDE][TOWER];
        end else if (OUTER && (KIND == 1)) begin : g_new_mid
            assign source = fin_new_mid[SIDE][TOWER];
        end else if (OUTER) begin : g_new_right
            assign source = fin_new_right[SIDE][TOWER];
        end else if (KIND == 0) begin : g_old_left
            assign source = fin_old_left[SIDE][TOWER];
        end else if (KIND == 1) begin : g_old_mid
            assign source = fin_old_mid[SIDE][TOWER];
        end else begin : g_old_right
            assign source = fin_old_right[SIDE][TOWER];
        end

        assign seed_set[g] = in_valid & (in_step == 5'(STEP)) & source;
    end

    // ------------------------------------------------------------------------
    // Extraction in seed order
    // ------------------------------------------------------------------------
    // Flags of one step all rank after those of earlier steps, so the lowest
    // ranked flag is always the next seed. One seed is taken a cycle.
    logic [CRYSTALS-1:0] ordered;
    logic [CRYSTALS-1:0] first;
    logic [CRYSTALS-1:0] taken;
    logic [BLOCKS-2:0]   block_any;
    logic [7:0]          taken_crystal;
    logic                take;

    for (genvar g = 0; g < CRYSTALS; g++) begin : g_rank
        assign ordered[RANK[g]] = seed_flags[g];
        assign taken[g]         = first[RANK[g]];
    end

    for (genvar b = 0; b < BLOCKS - 1; b++) begin : g_block
        assign block_any[b] = |ordered[8*b +: 8];
    end

    for (genvar r = 0; r < CRYSTALS; r++) begin : g_first
        localparam int BASE  = 8 * (r / 8);
        localparam int BLOCK = r / 8;

        logic inner;
        logic outer;

        if (r == BASE) begin : g_inner_none
            assign inner = 1'b0;
        end else begin : g_inner
            assign inner = |ordered[r-1:BASE];
        end

        if (BLOCK == 0) begin : g_outer_none
            assign outer = 1'b0;
        end else begin : g_outer
            assign outer = |block_any[BLOCK-1:0];
        end

        assign first[r] = ordered[r] & ~inner & ~outer;
    end

    always_comb begin
        taken_crystal = '0;
        for (int r = 0; r < CRYSTALS; r++) begin
            taken_crystal = taken_crystal | (first[r] ? 8'(ORDER[r]) : 8'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Crossing boundaries
    // ------------------------------------------------------------------------
    // Step 24 is taken into the flags at R+79 and at most eight seeds are
    // taken after it, so the flags are cleared at R+88. The next crossing's
    // list starts at its step 5, which sets no flag.
    logic [3:0] end_count;
    logic       end_event;
    logic       begin_event;
    logic [3:0] kept;
    logic       list_bank_write;

    assign end_event   = (end_count == 4'(END_DELAY));
    assign begin_event = in_valid & (in_step == 5'(STEP_BEGIN));
    assign take        = (|seed_flags) & (kept < 4'(MAX_SEEDS)) & ~end_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            end_count <= '0;
        end else if (in_valid & (in_step == 5'(STEP_LAST))) begin
            end_count <= 4'd1;
        end else if (end_event) begin
            end_count <= '0;
        end else if (end_count != 4'd0) begin
            end_count <= end_count + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seed_flags <= '0;
        end else if (end_event) begin
            seed_flags <= '0;
        end else if (take) begin
            seed_flags <= (seed_flags & ~taken) | seed_set;
        end else begin
            seed_flags <= seed_flags | seed_set;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seed_overflow <= 1'b0;
        end else begin
            seed_overflow <= end_event & (kept == 4'(MAX_SEEDS)) & (|seed_flags);
        end
    end

    // ------------------------------------------------------------------------
    // Seed list, one bank per crossing parity
    // ------------------------------------------------------------------------
    logic [7:0] list_g [2][MAX_SEEDS];
    logic       list_v [2][MAX_SEEDS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            kept            <= '0;
            list_bank_write <= 1'b0;
            for (int b = 0; b < 2; b++) begin
                for (int j = 0; j < MAX_SEEDS; j++) begin
                    list_v[b][j] <= 1'b0;
                end
            end
        end else if (begin_event) begin
            kept            <= '0;
            list_bank_write <= stream_bank;
            for (int j = 0; j < MAX_SEEDS; j++) begin
                list_v[stream_bank][j] <= 1'b0;
            end
        end else if (take) begin
            kept                                   <= kept + 4'd1;
            list_v[list_bank_write][kept[2:0]] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            list_g[list_bank_write][kept[2:0]] <= taken_crystal;
        end
    end

    assign list_valid   = list_v[list_bank][list_index];
    assign list_crystal = list_g[list_bank][list_index];

endmodule
