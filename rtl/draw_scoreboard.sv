// Draw scoreboard

module draw_scoreboard #(
    parameter int SCOREBOARD_ENTRIES = 64
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          scan_en,
    input  logic                          pass_open,
    input  logic [7:0]                    pass_first_draw,
    input  logic [5:0]                    pass_draw_count,
    input  logic [6:0]                    pass_tag_base,
    input  logic                          desc_valid,
    input  logic [7:0]                    desc_draw,
    input  logic                          desc_pair,
    input  logic [255:0]                  r_data,
    input  logic                          parse_valid,
    input  logic [6:0]                    parse_tag,
    input  logic                          pass_parsed,
    input  logic                          flush,
    input  logic                          cpl_valid,
    input  logic [6:0]                    cpl_tag,
    output logic                          desc_ready,
    output logic [SCOREBOARD_ENTRIES-1:0] entry_free,
    output logic [SCOREBOARD_ENTRIES-1:0] entry_ready,
    output logic                          registered_passes,
    output logic                          count_error,
    output logic [7:0]                    count_error_draw,
    output logic                          idle
);

    localparam int ENTRIES = SCOREBOARD_ENTRIES;

    // Opened passes
    logic               registration_take;
    logic               registration_waiting;
    logic [7:0]         registration_first_draw;
    logic [5:0]         registration_draw_count;
    logic [6:0]         registration_tag_base;
    logic               opening;
    logic [ENTRIES-1:0] allocate;
    logic [ENTRIES-1:0] parsed_set;
    logic [ENTRIES-1:0] parse_upper;

    // Registration sequence
    logic       sequence_active_q;
    logic [6:0] sequence_tag_q;
    logic [7:0] sequence_draw_q;
    logic [5:0] sequence_remaining_q;
    logic       sequence_first_q;
    logic       sequence_active_next;
    logic       sequence_issue;
    logic       read_wanted_q;
    logic       read_wanted_next;
    logic       write_blocked_next;
    logic       write_grant;
    logic       reads_in_flight;
    logic [7:0] stored_count_q;
    logic [7:0] stored_count_next;

    // Descriptor buffer and store
    logic        write_valid;
    logic        write_done;
    logic [7:0]  write_draw;
    logic [63:0] write_low;
    logic [63:0] write_high;
    logic        store_enable;
    logic [7:0]  store_address;
    logic [63:0] low_read_data;

    // The high half is stored whole, but only its tile count is read back.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] high_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Registration pipeline
    logic        read_stage1_valid_q;
    logic [6:0]  read_stage1_tag_q;
    logic [7:0]  read_stage1_draw_q;
    logic        read_stage1_first_q;
    logic        read_stage2_valid_q;
    logic [6:0]  read_stage2_tag_q;
    logic [7:0]  read_stage2_draw_q;
    logic        read_stage2_first_q;
    logic        compare_valid_q;
    logic [6:0]  compare_tag_q;
    logic [7:0]  compare_draw_q;
    logic        compare_first_q;
    logic [63:0] compare_masks_q;
    logic [11:0] compare_tile_count_q;
    logic [31:0] compare_access;
    logic        early_valid;
    logic [6:0]  early_tag;

    // Entry vectors
    logic [ENTRIES-1:0]   registration_early;
    logic [ENTRIES-1:0]   registration_write;
    logic [ENTRIES-1:0]   registration_wait;
    logic [ENTRIES-1:0]   same_pass_q;
    logic [ENTRIES-1:0]   same_pass_exclude;
    logic [ENTRIES-1:0]   parse_hit;
    logic [ENTRIES-1:0]   completion_hit;
    logic [ENTRIES-1:0]   entry_conflict;
    logic [ENTRIES-1:0]   entry_allocated;
    logic [ENTRIES-1:0]   entry_registered;
    logic [ENTRIES-1:0]   entry_ready_bits;
    logic [ENTRIES-1:0]   entry_retire;
    logic [ENTRIES-1:0]   entry_retire_next;
    logic [ENTRIES-1:0]   entry_mismatch;
    logic [ENTRIES*8-1:0] entry_draw;

    logic registered_passes_q;
    logic idle_q;
    logic busy;
    logic retire_any;

    // Clock gates of the shared state
    logic registration_enable;
    logic registration_clk;
    logic store_enable_q;
    logic store_clock_enable;
    logic store_clk;

    // Queue the opened passes
    pass_queue #(
        .SCOREBOARD_ENTRIES (ENTRIES)
    ) u_pass_queue (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .flush                   (flush),
        .pass_open               (pass_open),
        .pass_first_draw         (pass_first_draw),
        .pass_draw_count         (pass_draw_count),
        .pass_tag_base           (pass_tag_base),
        .pass_parsed             (pass_parsed),
        .registration_take       (registration_take),
        .registration_waiting    (registration_waiting),
        .registration_first_draw (registration_first_draw),
        .registration_draw_count (registration_draw_count),
        .registration_tag_base   (registration_tag_base),
        .opening                 (opening),
        .allocate                (allocate),
        .parsed_set              (parsed_set),
        .parse_upper             (parse_upper)
    );

    // Buffer descriptor beats
    descriptor_buffer u_descriptor_buffer (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .flush              (flush),
        .desc_valid         (desc_valid),
        .desc_draw          (desc_draw),
        .desc_pair          (desc_pair),
        .r_data             (r_data),
        .write_blocked_next (write_blocked_next),
        .write_grant        (write_grant),
        .desc_ready         (desc_ready),
        .write_valid        (write_valid),
        .write_draw         (write_draw),
        .write_low          (write_low),
        .write_high         (write_high)
    );

    // Open the registration clock while a pass waits or registers
    // The sequence loads only with a pass waiting or active, each read stage
    // is wanted only behind a valid stage, and the compare register loads
    // only behind the second read stage.
    assign registration_enable = reset
                               || flush
                               || registration_waiting
                               || sequence_active_q
                               || read_stage1_valid_q
                               || read_stage2_valid_q
                               || compare_valid_q;

    clock_gate u_registration_gate (
        .clk       (clk),
        .enable    (registration_enable),
        .scan_en   (scan_en),
        .gated_clk (registration_clk)
    );

    // Step through the draws of each pass
    assign registration_take = !sequence_active_q && registration_waiting;
    assign sequence_issue = read_wanted_q;

    always_comb begin
        sequence_active_next = sequence_active_q;
        if (registration_take) begin
            sequence_active_next = 1'b1;
        end else if (sequence_issue && sequence_remaining_q == 6'd1) begin
            sequence_active_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            sequence_active_q <= 1'b0;
        end else begin
            sequence_active_q <= sequence_active_next;
        end
    end

    always_ff @(posedge registration_clk) begin
        if (registration_take) begin
            sequence_tag_q <= registration_tag_base;
            sequence_draw_q <= registration_first_draw;
            sequence_remaining_q <= registration_draw_count;
            sequence_first_q <= 1'b1;
        end else if (sequence_issue) begin
            sequence_tag_q <= (sequence_tag_q == 7'(ENTRIES - 1)) ? 7'd0 : sequence_tag_q + 7'd1;
            sequence_draw_q <= sequence_draw_q + 8'd1;
            sequence_remaining_q <= sequence_remaining_q - 6'd1;
            sequence_first_q <= 1'b0;
        end
    end

    // Count descriptors stored ahead of registration
    // Every descriptor is written to the store and read back for its
    // registration. A read goes out the cycle after its write at the
    // earliest, and the store keeps one access a cycle in order, so the read
    // always finds the written word.
    assign reads_in_flight = read_stage1_valid_q || read_stage2_valid_q;
    assign write_grant = !read_wanted_q;
    assign write_done = write_valid && write_grant;
    assign stored_count_next = stored_count_q + 8'(write_done) - 8'(read_wanted_q);

    // Predict the next cycle's use of the store for the buffer's ready
    assign read_wanted_next = sequence_active_next && stored_count_next != 8'd0;
    assign write_blocked_next = read_wanted_next;

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            stored_count_q <= '0;
            read_wanted_q <= 1'b0;
        end else begin
            stored_count_q <= stored_count_next;
            read_wanted_q <= read_wanted_next;
        end
    end

    // Read or write the descriptor store
    // Registration reads go first, and writes take the cycles between them.
    assign store_enable = read_wanted_q || write_done;
    assign store_address = read_wanted_q ? sequence_draw_q : write_draw;

    // Clock the store for each access and the cycle after, in which the
    // macro takes the access from the wrapper's registers
    always_ff @(posedge clk) begin
        if (reset) begin
            store_enable_q <= 1'b0;
        end else begin
            store_enable_q <= store_enable;
        end
    end

    assign store_clock_enable = reset || store_enable || store_enable_q;

    clock_gate u_store_gate (
        .clk       (clk),
        .enable    (store_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    sram_256x64 u_desc_low (
        .clk        (store_clk),
        .reset      (reset),
        .enable     (store_enable),
        .write      (!read_wanted_q),
        .address    (store_address),
        .write_data (write_low),
        .read_data  (low_read_data)
    );

    sram_256x64 u_desc_high (
        .clk        (store_clk),
        .reset      (reset),
        .enable     (store_enable),
        .write      (!read_wanted_q),
        .address    (store_address),
        .write_data (write_high),
        .read_data  (high_read_data)
    );

    // Follow each read to its data
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            read_stage1_valid_q <= 1'b0;
            read_stage2_valid_q <= 1'b0;
            compare_valid_q <= 1'b0;
        end else begin
            read_stage1_valid_q <= read_wanted_q;
            read_stage2_valid_q <= read_stage1_valid_q;
            compare_valid_q <= read_stage2_valid_q;
        end
    end

    always_ff @(posedge registration_clk) begin
        read_stage1_tag_q <= sequence_tag_q;
        read_stage1_draw_q <= sequence_draw_q;
        read_stage1_first_q <= sequence_first_q;
        read_stage2_tag_q <= read_stage1_tag_q;
        read_stage2_draw_q <= read_stage1_draw_q;
        read_stage2_first_q <= read_stage1_first_q;
    end

    // Capture the descriptor from the store
    always_ff @(posedge registration_clk) begin
        if (read_stage2_valid_q) begin
            compare_tag_q <= read_stage2_tag_q;
            compare_draw_q <= read_stage2_draw_q;
            compare_first_q <= read_stage2_first_q;
            compare_masks_q <= low_read_data;
            compare_tile_count_q <= high_read_data[11:0];
        end
    end

    assign compare_access = compare_masks_q[31:0] | compare_masks_q[63:32];

    // Decode the entries written next cycle and in this one
    assign early_valid = read_stage2_valid_q;
    assign early_tag = read_stage2_tag_q;

    tag_decoder #(
        .SCOREBOARD_ENTRIES (ENTRIES)
    ) u_early_decoder (
        .valid  (early_valid),
        .tag    (early_tag),
        .select (registration_early)
    );

    tag_decoder #(
        .SCOREBOARD_ENTRIES (ENTRIES)
    ) u_write_decoder (
        .valid  (compare_valid_q),
        .tag    (compare_tag_q),
        .select (registration_write)
    );

    // Decode parses and completions
    tag_decoder #(
        .SCOREBOARD_ENTRIES (ENTRIES)
    ) u_parse_decoder (
        .valid  (parse_valid),
        .tag    (parse_tag),
        .select (parse_hit)
    );

    tag_decoder #(
        .SCOREBOARD_ENTRIES (ENTRIES)
    ) u_completion_decoder (
        .valid  (cpl_valid),
        .tag    (cpl_tag),
        .select (completion_hit)
    );

    // Track the entries of the pass being registered
    always_ff @(posedge registration_clk) begin
        if (reset || flush) begin
            same_pass_q <= '0;
        end else if (compare_valid_q) begin
            same_pass_q <= (compare_first_q ? '0 : same_pass_q) | registration_write;
        end
    end

    // Build the new wait row
    // A retiring entry drops registered together with its retire bit, so a
    // row built in the cycle of a retire never holds the retiring column.
    assign same_pass_exclude = compare_first_q ? '0 : same_pass_q;
    assign registration_wait = entry_conflict & entry_registered & ~same_pass_exclude;

    // Note any retire for the entries' clock gates
    // The OR is taken over the entries' next retire bits and registered, so
    // that it equals the OR of the registered retire bits in every cycle
    // while each entry's gate enable comes from this flop alone. In run p4's
    // clock tree stage, the OR of 48 bits spread over the scoreboard took
    // 300 ps of the enable path, whose gate is clocked 280 ps before the
    // launch flop.
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            retire_any <= 1'b0;
        end else begin
            retire_any <= |entry_retire_next;
        end
    end

    // Instantiate the entries
    for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
        scoreboard_entry #(
            .SCOREBOARD_ENTRIES (ENTRIES)
        ) u_entry (
            .clk                     (clk),
            .reset                   (reset),
            .scan_en                 (scan_en),
            .flush                   (flush),
            .allocate                (allocate[j]),
            .registration_early      (registration_early[j]),
            .registration_write      (registration_write[j]),
            .registration_masks      (compare_masks_q),
            .registration_access     (compare_access),
            .registration_draw       (compare_draw_q),
            .registration_tile_count (compare_tile_count_q),
            .registration_wait       (registration_wait),
            .parse_hit               (parse_hit[j]),
            .completion_hit          (completion_hit[j]),
            .parsed_set              (parsed_set[j]),
            .retire_vector           (entry_retire),
            .retire_any              (retire_any),
            .conflict                (entry_conflict[j]),
            .allocated               (entry_allocated[j]),
            .registered              (entry_registered[j]),
            .ready                   (entry_ready_bits[j]),
            .retire                  (entry_retire[j]),
            .retire_next             (entry_retire_next[j]),
            .count_mismatch          (entry_mismatch[j]),
            .draw                    (entry_draw[8*j +: 8])
        );
    end

    // Report count mismatches
    count_error_select #(
        .SCOREBOARD_ENTRIES (ENTRIES)
    ) u_count_error (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .flush            (flush),
        .count_event      (parse_valid || pass_parsed),
        .mismatch         (entry_mismatch),
        .parse_upper      (parse_upper),
        .entry_draw       (entry_draw),
        .count_error      (count_error),
        .count_error_draw (count_error_draw)
    );

    // Report registration and idle
    assign busy = pass_open || opening || registration_waiting || sequence_active_q || reads_in_flight || compare_valid_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            registered_passes_q <= 1'b1;
            idle_q <= 1'b1;
        end else begin
            registered_passes_q <= !busy && !flush;
            idle_q <= !pass_open && !opening && !(|entry_allocated);
        end
    end

    assign entry_free = ~entry_allocated;
    assign entry_ready = entry_ready_bits;
    assign registered_passes = registered_passes_q;
    assign idle = idle_q;

endmodule
