// AHB-Lite master and slave response checker

module ahb_lite_master (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        ahb_sel,
    output logic [11:0] ahb_addr,
    output logic [1:0]  ahb_trans,
    output logic        ahb_write,
    output logic [2:0]  ahb_size,
    output logic [2:0]  ahb_burst,
    output logic [3:0]  ahb_prot,
    output logic [31:0] ahb_wdata,
    input  logic        ahb_readyout,
    input  logic [31:0] ahb_rdata,
    input  logic        ahb_resp,
    output int          error_count
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [1:0] IDLE = 2'b00;
    localparam int WAIT_LIMIT = 2000;

    typedef enum logic [1:0] {
        BUS_IDLE,
        BUS_ADDRESS,
        BUS_DATA
    } bus_state_t;

    // Requests from the test sequence, served one at a time
    int          request_count = 0;
    int          served_count = 0;
    logic        request_select;
    logic [1:0]  request_kind;
    logic        request_write;
    logic [11:0] request_address;
    logic [2:0]  request_size;
    logic [31:0] request_data;
    logic [31:0] response_data;
    logic        response_error;
    int          response_waits;

    bus_state_t  state = BUS_IDLE;
    logic        error_pending = 1'b0;
    int          reset_edges = 0;
    bit          reset_seen = 1'b0;
    int          transfers = 0;
    int          most_waits = 0;

    initial begin
        ahb_sel = 1'b0;
        ahb_addr = '0;
        ahb_trans = IDLE;
        ahb_write = 1'b0;
        ahb_size = 3'd2;
        ahb_burst = '0;
        ahb_prot = 4'b0011;
        ahb_wdata = '0;
        error_count = 0;
    end

    function automatic void report(string message);
        error_count++;
        $display("ERROR at %0.3f ns, ahb: %s", $realtime, message);
    endfunction

    function automatic void drive_idle();
        ahb_sel = 1'b0;
        ahb_trans = IDLE;
        ahb_write = 1'b0;
    endfunction

    // Finish the request in its data phase
    function automatic void complete();
        response_data = ahb_rdata;
        response_error = ahb_resp;
        if (ahb_resp && !error_pending) begin
            report($sformatf("ERROR response at %h without its first cycle", request_address));
        end
        if (!ahb_resp && error_pending) begin
            report($sformatf("ERROR response at %h ended with OKAY", request_address));
        end
        if (response_waits > most_waits) begin
            most_waits = response_waits;
        end
        error_pending = 1'b0;
        served_count++;
        state = BUS_IDLE;
    endfunction

    // Sample the slave and drive the bus for the next rising edge
    always @(negedge hclk) begin
        if (!hresetn) begin
            // Masters drive IDLE in reset, and the slave keeps readyout high
            if (reset_edges > 0 && !ahb_readyout) begin
                report("ahb_readyout low during hresetn");
            end
            if (state != BUS_IDLE) begin
                report($sformatf("transfer at %h cut by hresetn", request_address));
                served_count++;
                response_error = 1'b1;
                state = BUS_IDLE;
            end
            reset_edges++;
            reset_seen = 1'b1;
            drive_idle();
        end else begin
            reset_edges = 0;
            case (state)
                BUS_IDLE: begin
                    if (reset_seen && (!ahb_readyout || ahb_resp)) begin
                        report($sformatf("no transfer under way, but readyout %b resp %b", ahb_readyout, ahb_resp));
                    end
                    if (request_count != served_count) begin
                        // Address phase, taken at the next edge because the bus is idle
                        ahb_sel = request_select;
                        ahb_trans = request_kind;
                        ahb_write = request_write;
                        ahb_addr = request_address;
                        ahb_size = request_size;
                        ahb_burst = 3'b000;
                        ahb_prot = 4'b0011;
                        response_data = '0;
                        response_error = 1'b0;
                        response_waits = 0;
                        state = BUS_ADDRESS;
                    end
                end
                BUS_ADDRESS: begin
                    drive_idle();
                    ahb_wdata = request_data;
                    if (!(request_select && request_kind[1])) begin
                        // Nothing selected: the slave must stay idle
                        if (!ahb_readyout || ahb_resp) begin
                            report($sformatf("no transfer under way, but readyout %b resp %b", ahb_readyout, ahb_resp));
                        end
                        served_count++;
                        state = BUS_IDLE;
                    end else begin
                        transfers++;
                        state = BUS_DATA;
                        if (ahb_readyout) begin
                            complete();
                        end else begin
                            error_pending = ahb_resp;
                            response_waits++;
                        end
                    end
                end
                default: begin
                    if (ahb_readyout) begin
                        complete();
                    end else begin
                        if (error_pending) begin
                            report($sformatf("ERROR response at %h held beyond its first cycle", request_address));
                        end
                        error_pending = ahb_resp;
                        response_waits++;
                        if (response_waits > WAIT_LIMIT) begin
                            report($sformatf("transfer at %h still waiting after %0d cycles", request_address, response_waits));
                            served_count++;
                            state = BUS_IDLE;
                        end
                    end
                end
            endcase
        end
    end

endmodule
