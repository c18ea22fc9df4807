// Visibility reader

module visibility_reader #(
    parameter int SCOREBOARD_ENTRIES = 64
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          scan_en,

    // AXI4 read master
    output logic                          axi_arvalid,
    input  logic                          axi_arready,
    output logic [39:0]                   axi_araddr,
    output logic [7:0]                    axi_arlen,
    output logic [2:0]                    axi_arsize,
    output logic [1:0]                    axi_arburst,
    output logic [5:0]                    axi_arid,
    output logic [3:0]                    axi_arcache,
    output logic [2:0]                    axi_arprot,
    input  logic                          axi_rvalid,
    output logic                          axi_rready,
    input  logic [255:0]                  axi_rdata,
    // The upper ID bits and rlast carry nothing, because every read is one
    // beat on IDs 0 to 3.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]                    axi_rid,
    input  logic [1:0]                    axi_rresp,
    input  logic                          axi_rlast,
    /* verilator lint_on UNUSEDSIGNAL */

    // Crossing
    input  logic                          cmd_start,
    input  logic                          cmd_abort,
    input  logic [34:0]                   list_base,
    output logic [2:0]                    replay_state,
    output logic [3:0]                    error_code,
    output logic [15:0]                   error_pass,
    output logic [7:0]                    error_index,

    // Scoreboard
    output logic                          pass_open,
    output logic [7:0]                    pass_first_draw,
    output logic [5:0]                    pass_draw_count,
    output logic [6:0]                    pass_tag_base,
    output logic                          desc_valid,
    output logic [7:0]                    desc_draw,
    output logic                          desc_pair,
    input  logic                          desc_ready,
    output logic                          parse_valid,
    output logic [6:0]                    parse_tag,
    output logic                          pass_parsed,
    output logic                          flush,
    output logic [255:0]                  r_data,
    input  logic [SCOREBOARD_ENTRIES-1:0] entry_free,
    input  logic                          registered_passes,
    input  logic                          count_error,
    input  logic [7:0]                    count_error_draw,

    // Prefetchers
    output logic [7:0]                    bin_start,
    output logic [15:0]                   bin_tile,
    output logic [36:0]                   bin_segment_base,
    output logic [7:0]                    job_push,
    output logic [8:0]                    job_seq,
    output logic [6:0]                    job_tag,
    output logic [7:0]                    job_draw,
    output logic [3:0]                    job_word_count,
    output logic [23:0]                   job_word_offset,
    output logic                          issue_hold,
    output logic [8:0]                    issue_hold_seq,
    output logic [7:0]                    seg_beat,
    output logic [7:0]                    seg_grant,
    input  logic [7:0]                    seg_request,
    input  logic [279:0]                  seg_address,
    input  logic [39:0]                   queue_free,
    input  logic [7:0]                    beat_busy,
    input  logic [7:0]                    slice_sending,

    // Arbiter and reorderer
    input  logic [3:0]                    issue_count,
    input  logic                          cpl_valid,
    input  logic                          record_released,
    output logic                          stream_hold,
    input  logic                          stream_idle,

    // Distributor
    output logic                          bin_offer,
    output logic [15:0]                   bin_offer_tile,
    output logic [5:0]                    bin_offer_record_count,
    input  logic                          bin_accept,
    input  logic [2:0]                    bin_core,
    output logic [7:0]                    core_reads_pending
);

    localparam int HALF_ENTRIES = SCOREBOARD_ENTRIES / 2;
    localparam logic [6:0] ENTRY_COUNT = 7'(SCOREBOARD_ENTRIES);
    localparam logic [6:0] LAST_ENTRY = 7'(SCOREBOARD_ENTRIES - 1);
    localparam logic [6:0] TAG_WRAP = 7'(128 - SCOREBOARD_ENTRIES);

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_RUNNING = 3'd1;
    localparam logic [2:0] STATE_STOPPED = 3'd2;
    localparam logic [2:0] STATE_ABORTING = 3'd3;
    localparam logic [2:0] STATE_DONE = 3'd4;
    localparam logic [2:0] STATE_ABORTED = 3'd5;

    localparam logic [2:0] KIND_HEADER = 3'd0;
    localparam logic [2:0] KIND_BIN = 3'd1;
    localparam logic [2:0] KIND_DESCRIPTOR = 3'd2;
    localparam logic [2:0] KIND_STREAM = 3'd3;
    localparam logic [2:0] KIND_SEGMENT = 3'd4;

    localparam logic [1:0] ID_LIST = 2'd0;
    localparam logic [1:0] ID_DESCRIPTOR = 2'd1;
    localparam logic [1:0] ID_STREAM = 2'd2;
    localparam logic [1:0] ID_SEGMENT = 2'd3;

    localparam logic [3:0] CODE_DRAW_COUNT = 4'd1;
    localparam logic [3:0] CODE_RESERVED = 4'd2;
    localparam logic [3:0] CODE_RECORD_COUNT = 4'd3;
    localparam logic [3:0] CODE_DRAW_INDEX = 4'd4;
    localparam logic [3:0] CODE_WORD_COUNT = 4'd5;
    localparam logic [3:0] CODE_TILE_COUNT = 4'd6;
    localparam logic [3:0] CODE_RESPONSE = 4'd7;

    // The scoreboard raises a count error two cycles after the pass end.
    // The first record of the next pass does not issue until this long
    // after, so that after a count error it never completes and the
    // completion stream stops ahead of it.
    localparam logic [2:0] COUNT_HOLD = 3'd5;

    // Bins that wait behind another bin of their core hold sequence numbers
    // for a whole bin's stream time, so few may wait at once, or they would
    // fill the 512-record window.
    localparam logic [3:0] WAITING_BINS = 4'd3;

    // Round-robin choice, lowest request at or after the pointer
    function automatic logic [7:0] rotate_pick(input logic [7:0] request, input logic [2:0] pointer);
        logic [7:0] upper;
        upper = request & ~((8'd1 << pointer) - 8'd1);
        if (upper != 8'd0) begin
            return upper & (~upper + 8'd1);
        end
        return request & (~request + 8'd1);
    endfunction

    function automatic logic [2:0] encode(input logic [7:0] one_hot);
        logic [2:0] index;
        index = 3'd0;
        for (int i = 0; i < 8; i++) begin
            if (one_hot[i]) begin
                index = index | 3'(i);
            end
        end
        return index;
    endfunction

    // Replay control
    logic [2:0]  state_q;
    logic        running;
    logic        stopped;
    logic        aborting;
    logic        fetching;
    logic        start_now;
    logic        abort_now;
    logic        finish_now;
    logic        flush_now;
    logic        flush_q;
    logic        settled_q;
    logic        clear;

    // Error log and pending record error
    logic [3:0]  error_code_q;
    logic [15:0] error_pass_q;
    logic [7:0]  error_index_q;
    logic        error_now;
    logic [3:0]  error_code_next;
    logic [15:0] error_pass_next;
    logic [7:0]  error_index_next;
    logic        record_error_q;
    logic [3:0]  record_error_code_q;
    logic [7:0]  record_error_index_q;
    logic [15:0] record_error_pass_q;
    logic [8:0]  record_error_seq_q;
    logic [15:0] ahead_q;
    logic        classify_q;
    logic [3:0]  classify_index_q;
    logic        classify_start;
    logic        classify_ahead;
    logic        record_error_now;
    logic        record_error_earlier;
    logic        record_finish;
    logic        bin_error_now;
    logic        header_error_now;
    logic        response_error_now;
    logic        count_error_now;
    logic [15:0] count_error_pass;
    logic [15:0] check_pass_q;
    logic [7:0]  stream_ahead;
    logic [3:0]  bin_entry_bad;
    logic        bin_buffer_fault;

    // Port registers
    logic         port_enable_q;
    logic         port_clk;
    logic         rvalid_q;
    logic         rready_q;
    logic         rready_last_q;
    logic [1:0]   rid_q;
    logic         rresp_q;
    logic [255:0] rdata_q;
    logic         port_valid;
    logic [2:0]   port_kind;
    logic [7:0]   port_meta;

    // Skid buffer, its head on r_data
    logic         skid_enable_q;
    logic         skid_clk;
    logic         head_valid_q;
    logic [7:0]   head_meta_q;
    logic [255:0] head_data_q;
    logic         second_valid_q;
    logic [7:0]   second_meta_q;
    logic [255:0] second_data_q;
    logic         head_stays;
    logic         head_leaves;
    logic         head_load;
    logic         head_from_second;
    logic         second_load;
    logic         head_valid_next;
    logic [7:0]   head_meta_next;
    logic         second_valid_next;
    logic [7:0]   second_meta_next;
    logic         next_error;
    logic [2:0]   next_kind;
    logic [2:0]   next_core;
    logic         next_movable;
    logic         offer_next;
    logic         certain_next;
    logic         offer_q;
    logic [7:0]   seg_beat_q;
    logic [7:0]   seg_beat_next;
    logic         desc_valid_q;
    logic         desc_valid_next;
    logic         header_load_q;
    logic         bin_load_q;
    logic         stream_load_q;
    logic [7:0][2:0] segment_spacing_q;
    logic [7:0]   segment_ready;

    // Descriptor receive order
    logic [7:0]   desc_draw_q;
    logic [5:0]   desc_left_q;
    logic         desc_pair_q;
    logic         desc_leaves;

    // Read address path
    logic         request_enable_q;
    logic         request_clk;
    logic         arvalid_q;
    logic [34:0]  araddr_q;
    logic [1:0]   arid_q;
    logic         spare_valid_q;
    logic [34:0]  spare_address_q;
    logic [1:0]   spare_id_q;
    logic         address_free;
    logic [6:0]   outstanding_q;
    logic [6:0]   outstanding_next;

    // Arbiter
    logic         issue_ok;
    logic         descriptor_candidate;
    logic [7:0]   segment_candidate;
    logic [7:0]   stream_candidate;
    logic         stream_allowed;
    logic         stream_urgent;
    logic         stream_early;
    logic         list_candidate;
    logic         bin_candidate;
    logic         header_candidate;
    logic [7:0]   segment_pick;
    logic [7:0]   stream_pick;
    logic [2:0]   segment_core;
    logic [2:0]   stream_core;
    logic         grant_descriptor;
    logic         grant_segment;
    logic         grant_stream;
    logic         grant_bin;
    logic         grant_header;
    logic         grant_any;
    logic [34:0]  grant_address;
    logic [1:0]   grant_id;
    logic [34:0]  segment_address_pick;
    logic [34:0]  stream_address_pick;
    logic [2:0]   stream_size_pick;
    logic [2:0]   segment_pointer_q;
    logic [2:0]   stream_pointer_q;
    logic [7:0][2:0] segment_age_q;
    logic [7:0][1:0] segment_gap_q;
    logic [7:0]   seg_grant_q;
    logic [4:0]   pacing_q;
    logic [2:0]   pacing_last_q;
    logic [4:0]   pacing_add;
    logic [7:0][4:0] reserved_q;
    logic [7:0]   job_push_late_q;
    logic [7:0]   stream_ready_q;
    logic [7:0]   stream_ready_next;
    logic         pacing_ok_q;
    logic         pacing_urgent_q;
    logic         pacing_early_q;
    logic         stream_room_left_q;
    logic [4:0]   pacing_down;
    logic [4:0]   stream_count_after;
    logic         writeback_valid_q;
    logic [3:0]   writeback_index_q;
    logic [34:0]  writeback_address_q;

    // Core number FIFOs of the in-order IDs
    logic [63:0][2:0] segment_fifo_q;
    logic [5:0]   segment_write_q;
    logic [5:0]   segment_read_q;
    logic [5:0]   segment_read_next;
    logic [2:0]   segment_head_q;
    logic         segment_pop;
    logic [15:0][3:0] stream_fifo_q;
    logic [3:0]   stream_write_q;
    logic [3:0]   stream_read_q;
    logic [3:0]   stream_read_next;
    logic [3:0]   stream_head_q;
    logic [4:0]   stream_count_q;
    logic         stream_pop;
    logic [3:0]   stream_push_value;

    // Descriptor reads
    logic [4:0]   descriptor_ar_left_q;
    logic [34:0]  descriptor_ar_address_q;
    logic [2:0]   descriptor_age_q;
    logic [1:0]   descriptor_gap_q;

    // Pass header buffer
    logic         header_outstanding_q;
    logic         header_valid_q;
    logic         header_opened_q;
    logic [3:0]   header_error_q;
    logic [7:0]   header_first_draw_q;
    logic [5:0]   header_draw_count_q;
    logic [15:0]  header_bin_count_q;
    logic [34:0]  header_descriptor_q;
    logic [36:0]  header_segment_q;
    logic [34:0]  header_base_q;
    logic [15:0]  header_number_q;
    logic [34:0]  header_fetch_q;
    logic [15:0]  header_count_q;
    logic         last_header_q;
    logic [7:0]   header_draw_field;
    logic         header_parity;

    // Entry scan for the next pass
    logic [6:0]   scan_pointer_q;
    logic [5:0]   scan_left_q;
    logic [127:0] entry_free_wide;
    logic         open_now;
    logic [6:0]   next_tag_q;
    logic [7:0]   tag_sum;

    // Open passes, indexed by pass number bit 0
    logic [1:0]   table_valid_q;
    logic [1:0]   table_registered_q;
    logic [1:0][7:0] table_first_draw_q;
    logic [1:0][5:0] table_draw_count_q;
    logic [1:0][6:0] table_tag_base_q;
    logic [1:0][6:0] table_tag_wrapped_q;
    logic [1:0][6:0] table_limit_q;
    logic [1:0][36:0] table_segment_q;
    logic [1:0][15:0] table_parse_left_q;
    logic [15:0]  parse_pass_q;
    logic         head_parity;
    logic         head_done;
    logic [1:0]   register_wait_q;
    logic [2:0]   count_hold_q;

    // Bin table of the pass being assigned
    logic         bin_parity_q;
    logic [34:0]  bin_base_q;
    logic [5:0]   bin_draw_count_q;
    logic [15:0]  bin_fetch_left_q;
    logic [15:0]  bin_offer_left_q;
    logic [7:0]   bin_index_q;
    logic [34:0]  bin_address_q;
    logic         bin_outstanding_q;
    logic [2:0]   bin_beat_count_q;
    logic [2:0]   bin_fetch_size;
    logic         bin_take;
    logic         bin_first_q;
    logic [3:0]   bin_entry_valid_q;
    logic [3:0][15:0] bin_entry_tile_q;
    logic [3:0][5:0] bin_entry_count_q;
    logic [3:0][31:0] bin_entry_offset_q;
    logic [3:0]   bin_entry_reserved_q;
    logic         bin_reserved_bad;
    logic         bin_count_bad;

    // Offer and assignment
    logic         bin_offer_q;
    logic         bin_offer_next;
    logic [3:0]   waiting_count;
    logic         accept_now;
    logic         window_ok;
    logic [9:0]   allocated_q;
    logic [8:0]   next_seq_q;
    logic         pending_q;
    logic [2:0]   pending_core_q;
    logic [8:0]   pending_seq_q;
    logic         core_load;
    logic [3:0]   load_index;
    logic [34:0]  load_address;

    // Two bins a core: the older is parsed, either may be streamed
    logic [15:0]  core_bin_valid_q;
    logic [15:0]  core_bin_started_q;
    logic [15:0][8:0] core_bin_seq_q;
    logic [15:0][5:0] core_bin_parse_left_q;
    logic [15:0][5:0] core_bin_request_left_q;
    logic [15:0]  core_bin_parity_q;
    logic [15:0][15:0] core_bin_tile_q;
    logic [15:0][34:0] core_bin_address_q;
    logic [7:0]   older_q;
    logic [7:0][3:0] older_index;
    logic [7:0][3:0] newer_index;
    logic [7:0]   older_valid;
    logic [7:0]   newer_valid;
    logic [7:0]   older_started;
    logic [7:0]   stream_slot;
    logic [7:0]   stream_has;
    logic [7:0]   stream_parity_of;
    logic [7:0][5:0] stream_left;
    logic [7:0][34:0] stream_address;
    logic [5:0]   stream_after_pick;
    logic [7:0][5:0] stream_after;
    logic [7:0][2:0] stream_size;
    logic [7:0]   start_candidate;
    logic [7:0]   start_pick;
    logic [3:0]   start_index;
    logic [7:0]   bin_start_q;
    logic [15:0]  bin_tile_q;
    logic [36:0]  bin_segment_base_q;

    // Parse buffer, two beats of four records
    logic [1:0]   parse_slot_valid_q;
    logic [1:0][2:0] parse_slot_core_q;
    logic         parse_write_q;
    logic         parse_read_q;
    logic [1:0]   parse_record_q;
    logic [7:0][7:0] record_draw_q;
    logic [7:0][3:0] record_word_count_q;
    logic [7:0][23:0] record_word_offset_q;
    logic [7:0][5:0] record_offset_q;
    logic [7:0]   record_inside_q;
    logic [7:0]   record_wrap_q;
    logic [7:0]   record_format_q;
    logic [1:0]   parse_after;
    logic         stream_space_next;
    logic         load_parity;
    logic [7:0]   load_first_draw;
    logic [5:0]   load_draw_count;
    logic [6:0]   load_limit;
    logic [3:0][5:0] load_offset;
    logic [3:0]   load_inside;
    logic [3:0]   load_wrap;
    logic [3:0]   load_format;

    // Parse step
    logic [2:0]   parse_core;
    logic [3:0]   parse_bin;
    logic [2:0]   parse_record;
    logic         parse_present;
    logic         parse_parity;
    logic         parse_go;
    logic         parse_drop;
    logic         parse_good;
    logic         parse_push;
    logic         parse_bin_last;
    logic [8:0]   parse_seq;
    logic [5:0]   parse_left;
    logic         parse_beat_last;
    logic         parse_advance;
    logic         parse_pop;
    logic [6:0]   parse_tag_value;
    logic [8:0]   window_base;
    logic         output_enable;
    logic         output_clk;

    // Job outputs
    logic [7:0]   job_push_q;
    logic [8:0]   job_seq_q;
    logic [6:0]   job_tag_q;
    logic [7:0]   job_draw_q;
    logic [3:0]   job_word_count_q;
    logic [23:0]  job_word_offset_q;
    logic         parse_valid_q;
    logic         pass_open_q;
    logic [7:0]   pass_first_draw_q;
    logic [5:0]   pass_draw_count_q;
    logic [6:0]   pass_tag_base_q;
    logic         pass_parsed_q;

    // Issued tile-jobs not yet completed
    logic [9:0]   issued_q;
    logic [7:0]   core_reads_pending_q;

    // Replay control

    assign running = state_q == STATE_RUNNING;
    assign stopped = state_q == STATE_STOPPED;
    assign aborting = state_q == STATE_ABORTING;
    assign fetching = running || stopped;
    assign start_now = cmd_start && (state_q == STATE_IDLE || state_q == STATE_DONE || state_q == STATE_ABORTED);
    assign abort_now = cmd_abort && fetching;

    // Note when every read has returned and every issued tile-job has completed
    // and sent its last word
    // Nothing is read or issued while aborting, so the flag stays set until
    // the flush, and a cycle beyond it, which holds the completion stream
    // until the flush has cleared the reorderer.
    always_ff @(posedge clk) begin
        if (reset) begin
            settled_q <= 1'b0;
        end else begin
            settled_q <= aborting && outstanding_q == 7'd0 && issued_q == 10'd0 && issue_count == 4'd0
                      && slice_sending == 8'd0;
        end
    end

    // Hold the completion stream, and flush once nothing is on offer or on its way
    // A flush that cleared a record on offer would withdraw it, and one at
    // the edge of a transfer would drop its count.
    assign stream_hold = settled_q;
    assign flush_now = aborting && settled_q && stream_idle;
    // A start clears the reader and, through flush, every other unit, so that
    // sequence numbers, tags and positions count from 0 again.
    assign clear = reset || flush_now || start_now;

    always_ff @(posedge clk) begin
        if (reset) begin
            state_q <= STATE_IDLE;
        end else if (start_now) begin
            state_q <= STATE_RUNNING;
        end else if (abort_now) begin
            state_q <= STATE_ABORTING;
        end else if (flush_now) begin
            state_q <= STATE_ABORTED;
        end else if (running && error_now) begin
            state_q <= STATE_STOPPED;
        end else if (finish_now) begin
            state_q <= STATE_DONE;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_q <= 1'b0;
        end else begin
            flush_q <= flush_now || start_now;
        end
    end

    assign finish_now = running
                      && last_header_q
                      && !header_valid_q
                      && bin_offer_left_q == 16'd0
                      && !pending_q
                      && core_bin_valid_q == 16'd0
                      && table_valid_q == 2'b00
                      && allocated_q == 10'd0
                      && outstanding_q == 7'd0
                      && count_hold_q == 3'd0
                      && !record_error_q
                      && slice_sending == 8'd0;

    // Count issued tile-jobs against completions
    always_ff @(posedge clk) begin
        if (clear) begin
            issued_q <= 10'd0;
        end else begin
            issued_q <= issued_q + 10'(issue_count) - 10'(cpl_valid);
        end
    end

    // Replay errors

    // Take errors of the list in API order
    // A faulty header waits until every earlier pass is parsed, a faulty
    // bin until every assigned bin is parsed, and a faulty record until
    // every bin of its pass on another core is parsed, so that every
    // record ahead of the fault is returned.
    assign response_error_now = running && port_valid && rresp_q;
    assign count_error_now = running && count_error;
    assign header_error_now = running && header_valid_q && header_error_q != 4'd0 && table_valid_q == 2'b00 && !record_error_q && count_hold_q == 3'd0;
    assign bin_reserved_bad = bin_entry_reserved_q[0];
    assign bin_count_bad = bin_entry_count_q[0] == 6'd0 || bin_entry_count_q[0] > bin_draw_count_q;
    assign bin_error_now = running
                         && bin_entry_valid_q[0]
                         && (bin_reserved_bad || bin_count_bad)
                         && !pending_q
                         && core_bin_valid_q == 16'd0
                         && !record_error_q
                         && count_hold_q == 3'd0;

    // Stop reading headers once a faulty bin entry is in the buffer
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            bin_entry_bad[k] = bin_entry_valid_q[k]
                             && (bin_entry_reserved_q[k] || bin_entry_count_q[k] == 6'd0 || bin_entry_count_q[k] > bin_draw_count_q);
        end
    end

    assign bin_buffer_fault = bin_entry_bad != 4'd0;

    assign record_finish = running && record_error_q && !classify_q && (ahead_q & core_bin_valid_q) == 16'd0 && count_hold_q == 3'd0;
    assign error_now = response_error_now || count_error_now || record_finish || bin_error_now || header_error_now;

    // Take the pass of a count error from the pass end that raised it
    // The check runs on the pass marked parsed by head_done, whose number is
    // kept here. Passes in flight may take the same draw indices, so the
    // draw index of the error cannot name its pass. The next pass end waits
    // for count_hold_q to run out, after the check has reported.
    always_ff @(posedge clk) begin
        if (clear || start_now) begin
            check_pass_q <= 16'd0;
        end else if (head_done) begin
            check_pass_q <= parse_pass_q;
        end
    end

    assign count_error_pass = check_pass_q;

    // Pick the error to log
    // A pending record error was found first, so it wins over any other.
    always_comb begin
        error_code_next = header_error_q;
        error_pass_next = header_number_q;
        error_index_next = 8'd0;
        if (record_error_q) begin
            error_code_next = record_error_code_q;
            error_pass_next = record_error_pass_q;
            error_index_next = record_error_index_q;
        end else if (response_error_now) begin
            error_code_next = CODE_RESPONSE;
            error_pass_next = parse_pass_q;
            error_index_next = 8'd0;
        end else if (count_error_now) begin
            error_code_next = CODE_TILE_COUNT;
            error_pass_next = count_error_pass;
            error_index_next = count_error_draw;
        end else if (bin_error_now) begin
            error_code_next = bin_reserved_bad ? CODE_RESERVED : CODE_RECORD_COUNT;
            error_pass_next = (bin_parity_q == head_parity) ? parse_pass_q : parse_pass_q + 16'd1;
            error_index_next = bin_index_q;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || start_now) begin
            error_code_q <= 4'd0;
            error_pass_q <= 16'd0;
            error_index_q <= 8'd0;
        end else if (running && error_now && !abort_now) begin
            error_code_q <= error_code_next;
            error_pass_q <= error_pass_next;
            error_index_q <= error_index_next;
        end
    end

    // Hold the earliest faulty record until the bins ahead of it are parsed
    // Sequence numbers are compared relative to the oldest unreleased record.
    assign window_base = next_seq_q - allocated_q[8:0];
    assign record_error_earlier = (parse_seq - window_base) < (record_error_seq_q - window_base);
    assign classify_start = record_error_now && (!record_error_q || record_error_earlier);

    always_ff @(posedge clk) begin
        if (clear) begin
            record_error_q <= 1'b0;
        end else if (record_error_now) begin
            record_error_q <= 1'b1;
        end
    end

    always_ff @(posedge output_clk) begin
        if (classify_start) begin
            record_error_code_q <= record_inside_q[parse_record] ? CODE_WORD_COUNT : CODE_DRAW_INDEX;
            record_error_index_q <= record_draw_q[parse_record];
            record_error_pass_q <= (parse_parity == head_parity) ? parse_pass_q : parse_pass_q + 16'd1;
            record_error_seq_q <= parse_seq;
        end
    end

    // Sort the core bins into those ahead of the fault and the rest
    // One bin is compared a cycle, and streams and the parser wait until
    // all sixteen are sorted. No bin loads while a fault is pending.
    assign classify_ahead = core_bin_valid_q[classify_index_q]
                          && (core_bin_seq_q[classify_index_q] - window_base) < (record_error_seq_q - window_base);

    always_ff @(posedge clk) begin
        if (clear) begin
            classify_q <= 1'b0;
            classify_index_q <= 4'd0;
        end else if (classify_start) begin
            classify_q <= 1'b1;
            classify_index_q <= 4'd0;
        end else if (classify_q) begin
            classify_q <= classify_index_q != 4'd15;
            classify_index_q <= classify_index_q + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            if (clear || classify_start) begin
                ahead_q[i] <= 1'b0;
            end else if (classify_q && classify_index_q == 4'(i)) begin
                ahead_q[i] <= classify_ahead;
            end
        end
    end

    // Read data port and skid buffer

    // Capture the port
    always_ff @(posedge clk) begin
        rvalid_q <= axi_rvalid;
        rid_q <= axi_rid[1:0];
        rresp_q <= axi_rresp[1];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rready_q <= 1'b0;
            rready_last_q <= 1'b0;
        end else begin
            rready_q <= !second_valid_next && (!head_valid_next || certain_next);
            rready_last_q <= rready_q;
        end
    end

    // Open the port data clock while any read is outstanding
    always_ff @(posedge clk) begin
        port_enable_q <= reset || outstanding_next != 7'd0;
    end

    clock_gate u_port_gate (
        .clk       (clk),
        .enable    (port_enable_q),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        rdata_q <= axi_rdata;
    end

    assign port_valid = rvalid_q && rready_last_q;
    assign axi_rready = rready_q;

    // Classify the beat by its ID
    always_comb begin
        case (rid_q)
            ID_LIST: port_kind = header_outstanding_q ? KIND_HEADER : KIND_BIN;
            ID_DESCRIPTOR: port_kind = KIND_DESCRIPTOR;
            ID_STREAM: port_kind = KIND_STREAM;
            default: port_kind = KIND_SEGMENT;
        endcase
    end

    assign port_meta = {rresp_q, port_kind, (rid_q == ID_STREAM) ? stream_head_q : {segment_head_q, 1'b0}};
    assign segment_pop = port_valid && rid_q == ID_SEGMENT;
    assign stream_pop = port_valid && rid_q == ID_STREAM;

    // Move beats from the port into the skid buffer
    // A beat leaves the head in the cycle it is offered, except a descriptor
    // beat, which waits for the scoreboard's desc_ready.
    assign head_leaves = offer_q && (!desc_valid_q || desc_ready);
    assign head_stays = head_valid_q && !head_leaves;

    always_comb begin
        head_valid_next = head_valid_q;
        head_meta_next = head_meta_q;
        second_valid_next = second_valid_q;
        second_meta_next = second_meta_q;
        head_load = 1'b0;
        head_from_second = 1'b0;
        second_load = 1'b0;
        if (head_stays) begin
            if (!second_valid_q && port_valid) begin
                second_valid_next = 1'b1;
                second_meta_next = port_meta;
                second_load = 1'b1;
            end
        end else if (second_valid_q) begin
            head_valid_next = 1'b1;
            head_meta_next = second_meta_q;
            head_load = 1'b1;
            head_from_second = 1'b1;
            second_valid_next = port_valid;
            second_meta_next = port_meta;
            second_load = port_valid;
        end else begin
            head_valid_next = port_valid;
            head_meta_next = port_meta;
            head_load = port_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            head_valid_q <= 1'b0;
            second_valid_q <= 1'b0;
        end else begin
            head_valid_q <= head_valid_next;
            second_valid_q <= second_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        head_meta_q <= head_meta_next;
        second_meta_q <= second_meta_next;
    end

    // Open the skid clock for an incoming beat or a shift
    always_ff @(posedge clk) begin
        skid_enable_q <= reset || axi_rvalid || second_valid_next;
    end

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_enable_q),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        if (head_load) begin
            head_data_q <= head_from_second ? second_data_q : rdata_q;
        end
        if (second_load) begin
            second_data_q <= rdata_q;
        end
    end

    assign r_data = head_data_q;

    // Decide whether the next head moves on
    // Beats that nobody may take any more are dropped at once. A segment
    // beat with an error response still goes to its core's write buffer,
    // with the spacing of any other, because the core reserved its four ring
    // words before the read, and its later beats must keep their places.
    assign next_error = head_meta_next[7];
    assign next_kind = head_meta_next[6:4];
    assign next_core = head_meta_next[3:1];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            segment_ready[c] = segment_spacing_q[c] == 3'd1 || (segment_spacing_q[c] == 3'd0 && !beat_busy[c]);
        end
    end

    always_comb begin
        next_movable = 1'b1;
        if (!aborting) begin
            if (next_kind == KIND_STREAM) begin
                next_movable = next_error || !running || stream_space_next;
            end else if (next_kind == KIND_SEGMENT) begin
                next_movable = !fetching || segment_ready[next_core];
            end
        end
    end

    assign offer_next = head_valid_next && next_movable;
    assign desc_valid_next = offer_next && !next_error && fetching && next_kind == KIND_DESCRIPTOR;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            seg_beat_next[c] = offer_next && fetching && next_kind == KIND_SEGMENT && next_core == 3'(c);
        end
    end

    // Keep axi_rready high only while the buffer has room for two more beats
    // A descriptor beat is certain to leave only when desc_ready is high
    // with no beat being taken now.
    assign certain_next = offer_next && (!desc_valid_next || (desc_ready && !desc_valid_q));

    always_ff @(posedge clk) begin
        if (clear) begin
            offer_q <= 1'b0;
            seg_beat_q <= 8'd0;
            desc_valid_q <= 1'b0;
            header_load_q <= 1'b0;
            bin_load_q <= 1'b0;
            stream_load_q <= 1'b0;
        end else begin
            offer_q <= offer_next;
            seg_beat_q <= seg_beat_next;
            desc_valid_q <= desc_valid_next;
            header_load_q <= offer_next && !next_error && running && next_kind == KIND_HEADER;
            bin_load_q <= offer_next && !next_error && running && next_kind == KIND_BIN;
            stream_load_q <= offer_next && !next_error && running && next_kind == KIND_STREAM;
        end
    end

    // Space the beats of one core by four cycles, the time its buffer takes
    always_ff @(posedge clk) begin
        for (int c = 0; c < 8; c++) begin
            if (clear) begin
                segment_spacing_q[c] <= 3'd0;
            end else if (seg_beat_next[c]) begin
                segment_spacing_q[c] <= 3'd4;
            end else if (segment_spacing_q[c] != 3'd0) begin
                segment_spacing_q[c] <= segment_spacing_q[c] - 3'd1;
            end
        end
    end

    assign seg_beat = seg_beat_q;
    assign desc_valid = desc_valid_q;

    // Count descriptors in the order they return
    assign desc_leaves = head_leaves && head_meta_q[6:4] == KIND_DESCRIPTOR;

    always_ff @(posedge clk) begin
        if (clear) begin
            desc_left_q <= 6'd0;
        end else if (open_now) begin
            desc_left_q <= header_draw_count_q;
        end else if (desc_leaves) begin
            desc_left_q <= (desc_left_q > 6'd2) ? desc_left_q - 6'd2 : 6'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (open_now) begin
            desc_draw_q <= header_first_draw_q;
            desc_pair_q <= header_draw_count_q > 6'd1;
        end else if (desc_leaves) begin
            desc_draw_q <= desc_draw_q + 8'd2;
            desc_pair_q <= desc_left_q > 6'd3;
        end
    end

    assign desc_draw = desc_draw_q;
    assign desc_pair = desc_pair_q;

    // Read address arbiter

    // Grant one read a cycle
    assign issue_ok = request_enable_q && !spare_valid_q && outstanding_q != 7'd64 && fetching && !cmd_abort;
    assign descriptor_candidate = descriptor_ar_left_q != 5'd0 && descriptor_age_q >= 3'd3 && (descriptor_gap_q == 2'd3 || descriptor_age_q == 3'd7);

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            segment_candidate[c] = seg_request[c] && segment_age_q[c] >= 3'd3 && (segment_gap_q[c] == 2'd3 || segment_age_q[c] == 3'd7);
            stream_ahead[c] = stream_slot[c] ? ahead_q[2 * c + 1] : ahead_q[2 * c];
            stream_candidate[c] = stream_ready_q[c] && (!record_error_q || (!classify_q && stream_ahead[c]));
        end
    end

    assign stream_allowed = running && pacing_ok_q && stream_room_left_q;
    assign bin_candidate = running
                         && !record_error_q
                         && bin_fetch_left_q != 16'd0
                         && bin_entry_valid_q == 4'd0
                         && !bin_outstanding_q
                         && !header_outstanding_q;
    assign header_candidate = running
                            && !record_error_q
                            && !bin_buffer_fault
                            && !header_valid_q
                            && !last_header_q
                            && !header_outstanding_q
                            && !bin_outstanding_q;

    assign segment_pick = rotate_pick(segment_candidate, segment_pointer_q);

    // Let a stream beat go early when no other read is eligible
    assign stream_early = running
                        && stream_room_left_q
                        && pacing_early_q
                        && segment_candidate == 8'd0
                        && !descriptor_candidate
                        && !bin_candidate
                        && !header_candidate;
    assign stream_pick = rotate_pick(stream_candidate & {8{stream_allowed || stream_early}}, stream_pointer_q);
    assign segment_core = encode(segment_pick);
    assign stream_core = encode(stream_pick);

    // Bin table and header reads, at most one of each in flight, go ahead
    // of the steady segment and stream traffic, which would otherwise hold
    // them back until the cores run out of bins. A stream read goes ahead of
    // every other read when the parser is about to run dry, because a record
    // lost then is a tile-job lost, while the other reads only wait a cycle.
    assign stream_urgent = stream_pick != 8'd0 && pacing_urgent_q;
    assign grant_descriptor = issue_ok && !stream_urgent && descriptor_candidate;
    assign grant_bin = issue_ok && !stream_urgent && !descriptor_candidate && bin_candidate;
    assign grant_header = issue_ok && !stream_urgent && !descriptor_candidate && !bin_candidate && header_candidate;
    assign list_candidate = descriptor_candidate || bin_candidate || header_candidate;
    assign grant_stream = issue_ok && (stream_urgent || (!list_candidate && segment_candidate == 8'd0)) && stream_pick != 8'd0;
    assign grant_segment = issue_ok && !list_candidate && !stream_urgent && segment_candidate != 8'd0;
    assign grant_any = grant_descriptor || grant_segment || grant_stream || grant_bin || grant_header;

    // Select the chosen address
    always_comb begin
        segment_address_pick = 35'd0;
        stream_address_pick = 35'd0;
        stream_size_pick = 3'd0;
        stream_after_pick = 6'd0;
        for (int c = 0; c < 8; c++) begin
            if (segment_pick[c]) begin
                segment_address_pick = segment_address_pick | seg_address[35 * c +: 35];
            end
            if (stream_pick[c]) begin
                stream_address_pick = stream_address_pick | stream_address[c];
                stream_size_pick = stream_size_pick | stream_size[c];
                stream_after_pick = stream_after_pick | stream_after[c];
            end
        end
    end

    always_comb begin
        if (grant_descriptor) begin
            grant_address = descriptor_ar_address_q;
            grant_id = ID_DESCRIPTOR;
        end else if (grant_bin) begin
            grant_address = bin_address_q;
            grant_id = ID_LIST;
        end else if (grant_header) begin
            grant_address = header_fetch_q;
            grant_id = ID_LIST;
        end else if (grant_stream) begin
            grant_address = stream_address_pick;
            grant_id = ID_STREAM;
        end else begin
            grant_address = segment_address_pick;
            grant_id = ID_SEGMENT;
        end
    end

    // Rotate the pointers and space each core's grants
    always_ff @(posedge clk) begin
        if (clear) begin
            segment_pointer_q <= 3'd0;
            stream_pointer_q <= 3'd0;
            seg_grant_q <= 8'd0;
        end else begin
            if (grant_segment) begin
                segment_pointer_q <= segment_core + 3'd1;
            end
            if (grant_stream) begin
                stream_pointer_q <= stream_core + 3'd1;
            end
            seg_grant_q <= grant_segment ? segment_pick : 8'd0;
        end
    end

    // A core's segment beats must arrive at least four cycles apart even
    // when L2 returns a backlog back to back, so a core waits for three
    // other reads as well as four cycles, or for eight cycles alone.
    always_ff @(posedge clk) begin
        for (int c = 0; c < 8; c++) begin
            if (clear) begin
                segment_age_q[c] <= 3'd7;
                segment_gap_q[c] <= 2'd3;
            end else if (grant_segment && segment_pick[c]) begin
                segment_age_q[c] <= 3'd0;
                segment_gap_q[c] <= 2'd0;
            end else begin
                if (segment_age_q[c] != 3'd7) begin
                    segment_age_q[c] <= segment_age_q[c] + 3'd1;
                end
                if (grant_any && segment_gap_q[c] != 2'd3) begin
                    segment_gap_q[c] <= segment_gap_q[c] + 2'd1;
                end
            end
        end
    end

    assign seg_grant = seg_grant_q;

    // Pace stream reads to the parser
    // A stream read goes out only once the parse of the last one would have
    // begun, had the beats returned at once, so the parse buffer holds at
    // most the beat being parsed and the next. Two records of margin cover
    // a beat that returns a cycle later than the one after it and the
    // cycles from the port to the parse buffer; with none, three beats
    // granted after an idle parser met in the buffer and axi_rready fell.
    assign pacing_add = {2'b00, stream_size_pick};

    // The flags for the next cycle are compared without this cycle's grant,
    // and a grant clears them for one cycle.
    assign pacing_down = (pacing_q != 5'd0) ? pacing_q - 5'd1 : 5'd0;

    always_ff @(posedge clk) begin
        if (clear) begin
            pacing_q <= 5'd0;
            pacing_last_q <= 3'd0;
            pacing_ok_q <= 1'b1;
            pacing_urgent_q <= 1'b1;
            pacing_early_q <= 1'b1;
        end else begin
            pacing_q <= pacing_down + (grant_stream ? pacing_add : 5'd0);
            if (grant_stream) begin
                pacing_last_q <= stream_size_pick;
            end
            pacing_ok_q <= !grant_stream && (pacing_down == 5'd0 || pacing_down + 5'd2 <= {2'b00, pacing_last_q});
            pacing_urgent_q <= !grant_stream && pacing_down <= 5'd1;
            pacing_early_q <= !grant_stream && pacing_down <= 5'd3;
        end
    end

    // Reserve job-queue entries for each stream beat
    // queue_free shows a push two cycles after it, so a push leaves the
    // reservation one cycle after job_push.
    always_ff @(posedge clk) begin
        if (clear) begin
            job_push_late_q <= 8'd0;
        end else begin
            job_push_late_q <= job_push_q;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 8; c++) begin
            if (clear) begin
                reserved_q[c] <= 5'd0;
            end else begin
                reserved_q[c] <= reserved_q[c] + ((grant_stream && stream_pick[c]) ? {2'b00, stream_size_pick} : 5'd0) - 5'(job_push_late_q[c]);
            end
        end
    end

    // Decide each core's stream readiness a cycle ahead
    // A core granted in this cycle sits out the next one, because its bin
    // state and reservation change with the grant.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            stream_ready_next[c] = stream_has[c]
                                 && !(grant_stream && stream_pick[c])
                                 && table_registered_q[stream_parity_of[c]]
                                 && {1'b0, queue_free[5 * c +: 5]} >= {1'b0, reserved_q[c]} + 6'd4;
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            stream_ready_q <= 8'd0;
        end else begin
            stream_ready_q <= stream_ready_next;
        end
    end

    // Count reads in flight
    assign outstanding_next = outstanding_q + 7'(grant_any) - 7'(port_valid);

    always_ff @(posedge clk) begin
        if (clear) begin
            outstanding_q <= 7'd0;
        end else begin
            outstanding_q <= outstanding_next;
        end
    end

    // Open the request clock a cycle ahead of any work
    always_ff @(posedge clk) begin
        request_enable_q <= reset
                          || spare_valid_q
                          || grant_any
                          || pending_q
                          || accept_now
                          || seg_request != 8'd0
                          || descriptor_ar_left_q != 5'd0
                          || core_bin_valid_q != 16'd0
                          || bin_fetch_left_q != 16'd0
                          || (running && !header_valid_q && !last_header_q);
    end

    clock_gate u_request_gate (
        .clk       (clk),
        .enable    (request_enable_q),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    // Drive the read address from its register, with one spare behind it
    // arready reaches only these load enables, never the arbiter.
    assign address_free = !arvalid_q || axi_arready;

    always_ff @(posedge clk) begin
        if (clear) begin
            arvalid_q <= 1'b0;
            spare_valid_q <= 1'b0;
        end else begin
            if (address_free) begin
                arvalid_q <= spare_valid_q || grant_any;
            end
            spare_valid_q <= !address_free && (spare_valid_q || grant_any);
        end
    end

    always_ff @(posedge request_clk) begin
        if (address_free && spare_valid_q) begin
            araddr_q <= spare_address_q;
            arid_q <= spare_id_q;
        end else if (address_free && grant_any) begin
            araddr_q <= grant_address;
            arid_q <= grant_id;
        end
        if (!address_free && grant_any) begin
            spare_address_q <= grant_address;
            spare_id_q <= grant_id;
        end
    end

    assign axi_arvalid = arvalid_q;
    assign axi_araddr = {araddr_q, 5'd0};
    assign axi_arid = {4'd0, arid_q};
    assign axi_arlen = 8'd0;
    assign axi_arsize = 3'd5;
    assign axi_arburst = 2'd1;
    assign axi_arcache = 4'b0011;
    assign axi_arprot = 3'b000;

    // Core numbers of segment and stream reads

    // Open the FIFO clock while a core asks for a read
    // A segment grant needs a segment request and a stream grant a core
    // ready to stream, so no write meets a closed gate.
    logic fifo_enable;
    logic fifo_clk;

    assign fifo_enable = reset || seg_request != 8'd0 || stream_ready_q != 8'd0;

    clock_gate u_fifo_gate (
        .clk       (clk),
        .enable    (fifo_enable),
        .scan_en   (scan_en),
        .gated_clk (fifo_clk)
    );

    // Keep the core of each read in issue order
    assign segment_read_next = segment_read_q + 6'(segment_pop);

    always_ff @(posedge clk) begin
        if (clear) begin
            segment_write_q <= 6'd0;
            segment_read_q <= 6'd0;
        end else begin
            segment_write_q <= segment_write_q + 6'(grant_segment);
            segment_read_q <= segment_read_next;
        end
    end

    always_ff @(posedge fifo_clk) begin
        if (grant_segment) begin
            segment_fifo_q[segment_write_q] <= segment_core;
        end
    end

    // Register the head, bypassing a write into an empty FIFO
    always_ff @(posedge clk) begin
        if (grant_segment && segment_write_q == segment_read_next) begin
            segment_head_q <= segment_core;
        end else begin
            segment_head_q <= segment_fifo_q[segment_read_next];
        end
    end

    assign stream_push_value = {stream_core, stream_slot[stream_core]};
    assign stream_read_next = stream_read_q + 4'(stream_pop);

    always_ff @(posedge clk) begin
        if (clear) begin
            stream_write_q <= 4'd0;
            stream_read_q <= 4'd0;
            stream_count_q <= 5'd0;
            stream_room_left_q <= 1'b1;
        end else begin
            stream_write_q <= stream_write_q + 4'(grant_stream);
            stream_read_q <= stream_read_next;
            stream_count_q <= stream_count_after + 5'(grant_stream);
            stream_room_left_q <= grant_stream ? stream_count_after < 5'd15 : stream_count_after != 5'd16;
        end
    end

    assign stream_count_after = stream_count_q - 5'(stream_pop);

    always_ff @(posedge fifo_clk) begin
        if (grant_stream) begin
            stream_fifo_q[stream_write_q] <= stream_push_value;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_stream && stream_write_q == stream_read_next) begin
            stream_head_q <= stream_push_value;
        end else begin
            stream_head_q <= stream_fifo_q[stream_read_next];
        end
    end

    // Descriptor reads

    // Open the pass clock when a pass may open or a descriptor read may go out
    // The first term keeps the flag and counter terms of open_now and leaves
    // out its checks of the bin buffer.
    logic open_enable;
    logic open_clk;

    assign open_enable = reset
                      || (header_valid_q && !header_opened_q && scan_left_q == 6'd0 && desc_left_q == 6'd0
                          && descriptor_ar_left_q == 5'd0 && !table_valid_q[header_parity])
                      || descriptor_candidate;

    clock_gate u_open_gate (
        .clk       (clk),
        .enable    (open_enable),
        .scan_en   (scan_en),
        .gated_clk (open_clk)
    );

    // Issue a pass's descriptor beats, spaced like a core's segment beats
    always_ff @(posedge clk) begin
        if (clear) begin
            descriptor_ar_left_q <= 5'd0;
            descriptor_age_q <= 3'd7;
            descriptor_gap_q <= 2'd3;
        end else begin
            if (open_now) begin
                descriptor_ar_left_q <= 5'((header_draw_count_q + 6'd1) >> 1);
            end else if (grant_descriptor) begin
                descriptor_ar_left_q <= descriptor_ar_left_q - 5'd1;
            end
            if (grant_descriptor) begin
                descriptor_age_q <= 3'd0;
                descriptor_gap_q <= 2'd0;
            end else begin
                if (descriptor_age_q != 3'd7) begin
                    descriptor_age_q <= descriptor_age_q + 3'd1;
                end
                if (grant_any && descriptor_gap_q != 2'd3) begin
                    descriptor_gap_q <= descriptor_gap_q + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge open_clk) begin
        if (open_now) begin
            descriptor_ar_address_q <= header_descriptor_q;
        end else if (grant_descriptor) begin
            descriptor_ar_address_q <= descriptor_ar_address_q + 35'd1;
        end
    end

    // Pass headers

    assign header_draw_field = r_data[15:8];
    assign header_parity = header_number_q[0];

    always_ff @(posedge clk) begin
        if (clear) begin
            header_outstanding_q <= 1'b0;
        end else if (grant_header) begin
            header_outstanding_q <= 1'b1;
        end else if (head_leaves && head_meta_q[6:4] == KIND_HEADER) begin
            header_outstanding_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            header_valid_q <= 1'b0;
            header_opened_q <= 1'b0;
            last_header_q <= 1'b0;
        end else if (start_now) begin
            last_header_q <= 1'b0;
        end else if (header_load_q) begin
            header_valid_q <= 1'b1;
            header_opened_q <= 1'b0;
            last_header_q <= r_data[32];
        end else if (bin_take) begin
            header_valid_q <= 1'b0;
        end else if (open_now) begin
            header_opened_q <= 1'b1;
        end
    end

    // Open the header clock for a header beat or a start
    logic header_enable;
    logic header_clk;

    assign header_enable = reset || header_load_q || cmd_start;

    clock_gate u_header_gate (
        .clk       (clk),
        .enable    (header_enable),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    // Check the header as it is stored
    always_ff @(posedge header_clk) begin
        if (header_load_q) begin
            header_first_draw_q <= r_data[7:0];
            header_draw_count_q <= header_draw_field[5:0];
            header_bin_count_q <= r_data[31:16];
            header_descriptor_q <= r_data[103:69];
            header_segment_q <= r_data[167:131];
            header_base_q <= header_fetch_q;
            header_number_q <= header_count_q;
            if (header_draw_field == 8'd0 || header_draw_field > 8'(HALF_ENTRIES)) begin
                header_error_q <= CODE_DRAW_COUNT;
            end else if (r_data[31:16] == 16'd0 || r_data[63:33] != 31'd0) begin
                header_error_q <= CODE_RESERVED;
            end else begin
                header_error_q <= 4'd0;
            end
        end
    end

    always_ff @(posedge header_clk) begin
        if (start_now) begin
            header_fetch_q <= list_base;
            header_count_q <= 16'd0;
        end else if (header_load_q) begin
            header_fetch_q <= r_data[231:197];
            header_count_q <= header_count_q + 16'd1;
        end
    end

    // Opening a pass

    // Scan the pass's ring of entries until each has been seen free
    // Only an open allocates entries, so an entry seen free stays free.
    assign entry_free_wide = 128'(entry_free);

    always_ff @(posedge clk) begin
        if (clear) begin
            scan_left_q <= 6'd0;
        end else if (header_load_q) begin
            scan_left_q <= header_draw_field[5:0];
        end else if (scan_left_q != 6'd0 && entry_free_wide[scan_pointer_q]) begin
            scan_left_q <= scan_left_q - 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (header_load_q) begin
            scan_pointer_q <= next_tag_q;
        end else if (scan_left_q != 6'd0 && entry_free_wide[scan_pointer_q]) begin
            scan_pointer_q <= (scan_pointer_q == LAST_ENTRY) ? 7'd0 : scan_pointer_q + 7'd1;
        end
    end

    assign open_now = running
                    && !record_error_q
                    && !bin_buffer_fault
                    && header_valid_q
                    && !header_opened_q
                    && header_error_q == 4'd0
                    && scan_left_q == 6'd0
                    && !table_valid_q[header_parity]
                    && desc_left_q == 6'd0
                    && descriptor_ar_left_q == 5'd0;

    assign tag_sum = {1'b0, next_tag_q} + {2'b00, header_draw_count_q};

    always_ff @(posedge clk) begin
        if (clear) begin
            next_tag_q <= 7'd0;
        end else if (open_now) begin
            next_tag_q <= (tag_sum >= {1'b0, ENTRY_COUNT}) ? 7'(tag_sum - {1'b0, ENTRY_COUNT}) : 7'(tag_sum);
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            pass_open_q <= 1'b0;
        end else begin
            pass_open_q <= open_now;
        end
    end

    always_ff @(posedge open_clk) begin
        if (open_now) begin
            pass_first_draw_q <= header_first_draw_q;
            pass_draw_count_q <= header_draw_count_q;
            pass_tag_base_q <= next_tag_q;
        end
    end

    assign pass_open = pass_open_q;
    assign pass_first_draw = pass_first_draw_q;
    assign pass_draw_count = pass_draw_count_q;
    assign pass_tag_base = pass_tag_base_q;

    // Open passes

    assign head_parity = parse_pass_q[0];

    // Mark the oldest pass parsed
    // After an error, every open pass up to the faulty one is marked as it
    // stands. A pass is marked only once the count check of the pass before it
    // has ended, because a check restarted early would never lift the hold on
    // the first record of the pass after.
    assign head_done = fetching
                     && table_valid_q[head_parity]
                     && count_hold_q == 3'd0
                     && (table_parse_left_q[head_parity] == 16'd0 || (stopped && parse_pass_q <= error_pass_q));

    always_ff @(posedge clk) begin
        if (clear) begin
            pass_parsed_q <= 1'b0;
        end else begin
            pass_parsed_q <= head_done;
        end
    end

    assign pass_parsed = pass_parsed_q;

    always_ff @(posedge clk) begin
        if (clear || start_now) begin
            parse_pass_q <= 16'd0;
        end else if (head_done) begin
            parse_pass_q <= parse_pass_q + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            count_hold_q <= 3'd0;
        end else if (head_done) begin
            count_hold_q <= COUNT_HOLD;
        end else if (count_hold_q != 3'd0) begin
            count_hold_q <= count_hold_q - 3'd1;
        end
    end

    // Note when every open pass is registered
    // The scoreboard drops registered_passes the cycle after an open, so
    // the flag is ignored until then.
    always_ff @(posedge clk) begin
        if (clear) begin
            register_wait_q <= 2'd0;
        end else if (open_now) begin
            register_wait_q <= 2'd2;
        end else if (register_wait_q != 2'd0) begin
            register_wait_q <= register_wait_q - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (clear) begin
                table_valid_q[p] <= 1'b0;
                table_registered_q[p] <= 1'b0;
            end else if (open_now && header_parity == 1'(p)) begin
                table_valid_q[p] <= 1'b1;
                table_registered_q[p] <= 1'b0;
            end else begin
                if (head_done && head_parity == 1'(p)) begin
                    table_valid_q[p] <= 1'b0;
                end
                if (register_wait_q == 2'd0 && registered_passes) begin
                    table_registered_q[p] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge open_clk) begin
        for (int p = 0; p < 2; p++) begin
            if (open_now && header_parity == 1'(p)) begin
                table_first_draw_q[p] <= header_first_draw_q;
                table_draw_count_q[p] <= header_draw_count_q;
                table_tag_base_q[p] <= next_tag_q;
                table_tag_wrapped_q[p] <= next_tag_q + TAG_WRAP;
                table_limit_q[p] <= ENTRY_COUNT - next_tag_q;
                table_segment_q[p] <= header_segment_q;
            end
        end
    end

    // Count each pass's bins still to parse
    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (open_now && header_parity == 1'(p)) begin
                table_parse_left_q[p] <= header_bin_count_q;
            end else if (parse_push && parse_bin_last && core_bin_parity_q[parse_bin] == 1'(p)) begin
                table_parse_left_q[p] <= table_parse_left_q[p] - 16'd1;
            end
        end
    end

    // Bin tables

    // Take the next opened pass once the last one's bins are all assigned
    assign bin_take = running && header_valid_q && header_opened_q && bin_offer_left_q == 16'd0 && !pending_q;

    // Open the bin clock for a bin table read, a bin beat, an offer or a load
    // A core load needs pending_q and an accept needs bin_offer_q.
    logic bin_enable;
    logic bin_clk;

    assign bin_enable = reset || bin_take || bin_candidate || bin_load_q || bin_offer_q || pending_q;

    clock_gate u_bin_gate (
        .clk       (clk),
        .enable    (bin_enable),
        .scan_en   (scan_en),
        .gated_clk (bin_clk)
    );

    always_ff @(posedge clk) begin
        if (clear) begin
            bin_fetch_left_q <= 16'd0;
            bin_offer_left_q <= 16'd0;
        end else if (bin_take) begin
            bin_fetch_left_q <= header_bin_count_q;
            bin_offer_left_q <= header_bin_count_q;
        end else begin
            if (grant_bin) begin
                bin_fetch_left_q <= bin_fetch_left_q - {13'd0, bin_fetch_size};
            end
            if (core_load) begin
                bin_offer_left_q <= bin_offer_left_q - 16'd1;
            end
        end
    end

    assign bin_fetch_size = (bin_fetch_left_q > 16'd4) ? 3'd4 : bin_fetch_left_q[2:0];

    always_ff @(posedge bin_clk) begin
        if (bin_take) begin
            bin_first_q <= 1'b1;
            bin_parity_q <= header_parity;
            bin_base_q <= header_base_q;
            bin_draw_count_q <= header_draw_count_q;
            bin_address_q <= header_base_q + 35'd1;
            bin_index_q <= 8'd0;
        end else begin
            if (grant_bin) begin
                bin_address_q <= bin_address_q + 35'd1;
            end
            if (core_load) begin
                bin_index_q <= bin_index_q + 8'd1;
                bin_first_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            bin_outstanding_q <= 1'b0;
        end else if (grant_bin) begin
            bin_outstanding_q <= 1'b1;
        end else if (head_leaves && head_meta_q[6:4] == KIND_BIN) begin
            bin_outstanding_q <= 1'b0;
        end
    end

    always_ff @(posedge bin_clk) begin
        if (grant_bin) begin
            bin_beat_count_q <= bin_fetch_size;
        end
    end

    // Fill the bin buffer from a beat, or shift out an assigned bin
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (clear) begin
                bin_entry_valid_q[k] <= 1'b0;
            end else if (bin_load_q) begin
                bin_entry_valid_q[k] <= 3'(k) < bin_beat_count_q;
            end else if (core_load) begin
                bin_entry_valid_q[k] <= (k < 3) ? bin_entry_valid_q[(k + 1) % 4] : 1'b0;
            end
        end
    end

    always_ff @(posedge bin_clk) begin
        for (int k = 0; k < 4; k++) begin
            if (bin_load_q) begin
                bin_entry_tile_q[k] <= r_data[64 * k +: 16];
                bin_entry_count_q[k] <= r_data[64 * k + 16 +: 6];
                bin_entry_reserved_q[k] <= r_data[64 * k + 22 +: 10] != 10'd0;
                bin_entry_offset_q[k] <= r_data[64 * k + 32 +: 32];
            end else if (core_load && k < 3) begin
                bin_entry_tile_q[k] <= bin_entry_tile_q[(k + 1) % 4];
                bin_entry_count_q[k] <= bin_entry_count_q[(k + 1) % 4];
                bin_entry_reserved_q[k] <= bin_entry_reserved_q[(k + 1) % 4];
                bin_entry_offset_q[k] <= bin_entry_offset_q[(k + 1) % 4];
            end
        end
    end

    // Bin assignment

    // Offer the head bin while its last sequence number fits the window
    assign window_ok = allocated_q + {4'd0, bin_entry_count_q[0]} <= 10'd512;
    assign accept_now = bin_offer_q && bin_accept;
    assign bin_offer_next = running
                          && !record_error_q
                          && bin_entry_valid_q[0]
                          && !bin_reserved_bad
                          && !bin_count_bad
                          && !pending_q
                          && !accept_now
                          && window_ok
                          && waiting_count < WAITING_BINS;

    always_ff @(posedge clk) begin
        if (clear) begin
            bin_offer_q <= 1'b0;
        end else begin
            bin_offer_q <= bin_offer_next;
        end
    end

    assign bin_offer = bin_offer_q;
    assign bin_offer_tile = bin_entry_tile_q[0];
    assign bin_offer_record_count = bin_entry_count_q[0];

    // Allocate the bin's sequence numbers when it is accepted
    always_ff @(posedge clk) begin
        if (clear) begin
            allocated_q <= 10'd0;
            next_seq_q <= 9'd0;
        end else begin
            allocated_q <= allocated_q + (accept_now ? {4'd0, bin_entry_count_q[0]} : 10'd0) - 10'(record_released);
            if (accept_now) begin
                next_seq_q <= next_seq_q + {3'd0, bin_entry_count_q[0]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            pending_q <= 1'b0;
        end else if (accept_now) begin
            pending_q <= 1'b1;
        end else if (core_load) begin
            pending_q <= 1'b0;
        end
    end

    always_ff @(posedge bin_clk) begin
        if (accept_now) begin
            pending_core_q <= bin_core;
            pending_seq_q <= next_seq_q;
        end
    end

    // Hold the first record of a pass until the pass before is checked
    // The hold is set when the pass's first bin is assigned and the count
    // check of the pass before has not yet passed, and it lifts when that
    // check ends without a count error. After one, the record never issues.
    logic       hold_valid_q;
    logic [8:0] hold_seq_q;
    logic       check_passing;
    logic       checked_before;

    assign check_passing = count_hold_q == 3'd1 && error_code_q != CODE_TILE_COUNT && !count_error;
    assign checked_before = head_parity == bin_parity_q && (count_hold_q == 3'd0 || check_passing);

    always_ff @(posedge clk) begin
        if (clear) begin
            hold_valid_q <= 1'b0;
        end else if (accept_now && bin_first_q) begin
            hold_valid_q <= !checked_before;
        end else if (check_passing) begin
            hold_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge bin_clk) begin
        if (accept_now && bin_first_q) begin
            hold_seq_q <= next_seq_q;
        end
    end

    assign issue_hold = hold_valid_q;
    assign issue_hold_seq = hold_seq_q;

    // Load the assigned bin into a free place of its core
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            older_index[c] = {3'(c), older_q[c]};
            newer_index[c] = {3'(c), !older_q[c]};
            older_valid[c] = older_q[c] ? core_bin_valid_q[2 * c + 1] : core_bin_valid_q[2 * c];
            newer_valid[c] = older_q[c] ? core_bin_valid_q[2 * c] : core_bin_valid_q[2 * c + 1];
            older_started[c] = older_q[c] ? core_bin_started_q[2 * c + 1] : core_bin_started_q[2 * c];
        end
    end

    assign load_index = older_valid[pending_core_q] ? newer_index[pending_core_q] : older_index[pending_core_q];
    assign core_load = running && !record_error_q && pending_q && !newer_valid[pending_core_q];
    assign load_address = bin_base_q + {3'd0, bin_entry_offset_q[0]};

    // Stream the older bin first, then the newer
    always_comb begin
        waiting_count = 4'd0;
        for (int c = 0; c < 8; c++) begin
            logic older_wants;
            logic newer_wants;
            older_wants = older_q[c] ? core_bin_valid_q[2 * c + 1] && core_bin_request_left_q[2 * c + 1] != 6'd0
                                     : core_bin_valid_q[2 * c] && core_bin_request_left_q[2 * c] != 6'd0;
            newer_wants = older_q[c] ? core_bin_valid_q[2 * c] && core_bin_request_left_q[2 * c] != 6'd0
                                     : core_bin_valid_q[2 * c + 1] && core_bin_request_left_q[2 * c + 1] != 6'd0;
            stream_slot[c] = older_wants ? older_q[c] : !older_q[c];
            waiting_count = waiting_count + 4'(older_wants && newer_valid[c]);
            stream_has[c] = older_wants || newer_wants;
            stream_parity_of[c] = stream_slot[c] ? core_bin_parity_q[2 * c + 1] : core_bin_parity_q[2 * c];
            stream_left[c] = stream_slot[c] ? core_bin_request_left_q[2 * c + 1] : core_bin_request_left_q[2 * c];
            stream_after[c] = (stream_left[c] > 6'd4) ? stream_left[c] - 6'd4 : 6'd0;
            stream_size[c] = (stream_left[c] > 6'd4) ? 3'd4 : 3'(stream_left[c]);
            stream_address[c] = stream_slot[c] ? core_bin_address_q[2 * c + 1] : core_bin_address_q[2 * c];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            if (clear) begin
                core_bin_valid_q[i] <= 1'b0;
                core_bin_started_q[i] <= 1'b0;
            end else if (core_load && load_index == 4'(i)) begin
                core_bin_valid_q[i] <= 1'b1;
                core_bin_started_q[i] <= 1'b0;
            end else begin
                if (parse_push && parse_bin_last && parse_bin == 4'(i)) begin
                    core_bin_valid_q[i] <= 1'b0;
                end
                if (start_pick != 8'd0 && start_index == 4'(i)) begin
                    core_bin_started_q[i] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 8; c++) begin
            if (clear) begin
                older_q[c] <= 1'b0;
            end else if (parse_push && parse_bin_last && parse_core == 3'(c)) begin
                older_q[c] <= !older_q[c];
            end
        end
    end

    // Open each core's bin clock for a load, a parse, a stream grant or an
    // address write-back of that core
    // A load needs pending_q, a parse a beat at the head of the parse
    // buffer, and a stream grant the core's registered stream readiness.
    logic [7:0] core_enable;
    logic [7:0] core_clk;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            core_enable[c] = reset
                           || (pending_q && pending_core_q == 3'(c))
                           || (parse_present && parse_core == 3'(c))
                           || stream_ready_q[c]
                           || (writeback_valid_q && writeback_index_q[3:1] == 3'(c));
        end
    end

    for (genvar c = 0; c < 8; c++) begin : g_core_gate
        clock_gate u_gate (
            .clk       (clk),
            .enable    (core_enable[c]),
            .scan_en   (scan_en),
            .gated_clk (core_clk[c])
        );
    end

    for (genvar i = 0; i < 16; i++) begin : g_core_bin
        logic [8:0]  seq_q;
        logic [5:0]  parse_left_q;
        logic [5:0]  request_left_q;
        logic        parity_q;
        logic [15:0] tile_q;
        logic [34:0] address_q;

        always_ff @(posedge core_clk[i / 2]) begin
            if (core_load && load_index == 4'(i)) begin
                seq_q <= pending_seq_q;
                parse_left_q <= bin_entry_count_q[0];
                request_left_q <= bin_entry_count_q[0];
                parity_q <= bin_parity_q;
                tile_q <= bin_entry_tile_q[0];
            end else begin
                if (parse_push && parse_bin == 4'(i)) begin
                    seq_q <= parse_seq + 9'd1;
                    parse_left_q <= parse_left - 6'd1;
                end
                if (grant_stream && stream_pick[i / 2] && stream_slot[i / 2] == 1'(i % 2)) begin
                    request_left_q <= stream_after_pick;
                end
            end
        end

        // Advance the stream address a cycle after its grant
        // The core sits out that cycle, so the old address is never read twice.
        always_ff @(posedge core_clk[i / 2]) begin
            if (core_load && load_index == 4'(i)) begin
                address_q <= load_address;
            end else if (writeback_valid_q && writeback_index_q == 4'(i)) begin
                address_q <= writeback_address_q + 35'd1;
            end
        end

        assign core_bin_seq_q[i] = seq_q;
        assign core_bin_parse_left_q[i] = parse_left_q;
        assign core_bin_request_left_q[i] = request_left_q;
        assign core_bin_parity_q[i] = parity_q;
        assign core_bin_tile_q[i] = tile_q;
        assign core_bin_address_q[i] = address_q;
    end

    // Note each stream grant for the address write-back
    always_ff @(posedge clk) begin
        if (clear) begin
            writeback_valid_q <= 1'b0;
        end else begin
            writeback_valid_q <= grant_stream;
        end
    end

    always_ff @(posedge request_clk) begin
        if (grant_stream) begin
            writeback_index_q <= {stream_core, stream_slot[stream_core]};
            writeback_address_q <= stream_address_pick;
        end
    end

    // Announce each core's older bin before its first record
    // The older bin becomes current only after the last record of the bin
    // before it was pushed, so bin_start never overtakes a record.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            start_candidate[c] = running && older_valid[c] && !older_started[c];
        end
    end

    assign start_pick = start_candidate & (~start_candidate + 8'd1);
    assign start_index = older_index[encode(start_pick)];

    always_ff @(posedge clk) begin
        if (clear) begin
            bin_start_q <= 8'd0;
        end else begin
            bin_start_q <= start_pick;
        end
    end

    always_ff @(posedge output_clk) begin
        if (start_pick != 8'd0) begin
            bin_tile_q <= core_bin_tile_q[start_index];
            bin_segment_base_q <= table_segment_q[core_bin_parity_q[start_index]];
        end
    end

    assign bin_start = bin_start_q;
    assign bin_tile = bin_tile_q;
    assign bin_segment_base = bin_segment_base_q;

    // Show each core's outstanding fetch work to the distributor
    always_ff @(posedge clk) begin
        for (int c = 0; c < 8; c++) begin
            if (clear) begin
                core_reads_pending_q[c] <= 1'b0;
            end else begin
                core_reads_pending_q[c] <= core_bin_valid_q[2 * c]
                                        || core_bin_valid_q[2 * c + 1]
                                        || (pending_q && pending_core_q == 3'(c))
                                        || reserved_q[c] != 5'd0;
            end
        end
    end

    assign core_reads_pending = core_reads_pending_q;

    // Parse buffer

    // Look up the pass of the beat being stored
    assign load_parity = core_bin_parity_q[head_meta_q[3:0]];
    assign load_first_draw = table_first_draw_q[load_parity];
    assign load_draw_count = table_draw_count_q[load_parity];
    assign load_limit = table_limit_q[load_parity];

    // Check the four records of the beat and find their tag offsets
    always_comb begin
        logic [7:0] difference;
        for (int k = 0; k < 4; k++) begin
            difference = r_data[64 * k +: 8] - load_first_draw;
            load_offset[k] = difference[5:0];
            load_inside[k] = difference < {2'b00, load_draw_count};
            load_wrap[k] = {1'b0, difference[5:0]} >= load_limit;
            load_format[k] = r_data[64 * k + 8 +: 4] != 4'd0 && r_data[64 * k + 36 +: 28] == 28'd0;
        end
    end

    // Store the records in the free half, behind that half's own gate
    for (genvar s = 0; s < 2; s++) begin : g_parse_half
        logic             half_enable;
        logic             half_clk;
        logic [3:0][7:0]  draw_q;
        logic [3:0][3:0]  word_count_q;
        logic [3:0][23:0] word_offset_q;
        logic [3:0][5:0]  offset_q;
        logic [3:0]       inside_q;
        logic [3:0]       wrap_q;
        logic [3:0]       format_q;
        logic [2:0]       core_q;

        assign half_enable = reset || (stream_load_q && parse_write_q == 1'(s));

        clock_gate u_gate (
            .clk       (clk),
            .enable    (half_enable),
            .scan_en   (scan_en),
            .gated_clk (half_clk)
        );

        always_ff @(posedge half_clk) begin
            if (stream_load_q && parse_write_q == 1'(s)) begin
                for (int k = 0; k < 4; k++) begin
                    draw_q[k] <= r_data[64 * k +: 8];
                    word_count_q[k] <= r_data[64 * k + 8 +: 4];
                    word_offset_q[k] <= r_data[64 * k + 12 +: 24];
                    offset_q[k] <= load_offset[k];
                    inside_q[k] <= load_inside[k];
                    wrap_q[k] <= load_wrap[k];
                    format_q[k] <= load_format[k];
                end
                core_q <= head_meta_q[3:1];
            end
        end

        assign record_draw_q[4 * s +: 4] = draw_q;
        assign record_word_count_q[4 * s +: 4] = word_count_q;
        assign record_word_offset_q[4 * s +: 4] = word_offset_q;
        assign record_offset_q[4 * s +: 4] = offset_q;
        assign record_inside_q[4 * s +: 4] = inside_q;
        assign record_wrap_q[4 * s +: 4] = wrap_q;
        assign record_format_q[4 * s +: 4] = format_q;
        assign parse_slot_core_q[s] = core_q;
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (clear) begin
                parse_slot_valid_q[s] <= 1'b0;
            end else if (stream_load_q && parse_write_q == 1'(s)) begin
                parse_slot_valid_q[s] <= 1'b1;
            end else if (parse_pop && parse_read_q == 1'(s)) begin
                parse_slot_valid_q[s] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            parse_write_q <= 1'b0;
            parse_read_q <= 1'b0;
            parse_record_q <= 2'd0;
        end else begin
            if (stream_load_q) begin
                parse_write_q <= !parse_write_q;
            end
            if (parse_pop) begin
                parse_read_q <= !parse_read_q;
                parse_record_q <= 2'd0;
            end else if (parse_advance) begin
                parse_record_q <= parse_record_q + 2'd1;
            end
        end
    end

    // Predict room for a stream beat in the next cycle
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            parse_after[s] = (parse_slot_valid_q[s] && !(parse_pop && parse_read_q == 1'(s)))
                           || (stream_load_q && parse_write_q == 1'(s));
        end
    end

    assign stream_space_next = parse_after != 2'b11;

    // Parser

    // Parse one record a cycle from the older bin of the beat's core
    // Records of the next pass may go ahead of the current pass's end.
    assign parse_core = parse_slot_core_q[parse_read_q];
    assign parse_bin = older_index[parse_core];
    assign parse_record = {parse_read_q, parse_record_q};
    assign parse_present = parse_slot_valid_q[parse_read_q];
    assign parse_parity = core_bin_parity_q[parse_bin];

    // Open the output clock while a beat waits to be parsed or a bin to start
    // A parse, a record fault and a bin start need one of these.
    assign output_enable = reset || parse_present || start_candidate != 8'd0;

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_enable),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    // Drop what lies behind a faulty record, and stall on the rest
    assign parse_drop = running && record_error_q && !classify_q && parse_present && !ahead_q[parse_bin];
    assign parse_go = running
                    && parse_present
                    && (!record_error_q || (!classify_q && ahead_q[parse_bin]))
                    && core_bin_valid_q[parse_bin]
                    && core_bin_started_q[parse_bin];
    assign parse_good = record_inside_q[parse_record] && record_format_q[parse_record];
    assign parse_push = parse_go && parse_good;
    assign record_error_now = parse_go && !parse_good;
    assign parse_seq = core_bin_seq_q[parse_bin];
    assign parse_left = core_bin_parse_left_q[parse_bin];
    assign parse_bin_last = parse_left == 6'd1;
    assign parse_beat_last = parse_record_q == 2'd3 || parse_bin_last;
    assign parse_advance = parse_push;
    assign parse_pop = parse_drop || (parse_push && parse_beat_last);

    assign parse_tag_value = {1'b0, record_offset_q[parse_record]}
                           + (record_wrap_q[parse_record] ? table_tag_wrapped_q[parse_parity] : table_tag_base_q[parse_parity]);

    always_ff @(posedge clk) begin
        if (clear) begin
            job_push_q <= 8'd0;
            parse_valid_q <= 1'b0;
        end else begin
            job_push_q <= parse_push ? (8'd1 << parse_core) : 8'd0;
            parse_valid_q <= parse_push;
        end
    end

    always_ff @(posedge output_clk) begin
        if (parse_push) begin
            job_seq_q <= parse_seq;
            job_tag_q <= parse_tag_value;
            job_draw_q <= record_draw_q[parse_record];
            job_word_count_q <= record_word_count_q[parse_record];
            job_word_offset_q <= record_word_offset_q[parse_record];
        end
    end

    assign job_push = job_push_q;
    assign job_seq = job_seq_q;
    assign job_tag = job_tag_q;
    assign job_draw = job_draw_q;
    assign job_word_count = job_word_count_q;
    assign job_word_offset = job_word_offset_q;
    assign parse_valid = parse_valid_q;
    assign parse_tag = job_tag_q;

    // Status

    assign flush = flush_q;
    assign replay_state = state_q;
    assign error_code = error_code_q;
    assign error_pass = error_pass_q;
    assign error_index = error_index_q;

endmodule
