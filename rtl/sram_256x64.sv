// SRAM wrapper, 256 x 64

module sram_256x64 (
    input  logic        clk,
    input  logic        reset,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic        enable_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [63:0] write_data_q;

    // Register the macro inputs
    always_ff @(posedge clk) begin
        if (reset) begin
            enable_q <= 1'b0;
        end else begin
            enable_q <= enable;
        end
    end

    always_ff @(posedge clk) begin
        write_q <= write;
        address_q <= address;
        write_data_q <= write_data;
    end

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (enable_q),
        .we_in   (write_q),
        .addr_in (address_q),
        .wd_in   (write_data_q),
        .rd_out  (read_data)
    );

endmodule
