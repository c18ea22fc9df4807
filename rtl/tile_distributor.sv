// Tile distributor

module tile_distributor (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        flush,

    // Bins offered by the reader
    input  logic        bin_offer,
    input  logic [15:0] bin_offer_tile,
    input  logic [5:0]  bin_offer_record_count,
    output logic        bin_accept,
    output logic [2:0]  bin_core,

    // Completions from the reorderer's intake
    input  logic        cpl_valid,
    input  logic [2:0]  cpl_core,

    // Parking
    input  logic [7:0]  park_mask,
    input  logic [7:0]  slice_idle,
    input  logic [7:0]  core_reads_pending,
    output logic [7:0]  core_parked,
    output logic [7:0]  core_clock_enable
);

    logic        clear;

    // Unfinished bins of each core, eight a core in completion order
    logic [63:0] bin_valid_q;
    logic [63:0][15:0] bin_tile_q;
    logic [63:0][5:0] bin_count_q;
    logic [7:0][2:0] write_pointer_q;
    logic [7:0][2:0] read_pointer_q;
    logic [7:0][3:0] bins_q;
    logic [7:0][5:0] head_left_q;
    logic [7:0][8:0] unfinished_q;

    // Completion and assignment of this cycle
    logic [7:0]  complete;
    logic [7:0]  finish;
    logic [7:0]  push;
    logic [7:0][2:0] next_read;

    // Parking and selection
    logic [7:0]  clock_enable_q;
    logic [7:0]  gate_open_q;
    logic [7:0]  selectable_q;
    logic [7:0]  parked_q;
    logic [7:0]  drained;
    logic [7:0]  eligible;

    // Least loaded core, the first two rounds registered
    logic [7:0][9:0] cost;
    logic [3:0][9:0] pair_cost;
    logic [3:0][2:0] pair_core;
    logic [1:0][9:0] half_cost;
    logic [1:0][2:0] half_core;
    logic [1:0]  half_blocked;
    logic [1:0][9:0] half_cost_q;
    logic [1:0][2:0] half_core_q;
    logic        least_second;
    logic [1:0]  half_blocked_q;
    logic [2:0]  least_core;
    logic        least_valid;

    // Tile match and decision
    logic [63:0] match;
    logic [7:0]  holder;
    logic [2:0]  holder_core;
    logic        held;
    logic        offer_ok;
    logic [2:0]  target;
    logic        accept_next;
    logic        bin_accept_q;
    logic [2:0]  bin_core_q;

    assign clear = reset || flush;

    // Clock gates of the bin table and the per-core counts
    // A bin is written only in a cycle with an offer, and a bin is retired
    // only by a completion of its core, so both enables are built from the
    // registered offer, accept and completion alone and stay clear of the
    // tile compare.
    logic        count_enable;
    logic        count_clk;
    logic [63:0] entry_enable;
    logic [63:0] entry_clk;

    assign count_enable = clear || bin_offer || cpl_valid;

    clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_enable),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            for (int k = 0; k < 8; k++) begin
                entry_enable[8 * c + k] = clear
                                        || (bin_offer && !bin_accept_q && write_pointer_q[c] == 3'(k))
                                        || (cpl_valid && cpl_core == 3'(c) && read_pointer_q[c] == 3'(k));
            end
        end
    end

    for (genvar i = 0; i < 64; i++) begin : g_entry_gate
        clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_enable[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[i])
        );
    end

    // Decode completions and pushes by core
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            complete[c] = cpl_valid && cpl_core == 3'(c) && bins_q[c] != 4'd0;
            finish[c] = complete[c] && head_left_q[c] == 6'd1;
            push[c] = accept_next && target == 3'(c);
            next_read[c] = read_pointer_q[c] + 3'd1;
        end
    end

    // Store each assigned bin and retire it with its last completion
    for (genvar c = 0; c < 8; c++) begin : g_core
        for (genvar k = 0; k < 8; k++) begin : g_bin
            logic        valid_q;
            logic [15:0] tile_q;
            logic [5:0]  count_q;

            always_ff @(posedge entry_clk[8 * c + k]) begin
                if (clear) begin
                    valid_q <= 1'b0;
                end else if (push[c] && write_pointer_q[c] == 3'(k)) begin
                    valid_q <= 1'b1;
                end else if (finish[c] && read_pointer_q[c] == 3'(k)) begin
                    valid_q <= 1'b0;
                end
            end

            always_ff @(posedge entry_clk[8 * c + k]) begin
                if (push[c] && write_pointer_q[c] == 3'(k)) begin
                    tile_q <= bin_offer_tile;
                    count_q <= bin_offer_record_count;
                end
            end

            assign bin_valid_q[8 * c + k] = valid_q;
            assign bin_tile_q[8 * c + k] = tile_q;
            assign bin_count_q[8 * c + k] = count_q;
        end
    end

    always_ff @(posedge count_clk) begin
        for (int c = 0; c < 8; c++) begin
            if (clear) begin
                write_pointer_q[c] <= 3'd0;
                read_pointer_q[c] <= 3'd0;
                bins_q[c] <= 4'd0;
                unfinished_q[c] <= 9'd0;
            end else begin
                write_pointer_q[c] <= write_pointer_q[c] + 3'(push[c]);
                read_pointer_q[c] <= read_pointer_q[c] + 3'(finish[c]);
                bins_q[c] <= bins_q[c] + 4'(push[c]) - 4'(finish[c]);
                unfinished_q[c] <= unfinished_q[c] + (push[c] ? {3'd0, bin_offer_record_count} : 9'd0) - 9'(complete[c]);
            end
        end
    end

    // Count down the oldest bin, then take the next one's count
    always_ff @(posedge count_clk) begin
        for (int c = 0; c < 8; c++) begin
            if (finish[c]) begin
                if (bins_q[c] != 4'd1) begin
                    head_left_q[c] <= bin_count_q[8 * c + 32'(next_read[c])];
                end else begin
                    head_left_q[c] <= bin_offer_record_count;
                end
            end else if (complete[c]) begin
                head_left_q[c] <= head_left_q[c] - 6'd1;
            end else if (push[c] && bins_q[c] == 4'd0) begin
                head_left_q[c] <= bin_offer_record_count;
            end
        end
    end

    // Gate a parked core once it is drained, and open it first on unpark
    // A core is chosen only two cycles after its enable rises, once the
    // slice's own enable flop has opened the gate.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            drained[c] = park_mask[c]
                       && !selectable_q[c]
                       && bins_q[c] == 4'd0
                       && unfinished_q[c] == 9'd0
                       && slice_idle[c]
                       && !core_reads_pending[c];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            clock_enable_q <= 8'hFF;
            gate_open_q <= 8'd0;
            selectable_q <= 8'd0;
            parked_q <= 8'd0;
        end else begin
            clock_enable_q <= ~drained;
            gate_open_q <= clock_enable_q & ~park_mask;
            selectable_q <= gate_open_q & clock_enable_q & ~park_mask;
            parked_q <= drained;
        end
    end

    assign core_clock_enable = clock_enable_q;
    assign core_parked = parked_q;

    // Find the least loaded core that may take a bin
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            eligible[c] = selectable_q[c] && !park_mask[c] && bins_q[c] != 4'd8;
            cost[c] = {!eligible[c], unfinished_q[c]};
        end
    end

    // Compare in pairs, preferring the lower index on a tie
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            if (cost[2 * p + 1] < cost[2 * p]) begin
                pair_cost[p] = cost[2 * p + 1];
                pair_core[p] = 3'(2 * p + 1);
            end else begin
                pair_cost[p] = cost[2 * p];
                pair_core[p] = 3'(2 * p);
            end
        end
        for (int h = 0; h < 2; h++) begin
            if (pair_cost[2 * h + 1] < pair_cost[2 * h]) begin
                half_cost[h] = pair_cost[2 * h + 1];
                half_core[h] = pair_core[2 * h + 1];
            end else begin
                half_cost[h] = pair_cost[2 * h];
                half_core[h] = pair_core[2 * h];
            end
            half_blocked[h] = half_cost[h] >= 10'd512;
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            half_cost_q[h] <= half_cost[h];
            half_core_q[h] <= half_core[h];
            half_blocked_q[h] <= half_blocked[h];
        end
    end

    assign least_second = half_cost_q[1] < half_cost_q[0];
    assign least_core = least_second ? half_core_q[1] : half_core_q[0];
    assign least_valid = least_second ? !half_blocked_q[1] : !half_blocked_q[0];

    // Match the offered tile against every unfinished bin
    always_comb begin
        for (int i = 0; i < 64; i++) begin
            match[i] = bin_valid_q[i] && bin_tile_q[i] == bin_offer_tile;
        end
        for (int c = 0; c < 8; c++) begin
            holder[c] = match[8 * c +: 8] != 8'd0;
        end
    end

    always_comb begin
        holder_core = 3'd0;
        for (int c = 0; c < 8; c++) begin
            if (holder[c]) begin
                holder_core = holder_core | 3'(c);
            end
        end
    end

    assign held = holder != 8'd0;

    // Accept for the holder, else for the least loaded core
    // The reader drops bin_offer the cycle after an accept, so that cycle's
    // offer is ignored.
    assign offer_ok = bin_offer && !bin_accept_q;
    assign target = held ? holder_core : least_core;
    assign accept_next = offer_ok && eligible[target] && (held || least_valid);

    always_ff @(posedge clk) begin
        if (clear) begin
            bin_accept_q <= 1'b0;
        end else begin
            bin_accept_q <= accept_next;
        end
    end

    always_ff @(posedge clk) begin
        if (accept_next) begin
            bin_core_q <= target;
        end
    end

    assign bin_accept = bin_accept_q;
    assign bin_core = bin_core_q;

endmodule
