// Issue arbiter

module issue_arbiter #(
    parameter int SCOREBOARD_ENTRIES = 64
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic [7:0]                    head_valid,
    input  logic [71:0]                   head_seq,
    input  logic [55:0]                   head_tag,
    input  logic [SCOREBOARD_ENTRIES-1:0] entry_ready,
    input  logic [8:0]                    head_pointer,
    output logic [7:0]                    issue,
    output logic                          issue_pulse
);

    logic [127:0] ready_table;
    logic [7:0]   candidate;
    logic [7:0]   at_or_after_head;
    logic [7:0]   older [8];
    logic [7:0]   winner;
    logic [7:0]   issue_q;
    logic         issue_pulse_q;

    // Look up each head's draw
    // Tags at or above the entry count read as not ready.
    assign ready_table = 128'(entry_ready);

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            candidate[c] = head_valid[c] && ready_table[head_tag[7*c +: 7]] && !issue_q[c];
        end
    end

    // Order the heads by age from the reorderer's head
    // Heads on the same side of the head pointer compare directly. Otherwise
    // the one at or after the pointer is older. Equal numbers go to the lower
    // core, so the choice stays one-hot.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            at_or_after_head[c] = head_seq[9*c +: 9] >= head_pointer;
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            for (int d = 0; d < 8; d++) begin
                if (at_or_after_head[c] != at_or_after_head[d]) begin
                    older[c][d] = at_or_after_head[c];
                end else if (c < d) begin
                    older[c][d] = head_seq[9*c +: 9] <= head_seq[9*d +: 9];
                end else begin
                    older[c][d] = head_seq[9*c +: 9] < head_seq[9*d +: 9];
                end
            end
        end
    end

    // Issue the oldest candidate
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            winner[c] = candidate[c];
            for (int d = 0; d < 8; d++) begin
                if (d != c) begin
                    winner[c] = winner[c] && (!candidate[d] || older[c][d]);
                end
            end
        end
    end

    // Register the grant
    // A core issued in this cycle is left out of the next one, because its
    // head register follows the pop by a cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            issue_q <= '0;
            issue_pulse_q <= 1'b0;
        end else begin
            issue_q <= winner;
            issue_pulse_q <= |winner;
        end
    end

    assign issue = issue_q;
    assign issue_pulse = issue_pulse_q;

endmodule
