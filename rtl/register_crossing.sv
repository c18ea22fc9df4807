// Register clock crossing

module register_crossing (
    input  logic        scan_en,

    // Register file side
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        command_launch,
    input  logic        command_start,
    input  logic        command_abort,
    input  logic        command_park,
    input  logic [34:0] command_list_base,
    input  logic [7:0]  command_park_mask,
    output logic        command_busy,
    output logic        core_ready,
    output logic        event_coming,
    output logic        event_valid,
    output logic        snapshot_busy,
    output logic        snapshot_done,
    output logic        snapshot_error,
    output logic        snapshot_aborted,
    output logic [3:0]  snapshot_error_code,
    output logic [7:0]  snapshot_error_index,
    output logic [15:0] snapshot_error_pass,
    output logic [7:0]  snapshot_core_parked,
    output logic [7:0]  snapshot_park_mask,
    output logic [31:0] snapshot_job_count,
    output logic [31:0] snapshot_record_count,
    output logic [31:0] snapshot_pass_count,

    // Core side
    input  logic        clk,
    input  logic        reset,
    output logic        cmd_start,
    output logic        cmd_abort,
    output logic [34:0] list_base,
    output logic [7:0]  park_mask,
    input  logic        replay_busy,
    input  logic        replay_done,
    input  logic        replay_error,
    input  logic        replay_aborted,
    input  logic [3:0]  error_code,
    input  logic [7:0]  error_index,
    input  logic [15:0] error_pass,
    input  logic [7:0]  core_parked,
    input  logic        counter_clear,
    input  logic [3:0]  job_issued,
    input  logic        record_pulse,
    input  logic        pass_pulse
);

    // Register file side state
    logic        host_active_q;
    logic        core_active_sync;
    logic        core_active_seen_q;
    logic        command_request_q;
    logic        command_acknowledge_sync;
    logic        command_accept;
    logic        launch_start_q;
    logic        launch_abort_q;
    logic        launch_park_q;
    logic [34:0] launch_list_base_q;
    logic [7:0]  launch_park_mask_q;
    logic        snapshot_request_sync;
    logic        snapshot_request_low_q;
    logic        snapshot_acknowledge_q;
    logic        event_valid_q;

    // Core side state
    logic        core_active_q;
    logic        host_active_sync;
    logic        host_active_seen_q;
    logic        host_ready;
    logic        command_request_sync;
    logic        command_request_low_q;
    logic        command_acknowledge_q;
    logic        command_take;
    logic        command_taken_q;
    logic        taken_start_q;
    logic        taken_abort_q;
    logic        taken_park_q;
    logic        cmd_start_q;
    logic        cmd_abort_q;
    logic [34:0] list_base_q;
    logic [7:0]  park_mask_q;
    logic [31:0] job_count_q;
    logic [31:0] record_count_q;
    logic [31:0] pass_count_q;
    logic        count_pulse;
    logic        snapshot_stale_q;
    logic        snapshot_differs;
    logic        snapshot_request_q;
    logic        snapshot_acknowledge_sync;
    logic        snapshot_launch;
    logic        sent_busy_q;
    logic        sent_done_q;
    logic        sent_error_q;
    logic        sent_aborted_q;
    logic [3:0]  sent_error_code_q;
    logic [7:0]  sent_error_index_q;
    logic [15:0] sent_error_pass_q;
    logic [7:0]  sent_core_parked_q;
    logic [7:0]  sent_park_mask_q;
    logic [31:0] sent_job_count_q;
    logic [31:0] sent_record_count_q;
    logic [31:0] sent_pass_count_q;

    // Reset state of each side, seen from the other
    synchronizer u_sync_host_active (
        .clk      (clk),
        .data_in  (host_active_q),
        .data_out (host_active_sync)
    );

    synchronizer u_sync_core_active (
        .clk      (hclk),
        .data_in  (core_active_q),
        .data_out (core_active_sync)
    );

    // Command handshake
    synchronizer u_sync_command_request (
        .clk      (clk),
        .data_in  (command_request_q),
        .data_out (command_request_sync)
    );

    synchronizer u_sync_command_acknowledge (
        .clk      (hclk),
        .data_in  (command_acknowledge_q),
        .data_out (command_acknowledge_sync)
    );

    // Snapshot handshake
    synchronizer u_sync_snapshot_request (
        .clk      (hclk),
        .data_in  (snapshot_request_q),
        .data_out (snapshot_request_sync)
    );

    synchronizer u_sync_snapshot_acknowledge (
        .clk      (clk),
        .data_in  (snapshot_acknowledge_q),
        .data_out (snapshot_acknowledge_sync)
    );

    // Mark the register file out of reset
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            host_active_q <= 1'b0;
        end else begin
            host_active_q <= 1'b1;
        end
    end

    // Delay the core's state by one more cycle
    // Left out of reset, so that an hclk reset alone does not look like a
    // core reset and make the register file send its park mask again.
    always_ff @(posedge hclk) begin
        core_active_seen_q <= core_active_sync;
    end

    assign core_ready = core_active_sync & core_active_seen_q;

    // Launch a command when the handshake is idle
    assign command_busy = command_request_q | command_acknowledge_sync;
    assign command_accept = command_launch & !command_busy & core_ready;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            command_request_q <= 1'b0;
        end else if (command_accept) begin
            command_request_q <= 1'b1;
        end else if (command_acknowledge_sync || !core_ready) begin
            command_request_q <= 1'b0;
        end
    end

    // Open the launch clock for a command that is accepted
    logic launch_enable;
    logic launch_clk;

    assign launch_enable = !hresetn || command_accept;

    clock_gate u_launch_gate (
        .clk       (hclk),
        .enable    (launch_enable),
        .scan_en   (scan_en),
        .gated_clk (launch_clk)
    );

    // Hold the command data from launch to acknowledge
    // No reset here, because the core side may be copying it while hresetn
    // is asserted.
    always_ff @(posedge launch_clk) begin
        if (command_accept) begin
            launch_start_q <= command_start;
            launch_abort_q <= command_abort;
            launch_park_q <= command_park;
            launch_list_base_q <= command_list_base;
            launch_park_mask_q <= command_park_mask;
        end
    end

    // Take a snapshot only after seeing the request low since reset
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            snapshot_request_low_q <= 1'b0;
        end else if (!snapshot_request_sync) begin
            snapshot_request_low_q <= 1'b1;
        end
    end

    // Open the register file's clock a cycle before the capture
    assign event_coming = snapshot_request_sync & snapshot_request_low_q & core_ready & !snapshot_acknowledge_q & !event_valid_q;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            event_valid_q <= 1'b0;
        end else begin
            event_valid_q <= event_coming;
        end
    end

    assign event_valid = event_valid_q;

    // Acknowledge once the register file has captured the snapshot
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            snapshot_acknowledge_q <= 1'b0;
        end else if (event_valid_q) begin
            snapshot_acknowledge_q <= 1'b1;
        end else if (!snapshot_request_sync) begin
            snapshot_acknowledge_q <= 1'b0;
        end
    end

    // Present the snapshot held on the core side
    assign snapshot_busy = sent_busy_q;
    assign snapshot_done = sent_done_q;
    assign snapshot_error = sent_error_q;
    assign snapshot_aborted = sent_aborted_q;
    assign snapshot_error_code = sent_error_code_q;
    assign snapshot_error_index = sent_error_index_q;
    assign snapshot_error_pass = sent_error_pass_q;
    assign snapshot_core_parked = sent_core_parked_q;
    assign snapshot_park_mask = sent_park_mask_q;
    assign snapshot_job_count = sent_job_count_q;
    assign snapshot_record_count = sent_record_count_q;
    assign snapshot_pass_count = sent_pass_count_q;

    // Mark the core domain out of reset
    always_ff @(posedge clk) begin
        if (reset) begin
            core_active_q <= 1'b0;
        end else begin
            core_active_q <= 1'b1;
        end
    end

    // Delay the register file's state by one more cycle
    always_ff @(posedge clk) begin
        host_active_seen_q <= host_active_sync;
    end

    assign host_ready = host_active_sync & host_active_seen_q;

    // Take a command only after seeing the request low since reset
    // A request still high from before a core reset is stale, and the
    // register file drops it once it sees the reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            command_request_low_q <= 1'b0;
        end else if (!command_request_sync) begin
            command_request_low_q <= 1'b1;
        end
    end

    assign command_take = command_request_sync & command_request_low_q & host_ready & !command_acknowledge_q & !reset;

    // Acknowledge the command
    always_ff @(posedge clk) begin
        if (reset) begin
            command_acknowledge_q <= 1'b0;
        end else if (command_take) begin
            command_acknowledge_q <= 1'b1;
        end else if (!command_request_sync || !host_ready) begin
            command_acknowledge_q <= 1'b0;
        end
    end

    // Copy the command's kind
    always_ff @(posedge clk) begin
        if (reset) begin
            command_taken_q <= 1'b0;
        end else begin
            command_taken_q <= command_take;
        end
    end

    // Open the command clock for a take and the cycle after it
    logic command_enable;
    logic command_clk;

    assign command_enable = reset || command_take || command_taken_q;

    clock_gate u_command_gate (
        .clk       (clk),
        .enable    (command_enable),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (command_take) begin
            taken_start_q <= launch_start_q;
            taken_abort_q <= launch_abort_q;
            taken_park_q <= launch_park_q;
        end
    end

    // Pulse start and abort
    always_ff @(posedge clk) begin
        if (reset) begin
            cmd_start_q <= 1'b0;
            cmd_abort_q <= 1'b0;
        end else begin
            cmd_start_q <= command_taken_q & taken_start_q;
            cmd_abort_q <= command_taken_q & taken_abort_q;
        end
    end

    // Keep the core domain's own park mask and list base
    // The register file holds the launched data until the acknowledge
    // returns, so it is still stable a cycle after the take.
    always_ff @(posedge command_clk) begin
        if (reset) begin
            park_mask_q <= 8'd0;
        end else if (command_taken_q && taken_park_q) begin
            park_mask_q <= launch_park_mask_q;
        end
    end

    always_ff @(posedge command_clk) begin
        if (command_taken_q && taken_start_q) begin
            list_base_q <= launch_list_base_q;
        end
    end

    assign cmd_start = cmd_start_q;
    assign cmd_abort = cmd_abort_q;
    assign list_base = list_base_q;
    assign park_mask = park_mask_q;

    // Open each counter's clock for its own pulse or a start
    // counter_clear needs cmd_start, which is the registered cmd_start_q.
    logic job_enable;
    logic record_enable;
    logic pass_enable;
    logic job_clk;
    logic record_clk;
    logic pass_clk;

    assign job_enable = reset || cmd_start_q || job_issued != 4'd0;
    assign record_enable = reset || cmd_start_q || record_pulse;
    assign pass_enable = reset || cmd_start_q || pass_pulse;

    clock_gate u_job_gate (
        .clk       (clk),
        .enable    (job_enable),
        .scan_en   (scan_en),
        .gated_clk (job_clk)
    );

    clock_gate u_record_gate (
        .clk       (clk),
        .enable    (record_enable),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    clock_gate u_pass_gate (
        .clk       (clk),
        .enable    (pass_enable),
        .scan_en   (scan_en),
        .gated_clk (pass_clk)
    );

    // Count jobs, records and passes since start
    always_ff @(posedge job_clk) begin
        if (reset || counter_clear) begin
            job_count_q <= 32'd0;
        end else if (job_issued != 4'd0) begin
            job_count_q <= job_count_q + 32'(job_issued);
        end
    end

    always_ff @(posedge record_clk) begin
        if (reset || counter_clear) begin
            record_count_q <= 32'd0;
        end else if (record_pulse) begin
            record_count_q <= record_count_q + 32'd1;
        end
    end

    always_ff @(posedge pass_clk) begin
        if (reset || counter_clear) begin
            pass_count_q <= 32'd0;
        end else if (pass_pulse) begin
            pass_count_q <= pass_count_q + 32'd1;
        end
    end

    // Note a counter change since the last snapshot
    // A snapshot is also owed after either reset, so the flag sets while the
    // register file is in reset and comes out of the core reset set.
    assign count_pulse = (job_issued != 4'd0) | record_pulse | pass_pulse | counter_clear;

    always_ff @(posedge clk) begin
        if (reset) begin
            snapshot_stale_q <= 1'b1;
        end else if (!host_ready) begin
            snapshot_stale_q <= 1'b1;
        end else if (snapshot_launch) begin
            snapshot_stale_q <= count_pulse;
        end else if (count_pulse) begin
            snapshot_stale_q <= 1'b1;
        end
    end

    // Compare the status with the last snapshot sent
    assign snapshot_differs = (replay_busy != sent_busy_q)
                            | (replay_done != sent_done_q)
                            | (replay_error != sent_error_q)
                            | (replay_aborted != sent_aborted_q)
                            | (error_code != sent_error_code_q)
                            | (error_index != sent_error_index_q)
                            | (error_pass != sent_error_pass_q)
                            | (core_parked != sent_core_parked_q)
                            | (park_mask_q != sent_park_mask_q);

    // Launch a snapshot when idle and something changed
    assign snapshot_launch = !snapshot_request_q & !snapshot_acknowledge_sync & host_ready & !reset & (snapshot_stale_q | snapshot_differs);

    // Hold a request through a core reset until it is acknowledged
    // The register file sees a short core reset two to three hclk cycles
    // late and may still acknowledge a request that the reset had dropped,
    // and that acknowledge would then be taken for the next snapshot, which
    // the register file never captures. Held, the request always ends with
    // its own acknowledge, and the held registers stay still until they are
    // captured. Only a register file reset, which clears its side of the
    // handshake, drops the request, and it does so at power-up too.
    always_ff @(posedge clk) begin
        if (snapshot_launch) begin
            snapshot_request_q <= 1'b1;
        end else if (snapshot_acknowledge_sync || !host_ready) begin
            snapshot_request_q <= 1'b0;
        end
    end

    // Open the snapshot clock for a launch
    logic sent_enable;
    logic sent_clk;

    assign sent_enable = reset || snapshot_launch;

    clock_gate u_sent_gate (
        .clk       (clk),
        .enable    (sent_enable),
        .scan_en   (scan_en),
        .gated_clk (sent_clk)
    );

    // Hold the snapshot from launch to acknowledge
    // No reset here, because the register file may be capturing it while
    // the core domain is in reset.
    always_ff @(posedge sent_clk) begin
        if (snapshot_launch) begin
            sent_busy_q <= replay_busy;
            sent_done_q <= replay_done;
            sent_error_q <= replay_error;
            sent_aborted_q <= replay_aborted;
            sent_error_code_q <= error_code;
            sent_error_index_q <= error_index;
            sent_error_pass_q <= error_pass;
            sent_core_parked_q <= core_parked;
            sent_park_mask_q <= park_mask_q;
            sent_job_count_q <= job_count_q;
            sent_record_count_q <= record_count_q;
            sent_pass_count_q <= pass_count_q;
        end
    end

endmodule
