// Count error selection

module count_error_select #(
    parameter int SCOREBOARD_ENTRIES = 64
) (
    input  logic                            clk,
    input  logic                            reset,
    input  logic                            scan_en,
    input  logic                            flush,
    input  logic                            count_event,
    input  logic [SCOREBOARD_ENTRIES-1:0]   mismatch,
    input  logic [SCOREBOARD_ENTRIES-1:0]   parse_upper,
    input  logic [SCOREBOARD_ENTRIES*8-1:0] entry_draw,
    output logic                            count_error,
    output logic [7:0]                      count_error_draw
);

    localparam int GROUPS = (SCOREBOARD_ENTRIES + 7) / 8;

    logic [SCOREBOARD_ENTRIES-1:0] mismatch_q;
    logic [SCOREBOARD_ENTRIES-1:0] mismatch_upper_q;
    logic                          mismatch_any_q;
    logic [GROUPS*8-1:0]           candidates;
    logic [GROUPS-1:0]             group_any;
    logic [GROUPS-1:0]             group_first;
    logic [GROUPS*8-1:0]           first;
    logic [7:0]                    first_draw;
    logic                          count_error_q;
    logic [7:0]                    count_error_draw_q;

    // Register the mismatches
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            mismatch_any_q <= 1'b0;
        end else begin
            mismatch_any_q <= |mismatch;
        end
    end

    // Open the clock for a parse or a pass end, and the cycle after a mismatch
    // Mismatches arise only at a pass end, so the mismatch registers hold
    // zeros whenever the gate is closed, as they would clocked.
    logic select_enable;
    logic select_clk;

    assign select_enable = reset || flush || count_event || mismatch_any_q;

    clock_gate u_select_gate (
        .clk       (clk),
        .enable    (select_enable),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
        mismatch_q <= mismatch;
        mismatch_upper_q <= mismatch & parse_upper;
    end

    // Prefer the upper part of a pass that wraps the tag ring
    // Its draws come first, so the lowest entry there is the first draw.
    always_comb begin
        candidates = '0;
        candidates[SCOREBOARD_ENTRIES-1:0] = (|mismatch_upper_q) ? mismatch_upper_q : mismatch_q;
    end

    // Find the lowest group with a candidate
    always_comb begin
        logic seen;
        seen = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
            group_any[g] = |candidates[8*g +: 8];
            group_first[g] = group_any[g] && !seen;
            seen = seen || group_any[g];
        end
    end

    // Find the lowest candidate in that group
    always_comb begin
        logic seen;
        for (int g = 0; g < GROUPS; g++) begin
            seen = 1'b0;
            for (int k = 0; k < 8; k++) begin
                first[8*g+k] = group_first[g] && candidates[8*g+k] && !seen;
                seen = seen || candidates[8*g+k];
            end
        end
    end

    // Read its draw index
    always_comb begin
        first_draw = '0;
        for (int j = 0; j < SCOREBOARD_ENTRIES; j++) begin
            first_draw = first_draw | (first[j] ? entry_draw[8*j +: 8] : 8'd0);
        end
    end

    // Report one error a cycle
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            count_error_q <= 1'b0;
        end else begin
            count_error_q <= mismatch_any_q;
        end
    end

    always_ff @(posedge select_clk) begin
        count_error_draw_q <= first_draw;
    end

    assign count_error = count_error_q;
    assign count_error_draw = count_error_draw_q;

endmodule
