// Segment prefetcher

module segment_prefetcher (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         core_clock_enable,
    input  logic         flush,
    input  logic         bin_start,
    input  logic [15:0]  bin_tile,
    input  logic [36:0]  bin_segment_base,
    input  logic         job_push,
    input  logic [8:0]   job_seq,
    input  logic [6:0]   job_tag,
    input  logic [7:0]   job_draw,
    input  logic [3:0]   job_word_count,
    input  logic [23:0]  job_word_offset,
    input  logic         seg_beat,
    input  logic [255:0] r_data,
    input  logic         seg_grant,
    input  logic         issue,
    input  logic         issue_hold,
    input  logic [8:0]   issue_hold_seq,
    output logic         seg_request,
    output logic [34:0]  seg_address,
    output logic [4:0]   queue_free,
    output logic         beat_busy,
    output logic         head_valid,
    output logic [6:0]   head_tag,
    output logic         slice_idle,
    output logic         slice_sending,
    output logic         core_cmd_valid,
    input  logic         core_cmd_ready,
    output logic [63:0]  core_cmd_data
);

    // Slice clock gate
    logic gate_enable_q;
    logic slice_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            gate_enable_q <= 1'b1;
        end else begin
            gate_enable_q <= core_clock_enable;
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable_q),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
    );

    logic clear;

    assign clear = reset | flush;

    // Register the pushed job at the boundary
    logic        push_q;
    logic [8:0]  push_seq_q;
    logic [6:0]  push_tag_q;
    logic [7:0]  push_draw_q;
    logic [3:0]  push_count_q;
    logic [23:0] push_offset_q;

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            push_q <= 1'b0;
        end else begin
            push_q <= job_push;
        end
    end

    always_ff @(posedge slice_clk) begin
        if (job_push) begin
            push_seq_q <= job_seq;
            push_tag_q <= job_tag;
            push_draw_q <= job_draw;
            push_count_q <= job_word_count;
            push_offset_q <= job_word_offset;
        end
    end

    // Current bin
    logic [36:0] bin_base_q;
    logic [2:0]  push_slot_q;
    logic        bin_has_jobs_q;
    logic [15:0] tile_table_q [8];
    logic [2:0]  new_slot;

    // Count a job still in the push register for the old bin
    assign new_slot = (bin_has_jobs_q | push_q) ? push_slot_q + 3'd1 : push_slot_q;

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            push_slot_q <= 3'd0;
            bin_has_jobs_q <= 1'b0;
        end else if (bin_start) begin
            push_slot_q <= new_slot;
            bin_has_jobs_q <= 1'b0;
        end else if (push_q) begin
            bin_has_jobs_q <= 1'b1;
        end
    end

    always_ff @(posedge slice_clk) begin
        if (bin_start) begin
            bin_base_q <= bin_segment_base;
            tile_table_q[new_slot] <= bin_tile;
        end
    end

    // Job queue pointers and counts
    localparam int QUEUE_DEPTH = 20;
    localparam logic [4:0] QUEUE_LAST = 5'(QUEUE_DEPTH - 1);
    logic [4:0] tail_q;
    logic [4:0] head_q;
    logic [4:0] plan_q;
    logic [4:0] occupancy_q;
    logic [4:0] unplanned_q;
    logic       issue_accept;
    logic       plan_now;

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            tail_q <= 5'd0;
            head_q <= 5'd0;
            plan_q <= 5'd0;
            occupancy_q <= 5'd0;
            unplanned_q <= 5'd0;
        end else begin
            if (push_q) begin
                tail_q <= (tail_q == QUEUE_LAST) ? 5'd0 : tail_q + 5'd1;
            end
            if (issue_accept) begin
                head_q <= (head_q == QUEUE_LAST) ? 5'd0 : head_q + 5'd1;
            end
            if (plan_now) begin
                plan_q <= (plan_q == QUEUE_LAST) ? 5'd0 : plan_q + 5'd1;
            end
            occupancy_q <= occupancy_q + {4'd0, push_q} - {4'd0, issue_accept};
            unplanned_q <= unplanned_q + {4'd0, push_q} - {4'd0, plan_now};
        end
    end

    // Beat address ring of the unplanned jobs, twelve deep
    logic [3:0] beat_write_q;
    logic [3:0] beat_read_q;

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            beat_write_q <= 4'd0;
            beat_read_q <= 4'd0;
        end else begin
            if (push_q) begin
                beat_write_q <= (beat_write_q == 4'd11) ? 4'd0 : beat_write_q + 4'd1;
            end
            if (plan_now) begin
                beat_read_q <= (beat_read_q == 4'd11) ? 4'd0 : beat_read_q + 4'd1;
            end
        end
    end

    // Job entries
    logic [8:0]  entry_seq_q [QUEUE_DEPTH];
    logic [6:0]  entry_tag_q [QUEUE_DEPTH];
    logic [7:0]  entry_draw_q [QUEUE_DEPTH];
    logic [3:0]  entry_count_q [QUEUE_DEPTH];
    logic [1:0]  entry_word_q [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] entry_first_q;
    logic [QUEUE_DEPTH-1:0] entry_shared_q;
    logic [34:0] entry_beat_q [12];
    logic [36:0] push_address;
    logic        plan_shares;

    assign push_address = bin_base_q + {13'd0, push_offset_q};

    // Write a pushed job at the tail
    always_ff @(posedge slice_clk) begin
        if (push_q) begin
            entry_seq_q[tail_q] <= push_seq_q;
            entry_tag_q[tail_q] <= push_tag_q;
            entry_draw_q[tail_q] <= push_draw_q;
            entry_count_q[tail_q] <= push_count_q;
            entry_word_q[tail_q] <= push_address[1:0];
            entry_first_q[tail_q] <= !bin_has_jobs_q;
            entry_beat_q[beat_write_q] <= push_address[36:2];
        end
        if (plan_now) begin
            entry_shared_q[plan_q] <= plan_shares;
        end
    end

    // Ring pointers
    logic [6:0] alloc_q;
    logic [6:0] written_q;
    logic [8:0] read_pointer_q;
    logic [6:0] last_slot_q;
    logic [8:0] reserved_words;
    logic       ring_space;

    assign reserved_words = {alloc_q, 2'b00} - read_pointer_q;
    assign ring_space = reserved_words <= 9'd252;

    // Fetch planner
    logic [34:0] last_beat_q;
    logic [1:0]  last_high_q;
    logic        last_valid_q;
    logic [2:0]  remaining_q;
    logic        reuse_q;
    logic        seg_request_q;
    logic [34:0] plan_beat_q;
    logic [1:0]  plan_word_q;
    logic [3:0]  plan_count_q;
    logic        plan_first_q;
    logic        plan_ready_q;
    logic [4:0]  plan_end;
    logic [2:0]  plan_beats;
    logic        request_free;
    logic        alloc_now;

    // Copy the next job to plan every cycle, valid when the pointer stood still
    always_ff @(posedge slice_clk) begin
        plan_beat_q <= entry_beat_q[beat_read_q];
        plan_word_q <= entry_word_q[plan_q];
        plan_count_q <= entry_count_q[plan_q];
        plan_first_q <= entry_first_q[plan_q];
    end

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            plan_ready_q <= 1'b0;
        end else begin
            plan_ready_q <= (unplanned_q != 5'd0) & !plan_now;
        end
    end

    assign plan_end = {3'd0, plan_word_q} + {1'b0, plan_count_q} - 5'd1;

    // Share the last beat only inside a bin and only past its used words
    assign plan_shares = last_valid_q & !plan_first_q & (plan_beat_q == last_beat_q) & (plan_word_q > last_high_q);
    assign plan_beats = plan_end[4:2] + 3'd1 - {2'd0, plan_shares};

    // Plan the next job once the last request is taken
    assign request_free = !seg_request_q | seg_grant;
    assign plan_now = (remaining_q == 3'd0) & plan_ready_q & request_free;
    assign alloc_now = (remaining_q != 3'd0) & request_free & ring_space;

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            remaining_q <= 3'd0;
            reuse_q <= 1'b0;
            last_valid_q <= 1'b0;
            seg_request_q <= 1'b0;
            alloc_q <= 7'd0;
        end else begin
            if (plan_now) begin
                remaining_q <= plan_beats;
                reuse_q <= !plan_shares;
                last_valid_q <= 1'b1;
            end else if (alloc_now) begin
                remaining_q <= remaining_q - 3'd1;
                reuse_q <= 1'b0;
            end

            // Reserve four ring words, then request the beat
            if (alloc_now) begin
                alloc_q <= alloc_q + 7'd1;
                seg_request_q <= 1'b1;
            end else if (seg_grant) begin
                seg_request_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge slice_clk) begin
        if (plan_now) begin
            last_high_q <= plan_end[1:0];
            if (!plan_shares) begin
                last_beat_q <= plan_beat_q;
            end
        end else if (alloc_now && !reuse_q) begin
            last_beat_q <= last_beat_q + 35'd1;
        end
    end

    assign seg_request = seg_request_q;
    assign seg_address = last_beat_q;

    // Beat write buffer
    logic         write_valid_q;
    logic [1:0]   write_word_q;
    logic [255:0] write_buffer_q;
    logic         beat_busy_q;

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            write_valid_q <= 1'b0;
            write_word_q <= 2'd0;
            written_q <= 7'd0;
            beat_busy_q <= 1'b0;
        end else begin
            if (seg_beat) begin
                write_valid_q <= 1'b1;
                write_word_q <= 2'd0;
            end else if (write_valid_q) begin
                write_valid_q <= write_word_q != 2'd3;
                write_word_q <= write_word_q + 2'd1;
            end
            if (write_valid_q && write_word_q == 2'd3) begin
                written_q <= written_q + 7'd1;
            end

            // Busy while a beat in the next cycle would be lost
            beat_busy_q <= seg_beat | (write_valid_q & !write_word_q[1]);
        end
    end

    // Shift the next word down after each write
    always_ff @(posedge slice_clk) begin
        if (seg_beat) begin
            write_buffer_q <= r_data;
        end else if (write_valid_q) begin
            write_buffer_q[191:0] <= write_buffer_q[255:64];
        end
    end

    assign beat_busy = beat_busy_q;

    // Output tokens and buffer
    logic [3:0]  words_left_q;
    logic        stage1_valid_q;
    logic        stage1_header_q;
    logic        stage2_valid_q;
    logic        stage2_header_q;
    logic [1:0]  buffer_count_q;
    logic [1:0]  buffer_write_q;
    logic [1:0]  buffer_read_q;
    logic [63:0] buffer_data_q [3];
    logic        out_valid_q;
    logic [63:0] out_data_q;
    logic [43:0] header_q;
    logic [63:0] read_data;
    logic [2:0]  tokens_held;
    logic        credit;
    logic        read_now;

    assign tokens_held = {1'b0, buffer_count_q} + {2'd0, out_valid_q} + {2'd0, stage1_valid_q} + {2'd0, stage2_valid_q};
    assign credit = tokens_held <= 3'd3;

    // Read the ring when no beat is being written
    assign read_now = (words_left_q != 4'd0) & !write_valid_q & credit;

    // Ring SRAM
    logic        sram_enable;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;

    assign sram_enable = write_valid_q | read_now;
    assign sram_address = write_valid_q ? {written_q[5:0], write_word_q} : read_pointer_q[7:0];
    assign sram_write_data = write_buffer_q[63:0];

    sram_256x64 u_sram (
        .clk        (slice_clk),
        .reset      (reset),
        .enable     (sram_enable),
        .write      (write_valid_q),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (read_data)
    );

    // Head of the queue, copied every cycle
    logic [8:0] head_seq_q;
    logic [6:0] head_tag_q;
    logic [7:0] head_draw_q;
    logic [3:0] head_count_q;
    logic [1:0] head_word_q;
    logic       head_first_q;
    logic       head_shared_q;
    logic       head_present_q;
    logic       head_planned_q;

    always_ff @(posedge slice_clk) begin
        head_seq_q <= entry_seq_q[head_q];
        head_tag_q <= entry_tag_q[head_q];
        head_draw_q <= entry_draw_q[head_q];
        head_count_q <= entry_count_q[head_q];
        head_word_q <= entry_word_q[head_q];
        head_first_q <= entry_first_q[head_q];
        head_shared_q <= entry_shared_q[head_q];
    end

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            head_present_q <= 1'b0;
            head_planned_q <= 1'b0;
        end else begin
            head_present_q <= (occupancy_q != 5'd0) & !issue_accept;
            head_planned_q <= (unplanned_q != occupancy_q) & !issue_accept;
        end
    end

    assign head_tag = head_tag_q;

    // Ring slots of the head job
    logic [2:0] issue_slot_q;
    logic [2:0] head_slot;
    logic [2:0] head_span;
    logic [6:0] head_start;
    logic [6:0] head_last;
    logic       head_staged;
    logic       head_held;
    logic       head_valid_q;
    logic       queued_q;
    logic [6:0] head_start_q;
    logic [6:0] head_last_q;

    assign head_slot = head_first_q ? issue_slot_q + 3'd1 : issue_slot_q;
    assign head_span = 3'(({3'd0, head_word_q} + {1'b0, head_count_q} - 5'd1) >> 2);
    assign head_start = head_shared_q ? last_slot_q : last_slot_q + 7'd1;
    assign head_last = head_start + {4'd0, head_span};
    assign head_staged = (written_q - head_last - 7'd1) < 7'd64;

    // Keep back the first record of a pass that the reader holds
    assign head_held = issue_hold & (head_seq_q == issue_hold_seq);

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            head_valid_q <= 1'b0;
        end else begin
            head_valid_q <= head_present_q & head_planned_q & head_staged & !queued_q & !issue_accept & !head_held;
        end
    end

    always_ff @(posedge slice_clk) begin
        head_start_q <= head_start;
        head_last_q <= head_last;
    end

    // The arbiter sees head_valid a cycle late, so it skips a core in the cycle after issuing to it
    assign head_valid = head_valid_q;
    assign issue_accept = issue & head_valid_q;

    // Queue an issued job behind the one being read
    logic [8:0] queued_pointer_q;
    logic [3:0] queued_count_q;
    logic       start_now;

    // Start it once the last word is read, with its header as the next token
    assign start_now = queued_q & (words_left_q == 4'd0) & credit;

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            queued_q <= 1'b0;
            last_slot_q <= 7'h7F;
            issue_slot_q <= 3'h7;
        end else if (issue_accept) begin
            queued_q <= 1'b1;
            last_slot_q <= head_last_q;
            issue_slot_q <= head_slot;
        end else if (start_now) begin
            queued_q <= 1'b0;
        end
    end

    always_ff @(posedge slice_clk) begin
        if (issue_accept) begin
            queued_pointer_q <= {head_start_q, head_word_q};
            queued_count_q <= head_count_q;
        end
    end

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            read_pointer_q <= 9'd0;
            words_left_q <= 4'd0;
        end else if (start_now) begin
            read_pointer_q <= queued_pointer_q;
            words_left_q <= queued_count_q;
        end else if (read_now) begin
            read_pointer_q <= read_pointer_q + 9'd1;
            words_left_q <= words_left_q - 4'd1;
        end
    end

    // An issue never comes within two cycles of a start, so the header waits for its token
    always_ff @(posedge slice_clk) begin
        if (issue_accept) begin
            header_q <= {head_count_q, tile_table_q[head_slot], head_draw_q, head_tag_q, head_seq_q};
        end
    end

    // Follow each token through the SRAM latency
    always_ff @(posedge slice_clk) begin
        if (clear) begin
            stage1_valid_q <= 1'b0;
            stage2_valid_q <= 1'b0;
        end else begin
            stage1_valid_q <= start_now | read_now;
            stage2_valid_q <= stage1_valid_q;
        end
    end

    always_ff @(posedge slice_clk) begin
        stage1_header_q <= start_now;
        stage2_header_q <= stage1_header_q;
    end

    // Output buffer with the port register
    logic [63:0] incoming_data;
    logic        take;
    logic        pass_through;
    logic        buffer_pop;
    logic        buffer_push;

    assign incoming_data = stage2_header_q ? {20'd0, header_q} : read_data;
    assign take = !out_valid_q | core_cmd_ready;
    assign pass_through = take & (buffer_count_q == 2'd0) & stage2_valid_q;
    assign buffer_pop = take & (buffer_count_q != 2'd0);
    assign buffer_push = stage2_valid_q & !pass_through;

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            buffer_count_q <= 2'd0;
            buffer_write_q <= 2'd0;
            buffer_read_q <= 2'd0;
            out_valid_q <= 1'b0;
        end else begin
            buffer_count_q <= buffer_count_q + {1'b0, buffer_push} - {1'b0, buffer_pop};
            if (buffer_push) begin
                buffer_write_q <= (buffer_write_q == 2'd2) ? 2'd0 : buffer_write_q + 2'd1;
            end
            if (buffer_pop) begin
                buffer_read_q <= (buffer_read_q == 2'd2) ? 2'd0 : buffer_read_q + 2'd1;
            end
            if (take) begin
                out_valid_q <= buffer_pop | pass_through;
            end
        end
    end

    // Load the port register on every take and write every token into the free slot,
    // so core_cmd_ready drives only the port register enables and the pointers.
    always_ff @(posedge slice_clk) begin
        if (stage2_valid_q) begin
            buffer_data_q[buffer_write_q] <= incoming_data;
        end
        if (take) begin
            out_data_q <= (buffer_count_q != 2'd0) ? buffer_data_q[buffer_read_q] : incoming_data;
        end
    end

    assign core_cmd_valid = out_valid_q;
    assign core_cmd_data = out_data_q;

    // Registered status for the reader and distributor
    logic [4:0] queue_free_q;
    logic [4:0] issue_room;
    logic [4:0] fetch_room;
    logic       slice_idle_q;

    // Offer at most the twelve unplanned jobs that the beat addresses hold
    assign issue_room = 5'(QUEUE_DEPTH) - occupancy_q - {4'd0, push_q};
    assign fetch_room = 5'd12 - unplanned_q - {4'd0, push_q};

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            queue_free_q <= 5'd0;
            slice_idle_q <= 1'b1;
        end else begin
            queue_free_q <= (fetch_room < issue_room) ? fetch_room : issue_room;
            slice_idle_q <= (occupancy_q == 5'd0) & !job_push & !push_q & (remaining_q == 3'd0) & !seg_request_q
                          & (alloc_q == written_q) & !write_valid_q & !seg_beat & !queued_q & (words_left_q == 4'd0)
                          & !stage1_valid_q & !stage2_valid_q & (buffer_count_q == 2'd0) & !out_valid_q;
        end
    end

    assign queue_free = queue_free_q;
    assign slice_idle = slice_idle_q;

    // Note a tile-job still sending its words
    // A core may complete a tile-job once it has taken the header, so the
    // abort's flush and the end of the replay wait for this flag as well.
    // A flag that a new issue would set is covered by the issued count.
    logic sending_q;

    always_ff @(posedge slice_clk) begin
        if (clear) begin
            sending_q <= 1'b0;
        end else begin
            sending_q <= queued_q | (words_left_q != 4'd0) | stage1_valid_q | stage2_valid_q
                       | (buffer_count_q != 2'd0) | out_valid_q;
        end
    end

    assign slice_sending = sending_q;

    // Interface rules that the other units keep
    // They hold only once the synchronized reset has acted, because from a
    // random start the registers hold any value until then.
    logic reset_applied_q = 1'b0;

    always_ff @(posedge slice_clk) begin
        if (reset) begin
            reset_applied_q <= 1'b1;
        end else if (reset_applied_q) begin
            assert (!(seg_beat && write_valid_q && write_word_q != 2'd3));
            assert (!(seg_beat && alloc_q == written_q));
            assert (!(push_q && (occupancy_q == 5'(QUEUE_DEPTH) || unplanned_q == 5'd12)));
            assert (!(bin_start && job_push));
            assert (!(issue && !head_valid_q));
            assert (!(bin_start && (bin_has_jobs_q || push_q) && occupancy_q != 5'd0
                      && push_slot_q + 3'd1 == head_slot && head_present_q));
        end
    end

endmodule
