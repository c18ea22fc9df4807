// Draw scoreboard entry

module scoreboard_entry #(
    parameter int SCOREBOARD_ENTRIES = 64
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          scan_en,
    input  logic                          flush,
    input  logic                          allocate,
    input  logic                          registration_early,
    input  logic                          registration_write,
    input  logic [63:0]                   registration_masks,
    input  logic [31:0]                   registration_access,
    input  logic [7:0]                    registration_draw,
    input  logic [11:0]                   registration_tile_count,
    input  logic [SCOREBOARD_ENTRIES-1:0] registration_wait,
    input  logic                          parse_hit,
    input  logic                          completion_hit,
    input  logic                          parsed_set,
    input  logic [SCOREBOARD_ENTRIES-1:0] retire_vector,
    input  logic                          retire_any,
    output logic                          conflict,
    output logic                          allocated,
    output logic                          registered,
    output logic                          ready,
    output logic                          retire,
    output logic                          retire_next,
    output logic                          count_mismatch,
    output logic [7:0]                    draw
);

    logic registration_clk;
    logic registration_enable_q;
    logic entry_clk;
    logic entry_enable;

    logic [63:0] masks_q;
    logic [7:0]  draw_q;

    logic        allocated_q;
    logic        registered_q;
    logic        parsed_q;
    logic        retire_q;
    logic        ready_q;
    logic        allocated_next;
    logic        parsed_next;
    logic        ready_next;

    logic [9:0]  outstanding_q;
    logic [9:0]  outstanding_step;
    logic        outstanding_zero;
    logic        outstanding_one;
    logic        outstanding_zero_next;
    logic [11:0] unparsed_q;
    logic        unparsed_zero;
    logic        unparsed_one;
    logic        excess_q;
    logic        too_many_records;
    logic        too_few_records;

    logic                          row_hold;
    logic [SCOREBOARD_ENTRIES-1:0] wait_q;
    logic [SCOREBOARD_ENTRIES-1:0] wait_kept;
    logic [SCOREBOARD_ENTRIES-1:0] wait_loaded;
    logic [SCOREBOARD_ENTRIES-1:0] wait_next;

    // Open the registration clock a cycle ahead of the write
    always_ff @(posedge clk) begin
        registration_enable_q <= reset || registration_early;
    end

    clock_gate u_registration_gate (
        .clk       (clk),
        .enable    (registration_enable_q),
        .scan_en   (scan_en),
        .gated_clk (registration_clk)
    );

    // Store the masks and draw index
    always_ff @(posedge registration_clk) begin
        masks_q <= registration_masks;
        draw_q <= registration_draw;
    end

    // Compare with the draw being registered
    // The new draw depends on this one when it reads or writes what this
    // one writes, or writes what this one reads.
    assign conflict = |((registration_access & masks_q[63:32]) | (registration_masks[63:32] & masks_q[31:0]));

    // Mark parsed and retire
    assign parsed_next = parsed_q || parsed_set;
    assign retire_next = registered_q && parsed_next && outstanding_zero_next;
    assign allocated_next = !flush && !retire_next && (allocated_q || allocate);

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            allocated_q <= 1'b0;
            registered_q <= 1'b0;
            parsed_q <= 1'b0;
            retire_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            allocated_q <= allocated_next;
            registered_q <= !retire_next && (registered_q || registration_write);
            parsed_q <= !retire_next && parsed_next;
            retire_q <= retire_next;
            ready_q <= ready_next;
        end
    end

    // Open the entry clock for the registration, a parse or a completion of
    // this entry, and for any retire while it is registered
    // Counters and the wait row change only then, and all of them are
    // loaded at registration, so they need no reset. The retire term is a
    // flop that holds the OR of the retire bits of all entries, beside the
    // wake path, which drives no enable.
    assign entry_enable = reset || registration_enable_q || parse_hit || completion_hit || (retire_any && registered_q);

    clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    // Count outstanding records
    assign outstanding_zero = outstanding_q == 10'd0;
    assign outstanding_one = outstanding_q == 10'd1;
    assign outstanding_step = completion_hit ? 10'h3ff : 10'h001;

    always_comb begin
        outstanding_zero_next = outstanding_zero;
        if (parse_hit && !completion_hit) begin
            outstanding_zero_next = 1'b0;
        end else if (completion_hit && !parse_hit) begin
            outstanding_zero_next = outstanding_one;
        end
    end

    always_ff @(posedge entry_clk) begin
        if (registration_write) begin
            outstanding_q <= '0;
        end else if (parse_hit != completion_hit) begin
            outstanding_q <= outstanding_q + outstanding_step;
        end
    end

    // Count records not yet parsed
    assign unparsed_zero = unparsed_q == 12'd0;
    assign unparsed_one = unparsed_q == 12'd1;

    always_ff @(posedge entry_clk) begin
        if (registration_write) begin
            unparsed_q <= registration_tile_count;
        end else if (parse_hit && !unparsed_zero) begin
            unparsed_q <= unparsed_q - 12'd1;
        end
    end

    // Note a record beyond the tile count
    // It is kept until the pass end, because error 6 must not stop the
    // parse in the middle of the pass.
    always_ff @(posedge entry_clk) begin
        if (registration_write) begin
            excess_q <= 1'b0;
        end else if (parse_hit && unparsed_zero) begin
            excess_q <= 1'b1;
        end
    end

    // Check the record count against the tile count at the pass end
    // A parse in the cycle of the pass end is counted before the check.
    assign too_many_records = excess_q || (parse_hit && unparsed_zero);
    assign too_few_records = !unparsed_zero && !(parse_hit && unparsed_one);
    assign count_mismatch = registered_q && parsed_set && (too_many_records || too_few_records);

    // Clear retired columns and load the row at registration
    // The old row is dropped while the registration clock is open, which
    // is the cycle of the load (or a reset or flush, when the row is free).
    // Taking that flop rather than the decoded write lets each bit map to
    // one AND-OR cell.
    assign row_hold = !registration_enable_q;
    assign wait_kept = wait_q & ~retire_vector & {SCOREBOARD_ENTRIES{row_hold}};
    assign wait_loaded = registration_wait & {SCOREBOARD_ENTRIES{registration_write}};
    assign wait_next = wait_kept | wait_loaded;

    always_ff @(posedge entry_clk) begin
        wait_q <= wait_next;
    end

    // Wake when the row empties
    // A row loaded in this cycle has registered low, so its ready bit
    // follows one cycle after the load.
    assign ready_next = registered_q && !retire_next && !(|wait_next);

    assign allocated = allocated_q;
    assign registered = registered_q;
    assign ready = ready_q;
    assign retire = retire_q;
    assign draw = draw_q;

endmodule
