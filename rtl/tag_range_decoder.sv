// Tag range decoder

module tag_range_decoder #(
    parameter int SCOREBOARD_ENTRIES = 64
) (
    input  logic [6:0]                    first_tag,
    input  logic [6:0]                    end_tag,
    output logic [SCOREBOARD_ENTRIES-1:0] at_or_above_first,
    output logic [SCOREBOARD_ENTRIES-1:0] below_end
);

    logic [2:0]  first_low;
    logic [3:0]  first_high;
    logic [2:0]  end_low;
    logic [3:0]  end_high;
    logic [15:0] first_high_below;
    logic [15:0] first_high_equal;
    logic [7:0]  first_low_at_or_below;
    logic [15:0] end_high_above;
    logic [15:0] end_high_equal;
    logic [7:0]  end_low_above;

    // Compare both bounds with every value of each half of a tag
    assign first_low = first_tag[2:0];
    assign first_high = first_tag[6:3];
    assign end_low = end_tag[2:0];
    assign end_high = end_tag[6:3];

    always_comb begin
        for (int n = 0; n < 16; n++) begin
            first_high_below[n] = first_high < 4'(n);
            first_high_equal[n] = first_high == 4'(n);
            end_high_above[n] = end_high > 4'(n);
            end_high_equal[n] = end_high == 4'(n);
        end
        for (int m = 0; m < 8; m++) begin
            first_low_at_or_below[m] = first_low <= 3'(m);
            end_low_above[m] = end_low > 3'(m);
        end
    end

    // Combine the halves for each entry
    always_comb begin
        for (int j = 0; j < SCOREBOARD_ENTRIES; j++) begin
            at_or_above_first[j] = first_high_below[j / 8] || (first_high_equal[j / 8] && first_low_at_or_below[j % 8]);
            below_end[j] = end_high_above[j / 8] || (end_high_equal[j / 8] && end_low_above[j % 8]);
        end
    end

endmodule
