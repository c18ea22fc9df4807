// Completion port

module completion_port (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        scan_en,
    input  logic        reset,
    input  logic        flush,
    input  logic        clear,
    input  logic        active,
    input  logic        core_cpl_valid,
    output logic        core_cpl_ready,
    input  logic [31:0] core_cpl_data,
    input  logic        picked,
    output logic        transport_valid,
    output logic [31:0] transport_data,
    output logic        pin_valid,
    output logic        holding
);

    // Pin registers
    logic        pin_valid_q;
    logic [31:0] pin_data_q;
    logic        ready_q;
    logic        pin_enable;
    logic        pin_clk;

    always_ff @(posedge clk) begin
        pin_valid_q <= core_cpl_valid;
    end

    // Clock the pin data only under ready
    // The data is read only when it arrived under ready, so the register
    // needs an edge only after a cycle in which ready_q was high.
    assign pin_enable = reset || ready_q;

    clock_gate u_pin_gate (
        .clk       (clk),
        .enable    (pin_enable),
        .scan_en   (scan_en),
        .gated_clk (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
        pin_data_q <= core_cpl_data;
    end

    // Skid and transport registers
    logic        ready_delay_q;
    logic        arrival;
    logic        skid_valid_q;
    logic [31:0] skid_data_q;
    logic        transport_valid_q;
    logic [31:0] transport_data_q;
    logic        transport_load;
    logic        skid_load;
    logic        skid_valid_next;
    logic        transport_valid_next;

    // Qualify the raw pin register with the ready it was sampled under
    assign arrival = pin_valid_q & ready_delay_q;

    // Refill the transport register only once it is empty, so the pick drives no data enables
    assign transport_load = !transport_valid_q & (skid_valid_q | arrival);
    assign transport_valid_next = transport_valid_q ? !picked : (skid_valid_q | arrival);
    assign skid_valid_next = transport_valid_q ? (skid_valid_q | arrival) : (skid_valid_q & arrival);
    assign skid_load = arrival & (skid_valid_q | transport_valid_q);

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            skid_valid_q <= 1'b0;
            transport_valid_q <= 1'b0;
        end else begin
            skid_valid_q <= skid_valid_next;
            transport_valid_q <= transport_valid_next;
        end
    end

    // Clock the transport and skid data for an arrival or a held word
    logic data_enable;
    logic data_clk;

    assign data_enable = reset || arrival || skid_valid_q;

    clock_gate u_data_gate (
        .clk       (gated_clk),
        .enable    (data_enable),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (transport_load) begin
            transport_data_q <= skid_valid_q ? skid_data_q : pin_data_q;
        end
        if (skid_load) begin
            skid_data_q <= pin_data_q;
        end
    end

    // Offer ready only with room for the word in flight and one more
    logic [1:0] held_next;
    logic       room;

    assign held_next = {1'b0, skid_valid_next} + {1'b0, transport_valid_next};
    assign room = (held_next + {1'b0, ready_q}) <= 2'd1;

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            ready_q <= 1'b0;
            ready_delay_q <= 1'b0;
        end else begin
            // Stay not ready while idle until the core shows a completion, so the gate can close
            ready_q <= (active | pin_valid_q) & room;
            ready_delay_q <= ready_q;
        end
    end

    assign core_cpl_ready = ready_q;
    assign transport_valid = transport_valid_q;
    assign transport_data = transport_data_q;
    assign pin_valid = pin_valid_q;
    assign holding = skid_valid_q | transport_valid_q;

    // Never a third word, once the synchronized reset has acted
    logic reset_applied_q = 1'b0;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            reset_applied_q <= 1'b1;
        end else if (reset_applied_q && !clear) begin
            assert (!(skid_valid_q && transport_valid_q && arrival));
        end
    end

endmodule
