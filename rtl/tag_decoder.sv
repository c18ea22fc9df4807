// Tag decoder

module tag_decoder #(
    parameter int SCOREBOARD_ENTRIES = 64
) (
    input  logic                          valid,
    input  logic [6:0]                    tag,
    output logic [SCOREBOARD_ENTRIES-1:0] select
);

    logic [2:0]  tag_low;
    logic [3:0]  tag_high;
    logic [7:0]  low_select;
    logic [15:0] high_select;

    // Predecode both halves of the tag
    assign tag_low = tag[2:0];
    assign tag_high = tag[6:3];

    always_comb begin
        for (int m = 0; m < 8; m++) begin
            low_select[m] = tag_low == 3'(m);
        end
        for (int n = 0; n < 16; n++) begin
            high_select[n] = valid && tag_high == 4'(n);
        end
    end

    // Combine them for each entry
    always_comb begin
        for (int j = 0; j < SCOREBOARD_ENTRIES; j++) begin
            select[j] = high_select[j / 8] && low_select[j % 8];
        end
    end

endmodule
