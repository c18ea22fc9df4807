// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_n_out
);

    logic meta_q;
    logic sync_q;

    // Assert and release on clock edges
    always_ff @(posedge clk) begin
        meta_q <= reset_n_in;
        sync_q <= meta_q;
    end

    assign reset_n_out = sync_q;

endmodule
