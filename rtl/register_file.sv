// AHB-Lite register file

module register_file (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_en,

    // AHB-Lite slave
    input  logic        ahb_sel,
    input  logic [11:0] ahb_addr,
    input  logic [1:0]  ahb_trans,
    input  logic        ahb_write,
    input  logic [2:0]  ahb_size,
    input  logic [31:0] ahb_wdata,
    input  logic        ahb_ready,
    output logic        ahb_readyout,
    output logic [31:0] ahb_rdata,
    output logic        ahb_resp,

    // Commands to the core domain
    output logic        command_launch,
    output logic        command_start,
    output logic        command_abort,
    output logic        command_park,
    output logic [34:0] command_list_base,
    output logic [7:0]  command_park_mask,
    input  logic        command_busy,
    input  logic        core_ready,

    // Snapshots from the core domain
    input  logic        event_coming,
    input  logic        event_valid,
    input  logic        snapshot_busy,
    input  logic        snapshot_done,
    input  logic        snapshot_error,
    input  logic        snapshot_aborted,
    input  logic [3:0]  snapshot_error_code,
    input  logic [7:0]  snapshot_error_index,
    input  logic [15:0] snapshot_error_pass,
    input  logic [7:0]  snapshot_core_parked,
    input  logic [7:0]  snapshot_park_mask,
    input  logic [31:0] snapshot_job_count,
    input  logic [31:0] snapshot_record_count,
    input  logic [31:0] snapshot_pass_count
);

    // Register indices, address bits 5:2
    localparam logic [3:0] INDEX_ID = 4'd0;
    localparam logic [3:0] INDEX_CONTROL = 4'd1;
    localparam logic [3:0] INDEX_STATUS = 4'd2;
    localparam logic [3:0] INDEX_LIST_BASE_LOW = 4'd3;
    localparam logic [3:0] INDEX_LIST_BASE_HIGH = 4'd4;
    localparam logic [3:0] INDEX_PARK_MASK = 4'd5;
    localparam logic [3:0] INDEX_PARK_STATUS = 4'd6;
    localparam logic [3:0] INDEX_ERROR_LOG = 4'd7;
    localparam logic [3:0] INDEX_JOB_COUNT = 4'd8;
    localparam logic [3:0] INDEX_RECORD_COUNT = 4'd9;
    localparam logic [3:0] INDEX_PASS_COUNT = 4'd10;
    localparam logic [3:0] INDEX_NONE = 4'd15;

    localparam logic [31:0] ID_VALUE = 32'h5452_5301;

    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ = 2'b11;
    localparam logic [2:0] SIZE_WORD = 3'b010;

    // Transfer state on the free-running clock
    logic        readyout_q;
    logic        resp_q;
    logic        phase_valid_q;
    logic        phase_write_q;
    logic [3:0]  phase_index_q;
    logic        park_dirty_q;
    logic        gate_enable_q;

    // Registers behind the clock gate
    logic        gated_hclk;
    logic [26:0] list_base_low_q;
    logic [7:0]  list_base_high_q;
    logic [7:0]  park_mask_q;
    logic [31:0] rdata_q;
    logic        status_busy_q;
    logic        status_done_q;
    logic        status_error_q;
    logic        status_aborted_q;
    logic [3:0]  error_code_q;
    logic [7:0]  error_index_q;
    logic [15:0] error_pass_q;
    logic [7:0]  core_parked_q;
    logic [7:0]  park_in_force_q;
    logic [31:0] job_count_q;
    logic [31:0] record_count_q;
    logic [31:0] pass_count_q;

    logic        new_transfer;
    logic        new_size_error;
    logic [3:0]  new_index;
    logic        new_control;
    logic        new_command;
    logic        phase_done;
    logic        write_done;
    logic        control_done;
    logic        park_done;
    logic        park_launch;
    logic        blocked;
    logic        pending;
    logic        read_load;
    logic [31:0] read_value;

    // Decode the address phase
    // An access is taken only in a cycle that ends a data phase, which is
    // where AHB-Lite lets ahb_ready rise.
    assign new_transfer = ahb_sel & (ahb_trans == TRANS_NONSEQ || ahb_trans == TRANS_SEQ) & ahb_ready & readyout_q;
    assign new_size_error = ahb_size != SIZE_WORD;
    assign new_index = (ahb_addr[11:6] == 6'd0 && ahb_addr[1:0] == 2'd0) ? ahb_addr[5:2] : INDEX_NONE;
    assign new_control = new_index == INDEX_CONTROL;
    assign new_command = new_control | (new_index == INDEX_PARK_MASK);

    // Find the data phase that ends in this cycle
    assign phase_done = readyout_q & phase_valid_q & !resp_q;
    assign write_done = phase_done & phase_write_q;
    assign control_done = write_done & (phase_index_q == INDEX_CONTROL);
    assign park_done = write_done & (phase_index_q == INDEX_PARK_MASK);

    // Send a park mask that is owed, unless a control write goes now
    assign park_launch = park_dirty_q & core_ready & !command_busy & !control_done;

    // Launch commands to the core domain
    // ABORT wins over START when a write sets both bits.
    assign command_launch = (control_done & (ahb_wdata[0] | ahb_wdata[1])) | park_launch;
    assign command_start = control_done & ahb_wdata[0] & !ahb_wdata[1];
    assign command_abort = control_done & ahb_wdata[1];
    assign command_park = !control_done;
    assign command_list_base = {list_base_high_q, list_base_low_q};
    assign command_park_mask = park_mask_q;

    // Hold command writes while a crossing is under way or owed
    assign pending = command_busy | park_dirty_q;
    assign blocked = pending | control_done | park_done;

    // Answer each transfer
    // The response flops decode the address phase straight from the pins,
    // because AHB-Lite wants the answer in the next cycle. Reads take one
    // wait state. A write of CONTROL or PARK_MASK waits while a command
    // crosses, and CONTROL gets an ERROR while the core domain is in reset.
    // Every ERROR takes the two cycles that AHB-Lite asks for.
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            readyout_q <= 1'b1;
            resp_q <= 1'b0;
        end else if (readyout_q) begin
            if (!new_transfer) begin
                readyout_q <= 1'b1;
                resp_q <= 1'b0;
            end else if (new_size_error) begin
                readyout_q <= 1'b0;
                resp_q <= 1'b1;
            end else if (!ahb_write) begin
                readyout_q <= 1'b0;
                resp_q <= 1'b0;
            end else if (new_control && !core_ready) begin
                readyout_q <= 1'b0;
                resp_q <= 1'b1;
            end else if (new_command && core_ready && blocked) begin
                readyout_q <= 1'b0;
                resp_q <= 1'b0;
            end else begin
                readyout_q <= 1'b1;
                resp_q <= 1'b0;
            end
        end else if (resp_q) begin
            readyout_q <= 1'b1;
            resp_q <= 1'b1;
        end else if (!phase_write_q) begin
            readyout_q <= 1'b1;
            resp_q <= 1'b0;
        end else if (phase_index_q == INDEX_CONTROL && !core_ready) begin
            readyout_q <= 1'b0;
            resp_q <= 1'b1;
        end else if (core_ready && blocked) begin
            readyout_q <= 1'b0;
            resp_q <= 1'b0;
        end else begin
            readyout_q <= 1'b1;
            resp_q <= 1'b0;
        end
    end

    // Keep the data phase's access
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            phase_valid_q <= 1'b0;
        end else if (readyout_q) begin
            phase_valid_q <= new_transfer;
        end
    end

    always_ff @(posedge hclk) begin
        if (new_transfer) begin
            phase_write_q <= ahb_write;
            phase_index_q <= new_index;
        end
    end

    // Owe a park mask after a write or a core reset
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            park_dirty_q <= 1'b0;
        end else if (!core_ready || park_done) begin
            park_dirty_q <= 1'b1;
        end else if (park_launch) begin
            park_dirty_q <= 1'b0;
        end
    end

    // Open the gate a cycle ahead of every change behind it
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            gate_enable_q <= 1'b1;
        end else begin
            gate_enable_q <= new_transfer | !readyout_q | event_coming;
        end
    end

    clock_gate u_clock_gate (
        .clk       (hclk),
        .enable    (gate_enable_q),
        .scan_en   (scan_en),
        .gated_clk (gated_hclk)
    );

    // Write the configuration
    always_ff @(posedge gated_hclk) begin
        if (!hresetn) begin
            list_base_low_q <= 27'd0;
            list_base_high_q <= 8'd0;
            park_mask_q <= 8'd0;
        end else if (write_done) begin
            if (phase_index_q == INDEX_LIST_BASE_LOW) begin
                list_base_low_q <= ahb_wdata[31:5];
            end
            if (phase_index_q == INDEX_LIST_BASE_HIGH) begin
                list_base_high_q <= ahb_wdata[7:0];
            end
            if (phase_index_q == INDEX_PARK_MASK) begin
                park_mask_q <= ahb_wdata[7:0];
            end
        end
    end

    // Capture each snapshot from the core domain
    always_ff @(posedge gated_hclk) begin
        if (!hresetn) begin
            status_busy_q <= 1'b0;
            status_done_q <= 1'b0;
            status_error_q <= 1'b0;
            status_aborted_q <= 1'b0;
            error_code_q <= 4'd0;
            error_index_q <= 8'd0;
            error_pass_q <= 16'd0;
            core_parked_q <= 8'd0;
            park_in_force_q <= 8'd0;
            job_count_q <= 32'd0;
            record_count_q <= 32'd0;
            pass_count_q <= 32'd0;
        end else if (event_valid) begin
            status_busy_q <= snapshot_busy;
            status_done_q <= snapshot_done;
            status_error_q <= snapshot_error;
            status_aborted_q <= snapshot_aborted;
            error_code_q <= snapshot_error_code;
            error_index_q <= snapshot_error_index;
            error_pass_q <= snapshot_error_pass;
            core_parked_q <= snapshot_core_parked;
            park_in_force_q <= snapshot_park_mask;
            job_count_q <= snapshot_job_count;
            record_count_q <= snapshot_record_count;
            pass_count_q <= snapshot_pass_count;
        end
    end

    // Select the read data
    always_comb begin
        case (phase_index_q)
            INDEX_ID: read_value = ID_VALUE;
            INDEX_STATUS: read_value = {26'd0, status_aborted_q, pending, !core_ready, status_error_q, status_done_q, status_busy_q};
            INDEX_LIST_BASE_LOW: read_value = {list_base_low_q, 5'd0};
            INDEX_LIST_BASE_HIGH: read_value = {24'd0, list_base_high_q};
            INDEX_PARK_MASK: read_value = {24'd0, park_mask_q};
            INDEX_PARK_STATUS: read_value = {16'd0, core_parked_q, park_in_force_q};
            INDEX_ERROR_LOG: read_value = {error_pass_q, error_index_q, 4'd0, error_code_q};
            INDEX_JOB_COUNT: read_value = job_count_q;
            INDEX_RECORD_COUNT: read_value = record_count_q;
            INDEX_PASS_COUNT: read_value = pass_count_q;
            default: read_value = 32'd0;
        endcase
    end

    // Load the read data in the wait state
    assign read_load = !readyout_q & !resp_q & phase_valid_q & !phase_write_q;

    always_ff @(posedge gated_hclk) begin
        if (read_load) begin
            rdata_q <= read_value;
        end
    end

    assign ahb_readyout = readyout_q;
    assign ahb_resp = resp_q;
    assign ahb_rdata = rdata_q;

endmodule
