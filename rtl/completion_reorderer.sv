// Completion reorderer

module completion_reorderer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         flush,
    input  logic [7:0]   core_cpl_valid,
    output logic [7:0]   core_cpl_ready,
    input  logic [255:0] core_cpl_data,
    output logic         intake_valid,
    output logic [6:0]   cpl_tag,
    output logic [2:0]   cpl_core,
    output logic         record_released,
    input  logic         stream_hold,
    output logic         stream_idle,
    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [63:0]  cpl_data
);

    // Clock gate of the reorderer and the transport
    logic       hold_q;
    logic       flush_pending_q;
    logic       gate_enable_q;
    logic       reorder_clk;
    logic       busy;
    logic [7:0] pin_valid;
    logic       clear;

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_pending_q <= 1'b0;
            gate_enable_q <= 1'b1;
        end else begin
            flush_pending_q <= flush;
            gate_enable_q <= flush | busy | (|pin_valid) | (|core_cpl_ready);
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable_q),
        .scan_en   (scan_en),
        .gated_clk (reorder_clk)
    );

    // A flush that meets a closed gate clears in the next cycle
    assign clear = reset | flush | flush_pending_q;

    // Completion ports
    logic [7:0]  transport_valid;
    logic [31:0] transport_data [8];
    logic [7:0]  picked;
    logic [7:0]  holding;
    logic        active;

    for (genvar c = 0; c < 8; c++) begin : g_port
        completion_port u_port (
            .clk             (clk),
            .gated_clk       (reorder_clk),
            .scan_en         (scan_en),
            .reset           (reset),
            .flush           (flush),
            .clear           (clear),
            .active          (active),
            .core_cpl_valid  (core_cpl_valid[c]),
            .core_cpl_ready  (core_cpl_ready[c]),
            .core_cpl_data   (core_cpl_data[32 * c +: 32]),
            .picked          (picked[c]),
            .transport_valid (transport_valid[c]),
            .transport_data  (transport_data[c]),
            .pin_valid       (pin_valid[c]),
            .holding         (holding[c])
        );
    end

    // Intake in rotation
    logic [2:0]  turn_q;
    logic        intake_valid_q;
    logic [2:0]  intake_core_q;
    logic [31:0] intake_data_q;
    logic [2:0]  buffer_count;
    logic        intake_open;
    logic        pick_valid;
    logic [2:0]  pick_index;
    logic        take_completion;
    logic        write_now;
    logic        buffer_bypass;
    logic [9:0]  read_pointer_q;
    logic [7:0]  writable;
    logic [7:0]  head_ports;
    logic [7:0]  writable_pick;
    logic [7:0]  any_pick;
    logic [7:0]  pick_onehot;
    logic [31:0] pick_data;

    // Count the write or head that leaves the buffer in this cycle
    assign intake_open = (buffer_count + {2'd0, intake_valid_q} - {2'd0, write_now}) <= 3'd3;

    // Prefer the head, then a completion for the bank that the head read leaves free
    // The head is always of the bank being read, so without its own rule it
    // waits while other cores offer completions for the free bank. Each core
    // returns consecutive sequence numbers, so the cores' banks flip together
    // from one round of the rotation to the next, and a plain rotation fills
    // the buffer with one bank. A completion taken now reaches the buffer two
    // cycles later, when the head read is on the same bank as now, so the
    // other bank is the one free to write.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            head_ports[c] = transport_valid[c] & (transport_data[c][8:0] == read_pointer_q[8:0]);
            writable[c] = transport_valid[c] & (transport_data[c][0] != read_pointer_q[0]);
        end
    end

    // Pick the lowest request at or after the turn, one-hot
    function automatic logic [7:0] rotate_pick(input logic [7:0] request, input logic [2:0] turn);
        logic [7:0] upper;
        upper = request & ~((8'd1 << turn) - 8'd1);
        if (upper != 8'd0) begin
            return upper & (~upper + 8'd1);
        end
        return request & (~request + 8'd1);
    endfunction

    always_comb begin
        writable_pick = rotate_pick(writable, turn_q);
        any_pick = rotate_pick(transport_valid, turn_q);
        pick_onehot = (head_ports != 8'd0) ? head_ports : (writable != 8'd0) ? writable_pick : any_pick;
        pick_index = 3'd0;
        pick_data = 32'd0;
        for (int c = 0; c < 8; c++) begin
            if (pick_onehot[c]) begin
                pick_index = pick_index | 3'(c);
                pick_data = pick_data | transport_data[c];
            end
        end
    end

    assign pick_valid = transport_valid != 8'd0;
    assign take_completion = pick_valid & intake_open;
    assign picked = take_completion ? pick_onehot : 8'd0;

    always_ff @(posedge reorder_clk) begin
        if (clear) begin
            turn_q <= 3'd0;
            intake_valid_q <= 1'b0;
        end else begin
            intake_valid_q <= take_completion;
            if (take_completion) begin
                turn_q <= pick_index + 3'd1;
            end
        end
    end

    always_ff @(posedge reorder_clk) begin
        if (take_completion) begin
            intake_core_q <= pick_index;
            intake_data_q <= pick_data;
        end
    end

    assign intake_valid = intake_valid_q;
    assign cpl_tag = intake_data_q[15:9];
    assign cpl_core = intake_core_q;

    // Intake record without its sequence number
    logic [8:0]  intake_seq;
    logic [25:0] intake_record;

    assign intake_seq = intake_data_q[8:0];
    assign intake_record = {intake_data_q[31:9], intake_core_q};

    // Lap marker
    logic       intake_marker;

    // Mark each record with the lap of its sequence number, so stale bits never match
    assign intake_marker = read_pointer_q[9] ^ (intake_seq < read_pointer_q[8:0]);

    // Head bypass
    logic [3:0]  buffer_valid_q;
    logic [8:0]  buffer_seq_q [4];
    logic [25:0] buffer_record_q [4];
    logic [3:0]  buffer_skip_q;
    logic        stage1_valid_q;
    logic        stage2_valid_q;
    logic        credit;
    logic        bypass;

    // Send the head straight to the port register when no read is in flight
    assign bypass = intake_valid_q & (intake_seq == read_pointer_q[8:0]) & !stage1_valid_q & !stage2_valid_q & credit;

    // Or send it from the write buffer, where it waits unwritten
    // A head that arrives while reads are in flight enters the buffer. It
    // leaves from there once those reads are out, and never takes a bank
    // write and read, for which the banks have no spare cycle at one record
    // a cycle.
    logic [3:0]  head_waiting;
    logic [25:0] waiting_record;

    always_comb begin
        waiting_record = 26'd0;
        for (int i = 0; i < 4; i++) begin
            head_waiting[i] = buffer_valid_q[i] & !buffer_skip_q[i] & (buffer_seq_q[i] == read_pointer_q[8:0]);
            if (head_waiting[i]) begin
                waiting_record = waiting_record | buffer_record_q[i];
            end
        end
    end

    assign buffer_bypass = (head_waiting != 4'd0) & !stage1_valid_q & !stage2_valid_q & credit;

    // Carry the head through the read stages when reads are in flight
    logic        head_in_intake;
    logic        carry;
    logic        stage1_carry_q;
    logic        stage2_carry_q;
    logic [25:0] stage1_record_q;
    logic [25:0] stage2_record_q;

    assign head_in_intake = intake_valid_q & (intake_seq == read_pointer_q[8:0]);
    assign carry = (head_in_intake | (head_waiting != 4'd0)) & (stage1_valid_q | stage2_valid_q) & credit;

    // Write buffer
    logic [3:0]  buffer_marker_q;
    logic [1:0]  write_turn_q;
    logic        read_first_q;
    logic [1:0]  free_index;
    logic [3:0]  eligible;
    logic [1:0]  write_index;
    logic        write_bank;
    logic        write_skip;
    logic        write_blocks_read;

    assign buffer_count = {2'd0, buffer_valid_q[0]} + {2'd0, buffer_valid_q[1]}
                        + {2'd0, buffer_valid_q[2]} + {2'd0, buffer_valid_q[3]};

    always_comb begin
        free_index = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (!buffer_valid_q[i]) begin
                free_index = 2'(i);
            end
        end
    end

    // Keep the head's bank for the head read while reads have the turn
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            eligible[i] = buffer_valid_q[i]
                        & (buffer_skip_q[i] | !read_first_q | (buffer_seq_q[i][0] != read_pointer_q[0]));
        end
    end

    always_comb begin
        write_now = 1'b0;
        write_index = write_turn_q;
        for (int i = 0; i < 4; i++) begin
            if (!write_now && eligible[write_turn_q + 2'(i)]) begin
                write_now = 1'b1;
                write_index = write_turn_q + 2'(i);
            end
        end
    end

    assign write_bank = buffer_seq_q[write_index][0];
    assign write_skip = buffer_skip_q[write_index];
    assign write_blocks_read = write_now & !write_skip & (write_bank == read_pointer_q[0]);

    always_ff @(posedge reorder_clk) begin
        if (clear) begin
            buffer_valid_q <= 4'd0;
            write_turn_q <= 2'd0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (write_now && write_index == 2'(i)) begin
                    buffer_valid_q[i] <= 1'b0;
                end else if (intake_valid_q && free_index == 2'(i)) begin
                    buffer_valid_q[i] <= 1'b1;
                end
            end
            if (write_now) begin
                write_turn_q <= write_index + 2'd1;
            end
        end
    end

    // Clock the buffer's records only for an intake
    logic buffer_enable;
    logic buffer_clk;

    assign buffer_enable = reset || intake_valid_q;

    clock_gate u_buffer_gate (
        .clk       (reorder_clk),
        .enable    (buffer_enable),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        if (intake_valid_q) begin
            buffer_seq_q[free_index] <= intake_seq;
            buffer_record_q[free_index] <= intake_record;
            buffer_marker_q[free_index] <= intake_marker;
        end
    end

    // Mark a record that went out past the banks, so that its turn only sets the valid map
    // The map bit must still take the record's lap marker, or the bit of the
    // record one lap earlier would stand for the record one lap later.
    always_ff @(posedge reorder_clk) begin
        for (int i = 0; i < 4; i++) begin
            if (intake_valid_q && free_index == 2'(i)) begin
                buffer_skip_q[i] <= bypass | (carry & head_in_intake);
            end else if ((buffer_bypass || carry) && head_waiting[i]) begin
                buffer_skip_q[i] <= 1'b1;
            end
        end
    end

    // Valid map, set in the cycle after the bank write
    logic [511:0] map_q;
    logic         set_valid_q;
    logic [8:0]   set_index_q;
    logic         set_marker_q;
    logic         map_value;
    logic [7:0]   low_select;
    logic [7:0]   middle_select;
    logic [7:0]   high_select;
    logic [63:0]  group_select;

    always_ff @(posedge reorder_clk) begin
        if (clear) begin
            set_valid_q <= 1'b0;
        end else begin
            set_valid_q <= write_now;
        end
    end

    always_ff @(posedge reorder_clk) begin
        if (write_now) begin
            set_index_q <= buffer_seq_q[write_index];
            set_marker_q <= buffer_marker_q[write_index];
        end
    end

    assign map_value = clear | set_marker_q;

    // Select every bit at once to clear the map
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            low_select[j] = clear | (set_valid_q & (set_index_q[2:0] == 3'(j)));
            middle_select[j] = clear | (set_index_q[5:3] == 3'(j));
            high_select[j] = clear | (set_index_q[8:6] == 3'(j));
        end
        for (int k = 0; k < 64; k++) begin
            group_select[k] = high_select[k / 8] & middle_select[k % 8];
        end
    end

    // Clock each eighth of the map only when it is set or cleared
    for (genvar g = 0; g < 8; g++) begin : g_map
        logic        eighth_enable;
        logic        eighth_clk;
        logic [63:0] eighth_q;

        assign eighth_enable = clear || (set_valid_q && set_index_q[8:6] == 3'(g));

        clock_gate u_gate (
            .clk       (reorder_clk),
            .enable    (eighth_enable),
            .scan_en   (scan_en),
            .gated_clk (eighth_clk)
        );

        always_ff @(posedge eighth_clk) begin
            for (int i = 0; i < 64; i++) begin
                if (group_select[8 * g + i / 8] && low_select[i % 8]) begin
                    eighth_q[i] <= map_value;
                end
            end
        end

        assign map_q[64 * g +: 64] = eighth_q;
    end

    // Head read, yielding to a write that holds its bank
    logic map_hit;
    logic read_now;
    logic stage1_bank_q;
    logic stage2_bank_q;

    assign map_hit = map_q[read_pointer_q[8:0]] == read_pointer_q[9];
    assign read_now = map_hit & credit & !write_blocks_read & !carry;

    always_ff @(posedge reorder_clk) begin
        if (clear) begin
            read_pointer_q <= 10'd0;
            stage1_valid_q <= 1'b0;
            stage2_valid_q <= 1'b0;
            read_first_q <= 1'b1;
        end else begin
            read_pointer_q <= read_pointer_q + {9'd0, read_now | bypass | buffer_bypass | carry};
            stage1_valid_q <= read_now | carry;
            stage2_valid_q <= stage1_valid_q;

            // Give the head read the next turn after a write took its bank
            read_first_q <= read_now | write_blocks_read | carry;
        end
    end

    always_ff @(posedge reorder_clk) begin
        stage1_bank_q <= read_pointer_q[0];
        stage2_bank_q <= stage1_bank_q;
        stage1_carry_q <= carry;
        stage2_carry_q <= stage1_carry_q;
        stage1_record_q <= head_in_intake ? intake_record : waiting_record;
        stage2_record_q <= stage1_record_q;
    end

    // Banks, of which only the low 26 bits of a word are written
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] bank0_read_data;
    logic [63:0] bank1_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  bank_read;
    logic [1:0]  bank_write;
    logic [7:0]  write_address;
    logic [63:0] write_data;

    assign bank_read[0] = read_now & !read_pointer_q[0];
    assign bank_read[1] = read_now & read_pointer_q[0];
    assign bank_write[0] = write_now & !write_skip & !write_bank;
    assign bank_write[1] = write_now & !write_skip & write_bank;
    assign write_address = buffer_seq_q[write_index][8:1];
    assign write_data = {38'd0, buffer_record_q[write_index]};

    sram_256x64 u_bank0 (
        .clk        (reorder_clk),
        .reset      (reset),
        .enable     (bank_read[0] | bank_write[0]),
        .write      (bank_write[0]),
        .address    (bank_read[0] ? read_pointer_q[8:1] : write_address),
        .write_data (write_data),
        .read_data  (bank0_read_data)
    );

    sram_256x64 u_bank1 (
        .clk        (reorder_clk),
        .reset      (reset),
        .enable     (bank_read[1] | bank_write[1]),
        .write      (bank_write[1]),
        .address    (bank_read[1] ? read_pointer_q[8:1] : write_address),
        .write_data (write_data),
        .read_data  (bank1_read_data)
    );

    // Output buffer with the port register
    logic [1:0]  out_count_q;
    logic [1:0]  out_write_q;
    logic [1:0]  out_read_q;
    logic [25:0] out_buffer_q [3];
    logic        out_valid_q;
    logic [63:0] out_data_q;
    logic [37:0] position_q;
    logic        loaded_q;
    logic [37:0] position;
    logic [2:0]  tokens_held;
    logic [25:0] incoming_record;
    logic        incoming_valid;
    logic        take;
    logic        pass_through;
    logic        out_pop;
    logic        out_push;
    logic [25:0] load_record;

    // Count a load in the cycle after it, so that cpl_ready feeds no carry chain
    assign position = position_q + {37'd0, loaded_q};

    assign tokens_held = {1'b0, out_count_q} + {2'd0, out_valid_q} + {2'd0, stage1_valid_q} + {2'd0, stage2_valid_q};
    assign credit = tokens_held <= 3'd3 && !hold_q;

    assign incoming_valid = stage2_valid_q | bypass | buffer_bypass;
    assign incoming_record = !stage2_valid_q ? (bypass ? intake_record : waiting_record)
                           : stage2_carry_q ? stage2_record_q : stage2_bank_q ? bank1_read_data[25:0] : bank0_read_data[25:0];
    assign take = !out_valid_q | cpl_ready;
    assign pass_through = take & (out_count_q == 2'd0) & incoming_valid;
    assign out_pop = take & (out_count_q != 2'd0);
    assign out_push = incoming_valid & !pass_through;
    assign load_record = (out_count_q != 2'd0) ? out_buffer_q[out_read_q] : incoming_record;

    always_ff @(posedge reorder_clk) begin
        if (clear) begin
            out_count_q <= 2'd0;
            out_write_q <= 2'd0;
            out_read_q <= 2'd0;
            out_valid_q <= 1'b0;
            position_q <= 38'd0;
            loaded_q <= 1'b0;
        end else begin
            out_count_q <= out_count_q + {1'b0, out_push} - {1'b0, out_pop};
            if (out_push) begin
                out_write_q <= (out_write_q == 2'd2) ? 2'd0 : out_write_q + 2'd1;
            end
            if (out_pop) begin
                out_read_q <= (out_read_q == 2'd2) ? 2'd0 : out_read_q + 2'd1;
            end
            if (take) begin
                out_valid_q <= out_pop | pass_through;
            end
            position_q <= position;
            loaded_q <= out_pop | pass_through;
        end
    end

    // Number each record by its position as it reaches the port register
    // Load the port register on every take and write every record into the free slot,
    // so cpl_ready drives only the port register enables and the pointers.
    always_ff @(posedge reorder_clk) begin
        if (incoming_valid) begin
            out_buffer_q[out_write_q] <= incoming_record;
        end
        if (take) begin
            out_data_q <= {position[37:9], load_record, position[8:0]};
        end
    end

    assign cpl_valid = out_valid_q;
    assign cpl_data = out_data_q;

    // Released records
    logic       record_released_q;
    logic [9:0] held_count_q;
    logic       released;

    // Count a release from its registered pulse, a cycle late, to keep cpl_ready short
    assign released = out_valid_q & cpl_ready;

    always_ff @(posedge reorder_clk) begin
        if (clear) begin
            record_released_q <= 1'b0;
            held_count_q <= 10'd0;
        end else begin
            record_released_q <= released;
            held_count_q <= held_count_q + {9'd0, take_completion} - {9'd0, record_released_q};
        end
    end

    assign record_released = record_released_q;
    assign active = held_count_q != 10'd0;

    // Hold the stream for the abort's flush
    // With the credit withdrawn no record starts toward the port register,
    // so once the records on their way have been taken, none is on offer
    // until the flush. These flags run on the free clock, because the gate
    // may be closed while nothing is held.
    logic idle_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            hold_q <= 1'b0;
            idle_q <= 1'b0;
        end else begin
            hold_q <= stream_hold;
            idle_q <= hold_q && !out_valid_q && out_count_q == 2'd0 && !stage1_valid_q && !stage2_valid_q;
        end
    end

    assign stream_idle = idle_q;

    // Keep the clock while anything is held or a pulse must fall
    assign busy = active | (|holding) | intake_valid_q | (|buffer_valid_q) | set_valid_q | out_valid_q | record_released_q;

    // Records never found twice, and room for every intake, once the synchronized reset has acted
    logic reset_applied_q = 1'b0;

    always_ff @(posedge reorder_clk) begin
        if (reset) begin
            reset_applied_q <= 1'b1;
        end else if (reset_applied_q && !clear) begin
            assert (!(read_now && (bypass || buffer_bypass)));
            assert (!(bypass && buffer_bypass));
            assert (!(intake_valid_q && buffer_count == 3'd4));
        end
    end

endmodule
