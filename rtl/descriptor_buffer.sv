// Descriptor beat buffer

module descriptor_buffer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         flush,
    input  logic         desc_valid,
    input  logic [7:0]   desc_draw,
    input  logic         desc_pair,
    input  logic [255:0] r_data,
    input  logic         write_blocked_next,
    input  logic         write_grant,
    output logic         desc_ready,
    output logic         write_valid,
    output logic [7:0]   write_draw,
    output logic [63:0]  write_low,
    output logic [63:0]  write_high
);

    logic         gated_clk;
    logic         clock_enable;
    logic [255:0] beat_q;
    logic [7:0]   draw_q;
    logic         first_pending_q;
    logic         second_pending_q;
    logic         first_pending_next;
    logic         second_pending_next;
    logic         take;
    logic         write_done;
    logic         ready_next;
    logic         desc_ready_q;

    // Take a beat when offered and ready
    // The reader keeps the beat on r_data while desc_ready is low.
    assign take = desc_valid && desc_ready_q;
    assign write_done = write_valid && write_grant;

    // Track the descriptors still to write
    always_comb begin
        first_pending_next = first_pending_q;
        second_pending_next = second_pending_q;
        if (take) begin
            first_pending_next = 1'b1;
            second_pending_next = desc_pair;
        end else if (write_done && first_pending_q) begin
            first_pending_next = 1'b0;
        end else if (write_done) begin
            second_pending_next = 1'b0;
        end
    end

    // Accept the next beat only where its place is certain
    // A single descriptor left behind is written next cycle unless the store
    // is kept for registration, so a beat may follow it at once.
    always_comb begin
        ready_next = !first_pending_next && !second_pending_next;
        if (first_pending_next != second_pending_next) begin
            ready_next = !write_blocked_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            first_pending_q <= 1'b0;
            second_pending_q <= 1'b0;
            desc_ready_q <= 1'b0;
        end else begin
            first_pending_q <= first_pending_next;
            second_pending_q <= second_pending_next;
            desc_ready_q <= ready_next;
        end
    end

    assign desc_ready = desc_ready_q;

    // Open the beat clock for each beat taken
    // The enable is the reader's registered desc_valid and the registered
    // desc_ready, because nothing announces a beat a cycle earlier. Opening
    // the gate whenever desc_ready is high would clock the 256-bit register
    // with every beat on the shared R bus.
    assign clock_enable = reset || take;

    clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        beat_q <= r_data;
        draw_q <= desc_draw;
    end

    // Present the oldest descriptor for writing
    assign write_valid = first_pending_q || second_pending_q;
    assign write_draw = first_pending_q ? draw_q : draw_q + 8'd1;
    assign write_low = first_pending_q ? beat_q[63:0] : beat_q[191:128];
    assign write_high = first_pending_q ? beat_q[127:64] : beat_q[255:192];

endmodule
