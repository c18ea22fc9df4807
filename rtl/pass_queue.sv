// Opened pass queue

module pass_queue #(
    parameter int SCOREBOARD_ENTRIES = 64
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          scan_en,
    input  logic                          flush,
    input  logic                          pass_open,
    input  logic [7:0]                    pass_first_draw,
    input  logic [5:0]                    pass_draw_count,
    input  logic [6:0]                    pass_tag_base,
    input  logic                          pass_parsed,
    input  logic                          registration_take,
    output logic                          registration_waiting,
    output logic [7:0]                    registration_first_draw,
    output logic [5:0]                    registration_draw_count,
    output logic [6:0]                    registration_tag_base,
    output logic                          opening,
    output logic [SCOREBOARD_ENTRIES-1:0] allocate,
    output logic [SCOREBOARD_ENTRIES-1:0] parsed_set,
    output logic [SCOREBOARD_ENTRIES-1:0] parse_upper
);

    // Hold four passes opened and not yet parsed to their end
    // The reader must not open a fifth.
    localparam int DEPTH = 4;

    logic       open_q;
    logic [7:0] open_first_draw_q;
    logic [5:0] open_draw_count_q;
    logic [6:0] open_tag_base_q;
    logic [6:0] open_end_tag_q;
    logic       open_wraps_q;
    logic [7:0] open_sum;
    logic       open_sum_wraps;

    logic [7:0] slot_first_draw [DEPTH];
    logic [5:0] slot_draw_count [DEPTH];
    logic [6:0] slot_tag_base [DEPTH];
    logic [6:0] slot_end_tag [DEPTH];
    logic       slot_wraps [DEPTH];

    logic [2:0] write_pointer_q;
    logic [2:0] registration_pointer_q;
    logic [2:0] parse_pointer_q;
    logic [2:0] parse_pointer_next;
    logic [1:0] parse_slot_next;
    logic       parse_waiting;
    logic       parse_advance;

    logic [SCOREBOARD_ENTRIES-1:0] open_at_or_above;
    logic [SCOREBOARD_ENTRIES-1:0] open_below_end;
    logic [SCOREBOARD_ENTRIES-1:0] open_range;
    logic [SCOREBOARD_ENTRIES-1:0] parse_at_or_above;
    logic [SCOREBOARD_ENTRIES-1:0] parse_below_end;
    logic [SCOREBOARD_ENTRIES-1:0] parse_range_q;
    logic [SCOREBOARD_ENTRIES-1:0] parse_upper_q;

    // Open the queue clock for an open, a slot write and the decode after
    // it, and the advance of the parse pointer
    logic slot_written_q;
    logic queue_enable;
    logic queue_clk;

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            slot_written_q <= 1'b0;
        end else begin
            slot_written_q <= open_q;
        end
    end

    assign queue_enable = reset || flush || pass_open || open_q || slot_written_q || pass_parsed;

    clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (queue_enable),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    // Find the end of the opened range
    assign open_sum = {1'b0, pass_tag_base} + {2'b00, pass_draw_count};
    assign open_sum_wraps = open_sum >= 8'(SCOREBOARD_ENTRIES);

    // Register the opened pass
    always_ff @(posedge clk) begin
        if (reset || flush) begin
            open_q <= 1'b0;
        end else begin
            open_q <= pass_open;
        end
    end

    always_ff @(posedge queue_clk) begin
        open_first_draw_q <= pass_first_draw;
        open_draw_count_q <= pass_draw_count;
        open_tag_base_q <= pass_tag_base;
        open_wraps_q <= open_sum_wraps;
        if (open_sum_wraps) begin
            open_end_tag_q <= 7'(open_sum - 8'(SCOREBOARD_ENTRIES));
        end else begin
            open_end_tag_q <= 7'(open_sum);
        end
    end

    // Allocate the opened entries
    tag_range_decoder #(
        .SCOREBOARD_ENTRIES (SCOREBOARD_ENTRIES)
    ) u_open_range (
        .first_tag         (open_tag_base_q),
        .end_tag           (open_end_tag_q),
        .at_or_above_first (open_at_or_above),
        .below_end         (open_below_end)
    );

    assign open_range = open_wraps_q ? (open_at_or_above | open_below_end) : (open_at_or_above & open_below_end);
    assign allocate = open_q ? open_range : '0;
    assign opening = open_q;

    // Store the pass until it is parsed
    always_ff @(posedge queue_clk) begin
        if (open_q) begin
            slot_first_draw[write_pointer_q[1:0]] <= open_first_draw_q;
            slot_draw_count[write_pointer_q[1:0]] <= open_draw_count_q;
            slot_tag_base[write_pointer_q[1:0]] <= open_tag_base_q;
            slot_end_tag[write_pointer_q[1:0]] <= open_end_tag_q;
            slot_wraps[write_pointer_q[1:0]] <= open_wraps_q;
        end
    end

    // Offer the oldest unregistered pass
    assign registration_waiting = registration_pointer_q != write_pointer_q;
    assign registration_first_draw = slot_first_draw[registration_pointer_q[1:0]];
    assign registration_draw_count = slot_draw_count[registration_pointer_q[1:0]];
    assign registration_tag_base = slot_tag_base[registration_pointer_q[1:0]];

    // Advance past the pass being parsed
    assign parse_waiting = parse_pointer_q != write_pointer_q;
    assign parse_advance = pass_parsed && parse_waiting;
    assign parse_pointer_next = parse_pointer_q + 3'(parse_advance);
    assign parse_slot_next = parse_pointer_next[1:0];

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            write_pointer_q <= '0;
            registration_pointer_q <= '0;
            parse_pointer_q <= '0;
        end else begin
            write_pointer_q <= write_pointer_q + 3'(open_q);
            registration_pointer_q <= registration_pointer_q + 3'(registration_take);
            parse_pointer_q <= parse_pointer_next;
        end
    end

    // Decode the pass to be parsed next
    // A slot written in this cycle is decoded in the next one, well before
    // its pass can be registered and parsed.
    tag_range_decoder #(
        .SCOREBOARD_ENTRIES (SCOREBOARD_ENTRIES)
    ) u_parse_range (
        .first_tag         (slot_tag_base[parse_slot_next]),
        .end_tag           (slot_end_tag[parse_slot_next]),
        .at_or_above_first (parse_at_or_above),
        .below_end         (parse_below_end)
    );

    always_ff @(posedge queue_clk) begin
        if (slot_wraps[parse_slot_next]) begin
            parse_range_q <= parse_at_or_above | parse_below_end;
            parse_upper_q <= parse_at_or_above;
        end else begin
            parse_range_q <= parse_at_or_above & parse_below_end;
            parse_upper_q <= '0;
        end
    end

    // Mark the parsed pass
    assign parsed_set = parse_advance ? parse_range_q : '0;
    assign parse_upper = parse_upper_q;

endmodule
