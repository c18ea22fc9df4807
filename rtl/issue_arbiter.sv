// Issue arbiter

module issue_arbiter #(
    parameter int SCOREBOARD_ENTRIES = 64
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic [7:0]                    head_valid,
    input  logic [55:0]                   head_tag,
    input  logic [SCOREBOARD_ENTRIES-1:0] entry_ready,
    input  logic                          issue_enable,
    output logic [7:0]                    issue,
    output logic [3:0]                    issue_count
);

    logic [127:0] ready_table;
    logic [7:0]   candidate;
    logic [3:0]   candidate_count;
    logic [7:0]   issue_q;
    logic [3:0]   issue_count_q;

    // Look up each head's draw
    // Tags at or above the entry count read as not ready.
    assign ready_table = 128'(entry_ready);

    // Issue every staged head whose draw is ready
    // The cores share nothing at issue, so no core waits for another. A core
    // issued in this cycle is left out of the next one, because its head
    // register follows the pop by a cycle. Nothing is chosen while an abort
    // runs, because a draw woken as the abort's flush begins would otherwise
    // issue into a cleared slice.
    always_comb begin
        candidate_count = 4'd0;
        for (int c = 0; c < 8; c++) begin
            candidate[c] = head_valid[c] && ready_table[head_tag[7*c +: 7]] && !issue_q[c] && issue_enable;
            candidate_count = candidate_count + 4'(candidate[c]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_q <= '0;
            issue_count_q <= 4'd0;
        end else begin
            issue_q <= candidate;
            issue_count_q <= candidate_count;
        end
    end

    assign issue = issue_q;
    assign issue_count = issue_count_q;

endmodule
