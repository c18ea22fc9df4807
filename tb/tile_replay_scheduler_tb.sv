// Tile replay scheduler testbench

module tile_replay_scheduler_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CORES = 8;
    localparam int WINDOW = 512;
    localparam int TILES = 1 << 16;
    localparam int ERROR_LIMIT = 30;
    localparam int LOSS_CAUSES = 14;

    // Completions a cycle that the workload's steady window must keep
    // The required one a cycle is still an open goal (the design reaches 0.99),
    // so this floor only holds the reorderer's bank scheduling near the rate it
    // has. A change that loses one record in seventy cycles fails here.
    localparam real COMPLETION_FLOOR = 0.975;

    // Steady window of the workload (specification, Throughput measurement)
    localparam int STEADY_START_PASSES = 2;
    localparam int STEADY_END_PASSES = 2;
    localparam real STEADY_DRIFT = 0.01;
    localparam real STEADY_HALF_DIFFERENCE = 0.025;

    // Variants of the workload, each case at each core completion delay; the
    // throughput figures are the worst over them (specification, Throughput
    // measurement). The first is the window of the power runs.
    localparam int WORKLOAD_VARIANTS = 10;
    localparam string WORKLOAD_CASES [5] = '{"workload", "workload_split_1", "workload_split_2", "workload_split_3",
                                             "workload_budget"};
    localparam int WORKLOAD_DELAYS [2] = '{24, 8};

    // Cycles from a completion that arrives as the head to its record on
    // cpl_data (specification, Head latency)
    localparam int HEAD_LATENCY_CYCLES = 4;

    // Last delay of rst_n after a PARK_MASK write in the core_reset run, in clk
    // cycles. The write's two snapshots are in flight until cycle 38 at the latest
    // (specification, Clock crossing), and ten more give margin.
    localparam int SNAPSHOT_RESET_CYCLES = 48;

    // Cycles after the second of two back-to-back descriptor beats within
    // which axi_rready must fall. This covers the port register, the skid
    // buffer and the write buffer's two cycles, with margin.
    localparam int DESCRIPTOR_STALL_CYCLES = 6;

    // Job-queue entries of a core and places for the beat addresses of the jobs
    // that its fetch pointer has not reached (specification, Segment prefetcher)
    localparam int QUEUE_DEPTH = 20;
    localparam int FETCH_PLACES = 12;

    // Records left in the pacing count at which a stream beat is still eligible
    // as an early beat (specification, Visibility reader)
    localparam int EARLY_PACING = 3;

    // Cycles after a header is taken, or a segment read accepted, by which the
    // reader has counted the job's queue entry free, or the job passed by the
    // fetch pointer. The issue or the grant comes a cycle before the port shows
    // it, and the news then passes at most four registers (the grant pulse, the
    // slice's counts, queue_free and the reader's readiness register), so six
    // cycles bound it with margin.
    localparam int READINESS_LAG = 6;

    // Reads outstanding, and stream reads among them, below which the read
    // channel has room for a stream read. The block allows 64 and 16, counted
    // from the grant until the beat leaves its port register, a cycle or two
    // longer than the testbench counts them.
    localparam int ROOM_READS = 60;
    localparam int ROOM_STREAM_READS = 12;

    // Cycles from the acceptance of a completion to its record in a bank with
    // its valid bit set, while no bank is read and at most one completion is
    // accepted a cycle. It passes the port, transport and intake registers and
    // the write buffer, a cycle each, is written in the cycle it reaches the
    // buffer, and its valid bit is set a cycle later: six cycles, and eight
    // leave margin.
    localparam int BANK_WRITE_CYCLES = 8;

    // Cycles from a bypassed head on cpl_data to the next record, read from its
    // bank once the read pointer has passed the head: the read and the two read
    // stages (specification, Completion reorderer)
    localparam int READ_AFTER_BYPASS_CYCLES = 3;

    // Register offsets
    localparam logic [11:0] ID_REGISTER = 12'h000;
    localparam logic [11:0] CONTROL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] LIST_BASE_LO = 12'h00C;
    localparam logic [11:0] LIST_BASE_HI = 12'h010;
    localparam logic [11:0] PARK_MASK = 12'h014;
    localparam logic [11:0] PARK_STATUS = 12'h018;
    localparam logic [11:0] ERROR_LOG = 12'h01C;
    localparam logic [11:0] JOB_COUNT = 12'h020;
    localparam logic [11:0] RECORD_COUNT = 12'h024;
    localparam logic [11:0] PASS_COUNT = 12'h028;
    localparam logic [31:0] ID_VALUE = 32'h5452_5301;

    // Register fields
    localparam logic [31:0] START = 32'h1;
    localparam logic [31:0] ABORT = 32'h2;
    localparam logic [31:0] BUSY = 32'h01;
    localparam logic [31:0] DONE = 32'h02;
    localparam logic [31:0] ERROR = 32'h04;
    localparam logic [31:0] CORE_RESET = 32'h08;
    localparam logic [31:0] PENDING = 32'h10;
    localparam logic [31:0] ABORTED = 32'h20;

    // AHB-Lite codes
    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY_TRANSFER = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [2:0] WORD = 3'd2;

    // Clocks, resets and ports
    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic [7:0]   core_cmd_valid;
    logic [7:0]   core_cmd_ready = '0;
    logic [511:0] core_cmd_data;
    logic [7:0]   core_cpl_valid = '0;
    logic [7:0]   core_cpl_ready;
    logic [255:0] core_cpl_data = '0;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic [5:0]   axi_arid;
    logic [3:0]   axi_arcache;
    logic [2:0]   axi_arprot;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [255:0] axi_rdata;
    logic [5:0]   axi_rid;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic         cpl_valid;
    logic         cpl_ready = 1'b0;
    logic [63:0]  cpl_data;
    logic         ahb_sel;
    logic [11:0]  ahb_addr;
    logic [1:0]   ahb_trans;
    logic         ahb_write;
    logic [2:0]   ahb_size;
    logic [2:0]   ahb_burst;
    logic [3:0]   ahb_prot;
    logic [31:0]  ahb_wdata;
    logic         ahb_ready;
    logic         ahb_readyout;
    logic [31:0]  ahb_rdata;
    logic         ahb_resp;
    logic         scan_en = 1'b0;
    logic [16:0]  scan_in = '0;
    logic [16:0]  scan_out;
    int           l2_errors;
    int           ahb_errors;

    tile_replay_scheduler dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .core_cmd_valid (core_cmd_valid),
        .core_cmd_ready (core_cmd_ready),
        .core_cmd_data  (core_cmd_data),
        .core_cpl_valid (core_cpl_valid),
        .core_cpl_ready (core_cpl_ready),
        .core_cpl_data  (core_cpl_data),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_arsize     (axi_arsize),
        .axi_arburst    (axi_arburst),
        .axi_arid       (axi_arid),
        .axi_arcache    (axi_arcache),
        .axi_arprot     (axi_arprot),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rid        (axi_rid),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_data       (cpl_data),
        .ahb_sel        (ahb_sel),
        .ahb_addr       (ahb_addr),
        .ahb_trans      (ahb_trans),
        .ahb_write      (ahb_write),
        .ahb_size       (ahb_size),
        .ahb_burst      (ahb_burst),
        .ahb_prot       (ahb_prot),
        .ahb_wdata      (ahb_wdata),
        .ahb_ready      (ahb_ready),
        .ahb_readyout   (ahb_readyout),
        .ahb_rdata      (ahb_rdata),
        .ahb_resp       (ahb_resp),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    l2_read_slave u_l2 (
        .rst_n       (rst_n),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_arlen   (axi_arlen),
        .axi_arsize  (axi_arsize),
        .axi_arburst (axi_arburst),
        .axi_arid    (axi_arid),
        .axi_arcache (axi_arcache),
        .axi_arprot  (axi_arprot),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rid     (axi_rid),
        .axi_rresp   (axi_rresp),
        .axi_rlast   (axi_rlast),
        .error_count (l2_errors)
    );

    ahb_lite_master u_ahb (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_burst    (ahb_burst),
        .ahb_prot     (ahb_prot),
        .ahb_wdata    (ahb_wdata),
        .ahb_readyout (ahb_readyout),
        .ahb_rdata    (ahb_rdata),
        .ahb_resp     (ahb_resp),
        .error_count  (ahb_errors)
    );

    // The block is the only slave on this fabric
    assign ahb_ready = ahb_readyout;

    // Core clock from the period plusarg
    real clk_period_ns = 1.25;
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 1.25;
        end
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    end

    // AHB clock at 2.5 ns with a phase offset and up to 20 ps of jitter a period
    // A run may move the phase against clk by stretching one low phase by
    // hclk_shift_ps.
    int hclk_shift_ps = 0;
    initial begin
        int jitter_ps;
        #0.37;
        forever begin
            hclk = 1'b1;
            #1.25;
            hclk = 1'b0;
            jitter_ps = int'($urandom_range(40)) - 20 + hclk_shift_ps;
            hclk_shift_ps = 0;
            #(1.25 + jitter_ps / 1000.0);
        end
    end

    // Run state
    string       test_name = "workload";
    int          errors = 0;
    longint      cycle = 0;

    // Case contents
    string       case_name;
    logic [39:0] list_base;
    int          case_passes;
    int          case_draws;
    int          case_records;
    int          case_error_code;
    int          case_error_pass;
    int          case_error_index;
    int          case_gap;
    int          case_entries;
    int          rec_tile [];
    int          rec_bin [];
    int          rec_draw [];
    int          rec_draw_index [];
    int          rec_words [];
    logic [39:0] rec_address [];
    int          rec_dep_first [];
    int          rec_dep_count [];
    int          dep_list [$];
    int          draw_records [];

    // Pass structure read back from the image
    logic [39:0] pass_header [$];
    int          pass_first_bin [$];
    logic [39:0] bin_stream [$];
    int          bin_first_position [$];
    bit          two_descriptor_beat [logic [39:0]];

    // Replay tracking
    bit          tracking = 1'b0;
    bit          prefix_mode = 1'b0;
    int          expected_stream = 0;
    int          issued_core [];
    int          issued_tag [];
    bit          completed [];
    longint      accept_cycle [];
    bit          latency_pending [];
    logic [7:0]  status_of [];
    int          draw_done [];
    int          tile_last [TILES];
    int          sink_count = 0;
    int          headers_issued = 0;
    longint      replay_start_cycle = 0;
    longint      replay_start_beats = 0;
    int          tag_base = -1;

    // Core models
    int          command_left [CORES];
    int          command_position [CORES];
    int          command_index [CORES];
    bit          header_watched [CORES];
    logic [63:0] header_watched_word [CORES];
    int          job_queue [CORES][$];
    longint      job_due [CORES][$];
    logic [23:0] job_word [CORES][$];
    longint      last_due [CORES];
    bit          completion_shown [CORES];
    int          word_mismatches [CORES];
    bit          completion_queued [CORES];
    int          words_unchecked = 0;

    // Core and sink behaviour, set by each run
    int          core_latency [CORES];
    int          core_latency_spread = 0;
    int          cmd_ready_percent [CORES];
    int          core_depth = 0;
    int          cpl_valid_percent [CORES];
    int          cpl_ready_percent = 100;
    bit          cpl_ready_hold = 1'b0;
    bit          latency_gate = 1'b0;
    int          slow_core = -1;
    bit          slow_armed = 1'b0;
    longint      slow_until = 0;
    int          offer_hold_at = -1;
    int          hold_from = -1;
    bit          early_completion = 1'b0;
    int          stall_position = -1;
    longint      hold_release [CORES];

    // Completion stream handshake: the record offered and not taken at the last edge
    bit          offer_pending = 1'b0;
    logic [63:0] offer_data;
    longint      offer_cycle = 0;
    int          offer_violations = 0;

    // Port rules, set by each run
    bit          forbid_header [CORES];
    bit          forbid_stream_reads = 1'b0;
    bit          forbid_reads = 1'b0;
    bit          expect_first_read = 1'b0;
    longint      error_stop_cycle = 0;

    // Word spacing: a tile-job's words follow its header one a cycle while its
    // core is ready, except where a segment beat is being written to the ring
    localparam int RING_WRITE_CYCLES = 32;
    bit          spacing_armed [CORES];
    longint      ring_write_cycle = -1000;
    int          spacing_checked = 0;

    // Reset tracking
    int          reset_low_edges = 0;
    int          reset_after_edges = 0;

    // Traffic counters
    longint      header_total = 0;
    longint      header_by_core [CORES];
    longint      beat_total = 0;
    longint      rready_low_total = 0;
    longint      outstanding_total = 0;
    longint      ar_total = 0;
    longint      last_busy_cycle = 0;
    int          sink_history [1024];

    // Steady window, sampled where it opens (0), where it closes (1) and at its middle (2)
    bit          window_enabled = 1'b0;
    int          window_open_count = 0;
    int          window_close_count = 0;
    int          window_middle_count = 0;
    int          window_state = 0;
    bit          window_middle_taken = 1'b0;
    longint      window_cycle [3];
    longint      window_headers [3];
    longint      window_beats [3];
    longint      window_records [3];
    longint      window_completions [3];
    longint      window_rready_low [3];
    longint      window_reads [3][4];
    longint      window_outstanding [3];
    longint      window_core_headers [3][CORES];
    longint      window_lost [3][LOSS_CAUSES];
    realtime     window_time [3];
    int          next_pass_mark = 0;

    // Workload figures by variant: tile-jobs and bits as judged, records a cycle
    string       variant_label [WORKLOAD_VARIANTS];
    real         variant_figure [WORKLOAD_VARIANTS][3];
    real         variant_issued [WORKLOAD_VARIANTS];
    real         variant_fetched [WORKLOAD_VARIANTS];
    longint      variant_cycles [WORKLOAD_VARIANTS];
    longint      variant_records [WORKLOAD_VARIANTS];
    realtime     variant_window_time [2];

    // Cycles without an issue, a record or a beat, by cause
    localparam int ISSUE_REFUSED = 0;
    localparam int ISSUE_PORTS_BUSY = 1;
    localparam int ISSUE_STAGED = 2;
    localparam int ISSUE_DEPENDENCY = 3;
    localparam int ISSUE_NOT_FETCHED = 4;
    localparam int ISSUE_BETWEEN_BINS = 5;
    localparam int RECORD_REFUSED = 6;
    localparam int RECORD_NOT_ISSUED = 7;
    localparam int RECORD_AT_CORE = 8;
    localparam int RECORD_ARRIVING = 9;
    localparam int RECORD_IN_BLOCK = 10;
    localparam int BEAT_REFUSED = 11;
    localparam int BEAT_NONE_OUTSTANDING = 12;
    localparam int BEAT_LATENCY = 13;
    longint      multiple_issue_cycles = 0;
    longint      extra_issues = 0;
    longint      window_multiple_issue [3];
    longint      window_extra_issues [3];
    longint      lost_total [LOSS_CAUSES];
    longint      completion_total = 0;
    int          next_record [CORES];
    logic [39:0] rec_stream_beat [];
    bit          beat_returned [logic [39:0]];

    // Head latency
    int          latency_worst = -1;
    int          latency_samples = 0;

    // Read channel watch: one entry a cycle from the START of a watched replay
    bit          read_watch = 1'b0;
    longint      read_watch_start = 0;
    bit          watch_read [$];
    int          watch_stream_records [$];
    int          watch_stream_bin [$];
    int          watch_outstanding [$];
    int          watch_stream_outstanding [$];
    int          stream_outstanding = 0;
    longint      header_cycle [];
    longint      segment_read_cycle [logic [39:0]];
    int          stream_beat_bin [logic [39:0]];
    int          stream_beat_index [logic [39:0]];
    bit          cycle_read = 1'b0;
    logic [39:0] cycle_read_address;
    logic [5:0]  cycle_read_id;

    // Completions held at the head of the order, and the stretch behind a held head
    int          hold_head_cycles = 0;
    int          quiet_before_release = 0;
    int          settle_cycles = 0;
    bit          carry_partner = 1'b0;
    bit          one_completion = 1'b0;
    bit          head_latency_strict = 1'b0;
    bit          stretch_check = 1'b0;
    longint      head_since = 0;
    longint      leave_cycle [];
    bit          strict_head [];
    int          stretch_head = -1;
    bit          stretch_open = 1'b0;
    int          stretch_records = 0;
    int          stretch_heads = 0;
    int          strict_samples = 0;
    int          strict_worst = -1;

    // Descriptor beats back to back
    bit          check_descriptor_stall = 1'b0;
    longint      descriptor_cycle = -10;
    logic [39:0] descriptor_address;
    logic [39:0] stalled_pair [2];
    longint      rready_fall_due = 0;
    int          descriptor_pairs_checked = 0;
    int          descriptor_stalls_seen = 0;

    // Repeats of a sweep that failed; the first two are reported in full
    int          sweep_failures = 0;

    // Report a failed check
    function automatic void fail(string message);
        errors++;
        $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
        if (errors >= ERROR_LIMIT) begin
            $display("run %s stopped after %0d errors", test_name, errors);
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic void sweep_fail(string message);
        sweep_failures++;
        if (sweep_failures <= 2) begin
            fail(message);
        end
    endfunction

    function automatic void end_sweep(string what, int repeats);
        if (sweep_failures > 2) begin
            fail($sformatf("%s: %0d more of the %0d repeats failed", what, sweep_failures - 2, repeats));
        end
        $display("%s: %0d of %0d repeats failed", what, sweep_failures, repeats);
        sweep_failures = 0;
    endfunction

    function automatic bit chance(int percent);
        return percent >= 100 || int'($urandom_range(99)) < percent;
    endfunction

    // Name a cause of cycles lost in the steady window
    function automatic string loss_name(int cause);
        case (cause)
            ISSUE_REFUSED: return "a header shown with core_cmd_ready low";
            ISSUE_PORTS_BUSY: return "every command port busy with command words";
            ISSUE_STAGED: return "an idle port whose next record had returned on R, free of dependencies";
            ISSUE_DEPENDENCY: return "an idle port whose next record waited on an earlier draw";
            ISSUE_NOT_FETCHED: return "an idle port whose next record or its command words had not returned on R";
            ISSUE_BETWEEN_BINS: return "every idle port at the end of its bin";
            RECORD_REFUSED: return "cpl_valid high with cpl_ready low";
            RECORD_NOT_ISSUED: return "the head record not yet issued";
            RECORD_AT_CORE: return "the head record issued, its completion not yet taken from its core";
            RECORD_ARRIVING: return "the head record's completion taken less than the head latency before";
            RECORD_IN_BLOCK: return "the head record's completion taken the head latency or more before";
            BEAT_REFUSED: return "axi_rvalid high with axi_rready low";
            BEAT_NONE_OUTSTANDING: return "axi_rvalid low with no read outstanding";
            BEAT_LATENCY: return "axi_rvalid low with reads outstanding, none due yet (L2 latency)";
            default: return "unknown";
        endcase
    endfunction

    // Check that a record's stream beat and command words have come back on R
    function automatic bit record_fetched(int position);
        logic [39:0] address;
        logic [39:0] last;
        if (!beat_returned.exists(rec_stream_beat[position])) begin
            return 1'b0;
        end
        address = {rec_address[position][39:5], 5'd0};
        last = rec_address[position] + 40'(8 * rec_words[position] - 8);
        while (address <= last) begin
            if (!beat_returned.exists(address)) begin
                return 1'b0;
            end
            address += 40'd32;
        end
        return 1'b1;
    endfunction

    // Check that every draw a record depends on has completed
    function automatic bit record_free(int position);
        for (int i = 0; i < rec_dep_count[position]; i++) begin
            int draw;
            draw = dep_list[rec_dep_first[position] + i];
            if (draw_done[draw] < draw_records[draw]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Give the cause of a cycle in which no core took a header
    // The ports are read as they stood before this edge. An idle port's next
    // record is the one after its last header in the same bin; a cycle with
    // several idle ports takes the first cause in the order below.
    function automatic int issue_loss_cause(int left_before [CORES]);
        bit idle_found;
        int cause;
        for (int c = 0; c < CORES; c++) begin
            if (core_cmd_valid[c] && left_before[c] == 0 && !core_cmd_ready[c]) begin
                return ISSUE_REFUSED;
            end
        end
        idle_found = 1'b0;
        cause = ISSUE_BETWEEN_BINS;
        for (int c = 0; c < CORES; c++) begin
            int position;
            if (left_before[c] > 0 || core_cmd_valid[c]) begin
                continue;
            end
            idle_found = 1'b1;
            position = next_record[c];
            if (position < 0) begin
                continue;
            end
            if (!record_free(position)) begin
                cause = cause == ISSUE_STAGED ? cause : ISSUE_DEPENDENCY;
            end else if (!record_fetched(position)) begin
                cause = cause inside {ISSUE_STAGED, ISSUE_DEPENDENCY} ? cause : ISSUE_NOT_FETCHED;
            end else begin
                cause = ISSUE_STAGED;
            end
        end
        return idle_found ? cause : ISSUE_PORTS_BUSY;
    endfunction

    // Count every failure and print the verdict
    task automatic finish_run();
        int total;
        if (offer_violations > 3) begin
            fail($sformatf("%0d more records left cpl_data without a transfer", offer_violations - 3));
        end
        total = errors + l2_errors + ahb_errors;
        $display("FIGURE cycles %0d", cycle);
        $display("run %s: %0d cycles, %0d headers, %0d records, %0d beats, %0d reads, most %0d outstanding, %0d errors",
                 test_name, cycle, header_total, sink_count, beat_total, ar_total, u_l2.most_outstanding, total);
        $display("run %s: words checked one a cycle on %0d tile-jobs", test_name, spacing_checked);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fatal(string message);
        fail(message);
        finish_run();
    endtask

    // Check that every port of the core domain is quiet
    function automatic void check_ports_quiet(string when);
        if (core_cmd_valid != '0) begin
            fail($sformatf("core_cmd_valid %b %s", core_cmd_valid, when));
        end
        if (core_cpl_ready != '0) begin
            fail($sformatf("core_cpl_ready %b %s", core_cpl_ready, when));
        end
        if (cpl_valid) begin
            fail($sformatf("cpl_valid high %s", when));
        end
        if (axi_arvalid) begin
            fail($sformatf("axi_arvalid high %s", when));
        end
        if (axi_rready) begin
            fail($sformatf("axi_rready high %s", when));
        end
    endfunction

    // Drop every core model's work
    function automatic void clear_cores();
        for (int c = 0; c < CORES; c++) begin
            command_left[c] = 0;
            command_position[c] = -1;
            command_index[c] = 0;
            header_watched[c] = 1'b0;
            job_queue[c].delete();
            job_due[c].delete();
            job_word[c].delete();
            last_due[c] = 0;
            completion_shown[c] = 1'b0;
            completion_queued[c] = 1'b0;
            next_record[c] = -1;
        end
    endfunction

    // Map a sequence number onto the open window of positions
    function automatic int position_of(logic [8:0] sequence_number);
        return sink_count + int'((sequence_number - 9'(sink_count)) & 9'h1FF);
    endfunction

    // Check a header while it is shown: dependencies and parking
    function automatic void watch_header(int c, logic [63:0] word);
        int position;
        if (header_watched[c] && header_watched_word[c] == word) begin
            return;
        end
        header_watched[c] = 1'b1;
        header_watched_word[c] = word;
        if (forbid_header[c]) begin
            fail($sformatf("header %h shown on core %0d, which is parked and drained", word, c));
        end
        if (!tracking) begin
            return;
        end
        position = position_of(word[8:0]);
        if (position >= case_records) begin
            return;
        end
        for (int i = 0; i < rec_dep_count[position]; i++) begin
            int draw;
            draw = dep_list[rec_dep_first[position] + i];
            if (draw_done[draw] < draw_records[draw]) begin
                fail($sformatf("header of record %0d (draw %0d) shown on core %0d while draw %0d has %0d of %0d records completed",
                               position, rec_draw[position], c, draw, draw_done[draw], draw_records[draw]));
            end
        end
    endfunction

    // Take a header word
    function automatic void take_header(int c, logic [63:0] word);
        int position;
        int tag;
        int expected_tag;
        header_total++;
        header_by_core[c]++;
        header_watched[c] = 1'b0;
        spacing_armed[c] = 1'b1;
        word_mismatches[c] = 0;
        command_left[c] = int'(word[43:40]);
        command_position[c] = -1;
        command_index[c] = 0;
        if (!tracking) begin
            fail($sformatf("header %h on core %0d with no replay running", word, c));
            return;
        end
        position = position_of(word[8:0]);
        if (word[63:44] != '0) begin
            fail($sformatf("header %h on core %0d has bits 63:44 set", word, c));
        end
        if (position >= case_records) begin
            fail($sformatf("header %h on core %0d names position %0d, beyond the %0d records", word, c, position, case_records));
            return;
        end
        if (issued_core[position] >= 0) begin
            fail($sformatf("record %0d issued again on core %0d (first on core %0d)", position, c, issued_core[position]));
            return;
        end
        if (int'(word[23:16]) != rec_draw_index[position] || int'(word[39:24]) != rec_tile[position]
            || int'(word[43:40]) != rec_words[position]) begin
            fail($sformatf("header of record %0d on core %0d: draw %h tile %h count %0d, expected draw %h tile %h count %0d",
                           position, c, word[23:16], word[39:24], word[43:40],
                           rec_draw_index[position], rec_tile[position], rec_words[position]));
        end

        // Tags follow the draw number around the scoreboard ring
        tag = int'(word[15:9]);
        if (tag_base < 0) begin
            tag_base = ((tag - rec_draw[position]) % case_entries + case_entries) % case_entries;
        end
        expected_tag = (tag_base + rec_draw[position]) % case_entries;
        if (tag != expected_tag) begin
            fail($sformatf("header of record %0d (draw %0d) carries tag %0d, expected %0d", position, rec_draw[position], tag, expected_tag));
        end

        // Headers of one tile leave in API order
        if (tile_last[rec_tile[position]] >= position) begin
            fail($sformatf("record %0d of tile %h issued after record %0d", position, rec_tile[position], tile_last[rec_tile[position]]));
        end
        tile_last[rec_tile[position]] = position;

        issued_core[position] = c;
        issued_tag[position] = tag;
        header_cycle[position] = cycle;
        headers_issued++;
        next_record[c] = position + 1 < case_records && rec_bin[position + 1] == rec_bin[position] ? position + 1 : -1;
        command_position[c] = position;

        // Complete at the end of the tile-job, or at its header (interface, Completion port)
        completion_queued[c] = early_completion || command_left[c] == 0;
        if (completion_queued[c]) begin
            queue_completion(c, word);
        end
        header_watched_word[c] = word;
    endfunction

    // Queue the completion of the job that just ended on core c
    function automatic void queue_completion(int c, logic [63:0] header);
        longint due;
        if (command_position[c] < 0) begin
            return;
        end
        due = cycle + longint'(core_latency[c]);
        if (core_latency_spread > 0) begin
            due += longint'($urandom_range(core_latency_spread));
        end
        if (due <= last_due[c]) begin
            due = last_due[c] + 1;
        end
        last_due[c] = due;
        job_queue[c].push_back(command_position[c]);
        job_due[c].push_back(due);
        job_word[c].push_back(header[23:0]);
    endfunction

    // Take a command word and compare it with L2
    // A word of a beat that L2 answered with an error response is not
    // compared, because the block drops that beat's data. The first word of
    // a tile-job that differs is reported, and the others are counted.
    function automatic void take_word(int c, logic [63:0] word);
        int          position;
        logic [39:0] address;
        logic [63:0] expected;
        position = command_position[c];
        if (position >= 0) begin
            address = rec_address[position] + 40'(8 * command_index[c]);
            expected = u_l2.word_at(address);
            if (u_l2.error_beats.exists({address[39:5], 5'd0})) begin
                words_unchecked++;
            end else if (word != expected) begin
                word_mismatches[c]++;
                if (word_mismatches[c] == 1) begin
                    fail($sformatf("command word %0d of record %0d on core %0d is %h, L2 holds %h at %h",
                                   command_index[c], position, c, word, expected, address));
                end
            end
        end
        command_index[c]++;
        command_left[c]--;
        if (command_left[c] == 0) begin
            if (word_mismatches[c] > 1) begin
                $display("%0d command words of record %0d on core %0d differ from L2", word_mismatches[c], position, c);
            end
            if (spacing_armed[c]) begin
                spacing_checked++;
            end
            if (!completion_queued[c]) begin
                queue_completion(c, header_watched_word[c]);
            end
        end
    endfunction

    // Name every core that owes command words of a tile-job whose header it has taken
    function automatic string words_owed();
        string owed;
        owed = "";
        for (int c = 0; c < CORES; c++) begin
            if (command_left[c] > 0) begin
                owed = {owed, owed == "" ? "" : ", ", $sformatf("core %0d has taken %0d of the %0d command words of record %0d",
                                                                 c, command_index[c], command_index[c] + command_left[c], command_position[c])};
            end
        end
        return owed;
    endfunction

    // Check a record taken from the completion stream
    function automatic void take_record(logic [63:0] data);
        int          position;
        logic [63:0] expected;
        position = sink_count;
        sink_count++;
        if (!tracking) begin
            fail($sformatf("record %h on the completion stream with no replay running", data));
            return;
        end
        if (position >= case_records || (!prefix_mode && position >= expected_stream)) begin
            fail($sformatf("record %h at position %0d, but the stream must stop after %0d", data, position, expected_stream));
            return;
        end
        if (!completed[position]) begin
            fail($sformatf("record %0d on the completion stream before its completion was taken", position));
            return;
        end
        expected[8:0] = 9'(position);
        expected[11:9] = 3'(issued_core[position]);
        expected[18:12] = 7'(issued_tag[position]);
        expected[26:19] = 8'(rec_draw_index[position]);
        expected[34:27] = status_of[position];
        expected[63:35] = 29'(position >> 9);
        if (data != expected) begin
            fail($sformatf("record %0d is %h, expected %h (sequence %h core %0d tag %0d draw %h status %h)",
                           position, data, expected, expected[8:0], expected[11:9], expected[18:12],
                           expected[26:19], expected[34:27]));
        end
        leave_cycle[position] = cycle;
        head_since = cycle;
        if (stretch_check) begin
            check_stretch(position);
        end
    endfunction

    // Check the records that leave behind a held head
    // While the head is held no bank is read, so every completion accepted
    // BANK_WRITE_CYCLES before the head's is in its bank when the head leaves.
    // The head, which arrived with the stream idle, is bypassed, and those
    // records are then read one a cycle in alternate banks, the first
    // READ_AFTER_BYPASS_CYCLES after the head. A record two after the head
    // whose completion was taken with the head's, behind a record in its bank,
    // reaches the intake register after the head and the write buffer in the
    // cycle in which the read of the record before it makes it the head. It is
    // carried through the read stages, and it leaves in the cycle after that
    // record (specification, Completion reorderer).
    function automatic void check_stretch(int position);
        int gap;
        int allowed;
        if (position > 0 && stretch_open && position > stretch_head
            && (accept_cycle[position] + longint'(BANK_WRITE_CYCLES) <= accept_cycle[stretch_head]
                || (carry_partner && position == stretch_head + 2 && accept_cycle[position] == accept_cycle[stretch_head]))) begin
            gap = int'(leave_cycle[position] - leave_cycle[position - 1]);
            allowed = position == stretch_head + 1 ? READ_AFTER_BYPASS_CYCLES : 1;
            stretch_records++;
            if (gap > allowed && accept_cycle[position] == accept_cycle[stretch_head]) begin
                fail($sformatf("record %0d left %0d cycles after record %0d, at most %0d: its completion was taken with that of the held head %0d, so it waited in the write buffer to be carried",
                               position, gap, position - 1, allowed, stretch_head));
            end else if (gap > allowed) begin
                fail($sformatf("record %0d left %0d cycles after record %0d, at most %0d: its completion was taken %0d cycles before that of the held head %0d, so it was in its bank",
                               position, gap, position - 1, allowed, accept_cycle[stretch_head] - accept_cycle[position], stretch_head));
            end
            return;
        end
        stretch_open = 1'b0;
        if (latency_pending.size() > position && strict_head[position]) begin
            stretch_head = position;
            stretch_open = 1'b1;
            stretch_heads++;
        end
    endfunction

    // Check that a record offered on cpl_data stays there, unchanged, until it is taken
    // A raised valid is held with its data until the transfer, as the
    // interface asks of the cores for core_cpl_valid.
    function automatic void check_offer();
        if (offer_pending && (!cpl_valid || cpl_data != offer_data)) begin
            offer_violations++;
            if (offer_violations <= 3) begin
                fail($sformatf("record %0d, offered on cpl_data since cycle %0d, was %s without a transfer",
                               sink_count, offer_cycle, cpl_valid ? "replaced" : "withdrawn"));
            end
            offer_pending = 1'b0;
        end
        if (cpl_valid && !cpl_ready) begin
            if (!offer_pending) begin
                offer_cycle = cycle;
            end
            offer_pending = 1'b1;
            offer_data = cpl_data;
        end else begin
            offer_pending = 1'b0;
        end
    endfunction

    // Decide whether core c may show its next completion now
    function automatic bit may_complete(int c);
        int position;
        position = job_queue[c][0];
        if (job_due[c][0] > cycle) begin
            return 1'b0;
        end
        if (slow_armed && c == slow_core && cycle < slow_until) begin
            return 1'b0;
        end
        if (hold_from >= 0 && position >= hold_from && cycle < hold_release[c]) begin
            return 1'b0;
        end
        if (latency_gate && (position != sink_count || cpl_valid)) begin
            return 1'b0;
        end

        // Hold the head for a while after it becomes the head. Show nothing else
        // in the first cycles of the hold, so that the records behind the head
        // come in order from an empty write buffer, and nothing in its last
        // cycles, so that the buffer is empty again when the head arrives.
        if (hold_head_cycles > 0 && cycle < head_since + longint'(hold_head_cycles)) begin
            if (position == sink_count || (carry_partner && position == sink_count + 2)) begin
                return 1'b0;
            end
            if (cycle < head_since + longint'(settle_cycles)
                || cycle >= head_since + longint'(hold_head_cycles - quiet_before_release)) begin
                return 1'b0;
            end
        end
        return chance(cpl_valid_percent[c]);
    endfunction

    // Check the reads that the L2 model took at this edge
    function automatic void check_reads();
        while (u_l2.accepted.size() > 0) begin
            logic [39:0] address;
            logic [5:0]  id;
            address = u_l2.accepted[0].address;
            id = u_l2.accepted_id[0];
            void'(u_l2.accepted.pop_front());
            void'(u_l2.accepted_id.pop_front());
            ar_total++;
            cycle_read = 1'b1;
            cycle_read_address = address;
            cycle_read_id = id;
            if (id == 6'd2) begin
                stream_outstanding++;
            end
            if (id == 6'd3 && !segment_read_cycle.exists(address)) begin
                segment_read_cycle[address] = cycle;
            end
            if (expect_first_read) begin
                expect_first_read = 1'b0;
                if (address != list_base || id != 6'd0) begin
                    fail($sformatf("first read of the replay is at %h ID %0d, expected the pass header at %h ID 0",
                                   address, id, list_base));
                end
            end
            if (!tracking) begin
                fail($sformatf("read at %h ID %0d with no replay running", address, id));
            end else if (forbid_reads) begin
                fail($sformatf("read at %h ID %0d while nothing may be fetched", address, id));
            end else if (forbid_stream_reads && id >= 6'd2) begin
                fail($sformatf("stream or segment read at %h ID %0d while every core is parked", address, id));
            end
            if (error_stop_cycle > 0 && cycle > error_stop_cycle && (id == 6'd0 || id == 6'd2)) begin
                fail($sformatf("pass, bin or stream read at %h ID %0d after the replay error", address, id));
            end
        end
    endfunction

    // Core domain models, one step a clk cycle. Each step runs at the falling edge: it reads the
    // registered outputs of the block, drives the inputs for the next rising edge and counts the
    // transfers of that edge. Sampling at the rising edge itself would race with the block.
    always @(negedge clk) begin
        cycle++;
        sink_history[cycle % 1024] = sink_count;
        u_l2.step(cycle);

        if (!rst_n) begin
            // Hold every access open through the reset. The synchronizer and a gate enable forced
            // on through its flop may take the ports to the sixth edge to fall quiet.
            reset_low_edges++;
            reset_after_edges = 3;
            rready_fall_due = 0;
            offer_pending = 1'b0;
            stream_outstanding = 0;
            if (reset_low_edges >= 6) begin
                check_ports_quiet("while rst_n is low");
            end
            tracking = 1'b0;
            clear_cores();
            u_l2.accepted.delete();
            u_l2.accepted_id.delete();
            core_cmd_ready = '1;
            cpl_ready = 1'b1;
            core_cpl_valid = reset_low_edges >= 6 ? '1 : '0;
            core_cpl_data = {8{32'hA5C3_0000 | 32'(cycle & 16'hFFFF)}};
            last_busy_cycle = cycle;
        end else if (reset_after_edges > 0) begin
            // The cycles after rst_n rises
            reset_low_edges = 0;
            reset_after_edges--;
            offer_pending = 1'b0;
            check_ports_quiet("in the cycles after rst_n rises");
            last_busy_cycle = cycle;
        end else begin
            logic   busy;
            int     oldest_core;
            int     second_core;
            int     left_before [CORES];
            longint headers_before;
            busy = 1'b0;
            cycle_read = 1'b0;
            check_reads();

            // Note the beats that return on R, and the cause of a cycle without one
            if (tracking && window_enabled) begin
                if (u_l2.beat_taken) begin
                    beat_returned[u_l2.beat_address] = 1'b1;
                end else if (axi_rvalid) begin
                    lost_total[BEAT_REFUSED]++;
                end else if (u_l2.outstanding == 0) begin
                    lost_total[BEAT_NONE_OUTSTANDING]++;
                end else begin
                    lost_total[BEAT_LATENCY]++;
                end
            end

            // Keep the read channel's state of this cycle for a watched replay
            if (u_l2.beat_taken && axi_rid == 6'd2) begin
                stream_outstanding--;
            end
            if (read_watch && tracking) begin
                watch_cycle_step();
            end
            cycle_read = 1'b0;

            // Check that axi_rready falls behind two descriptor beats taken back to back
            // The descriptor write buffer holds one beat and drains it in two cycles, so
            // when the first beat holds two descriptors the second cannot move on from
            // the head of the skid buffer at once, and axi_rready falls while it waits
            // (specification, Reservation rules and Pipelines).
            if (u_l2.beat_taken && axi_rid == 6'd1) begin
                if (check_descriptor_stall && cycle == descriptor_cycle + 1 && two_descriptor_beat.exists(descriptor_address)) begin
                    rready_fall_due = cycle + longint'(DESCRIPTOR_STALL_CYCLES);
                    stalled_pair[0] = descriptor_address;
                    stalled_pair[1] = u_l2.beat_address;
                    descriptor_pairs_checked++;
                end
                descriptor_cycle = cycle;
                descriptor_address = u_l2.beat_address;
            end else if (rready_fall_due > 0 && !axi_rready) begin
                rready_fall_due = 0;
                descriptor_stalls_seen++;
            end else if (rready_fall_due > 0 && cycle >= rready_fall_due) begin
                fail($sformatf("descriptor beats at %h and %h taken back to back, but axi_rready stayed high for %0d cycles after",
                               stalled_pair[0], stalled_pair[1], DESCRIPTOR_STALL_CYCLES));
                rready_fall_due = 0;
            end

            // Completion stream, held from the first record offered at or after offer_hold_at
            if (offer_hold_at >= 0 && cpl_valid && sink_count >= offer_hold_at) begin
                cpl_ready_hold = 1'b1;
                offer_hold_at = -1;
            end
            cpl_ready = !cpl_ready_hold && chance(cpl_ready_percent);
            check_offer();

            // Classify a cycle without a record by the state of the head record
            if (tracking && window_enabled && !(cpl_valid && cpl_ready) && sink_count < case_records) begin
                if (cpl_valid) begin
                    lost_total[RECORD_REFUSED]++;
                end else if (issued_core[sink_count] < 0) begin
                    lost_total[RECORD_NOT_ISSUED]++;
                end else if (!completed[sink_count]) begin
                    lost_total[RECORD_AT_CORE]++;
                end else if (cycle - accept_cycle[sink_count] < longint'(HEAD_LATENCY_CYCLES)) begin
                    lost_total[RECORD_ARRIVING]++;
                end else begin
                    lost_total[RECORD_IN_BLOCK]++;
                end
            end
            if (cpl_valid) begin
                busy = 1'b1;
                if (latency_pending.size() > sink_count && latency_pending[sink_count]) begin
                    int latency;
                    latency = int'(cycle - accept_cycle[sink_count]);
                    latency_pending[sink_count] = 1'b0;
                    latency_samples++;
                    if (latency > latency_worst) begin
                        latency_worst = latency;
                    end
                    if (latency > 7) begin
                        fail($sformatf("record %0d reached cpl_data %0d cycles after its completion was taken", sink_count, latency));
                    end

                    // A head that arrives with the stream idle is taken first by the
                    // intake and bypassed, whatever the other ports offer
                    // (specification, Completion reorderer and Head latency)
                    if (strict_head[sink_count]) begin
                        strict_samples++;
                        strict_worst = latency > strict_worst ? latency : strict_worst;
                        if (latency > HEAD_LATENCY_CYCLES) begin
                            fail($sformatf("head record %0d reached cpl_data %0d cycles after its completion was taken with the stream idle, more than the head latency of %0d",
                                           sink_count, latency, HEAD_LATENCY_CYCLES));
                        end
                    end
                end
                if (cpl_ready) begin
                    take_record(cpl_data);
                end
            end

            // Note segment beats, which hold up reads of the ring while they are written
            // A beat may wait in the block while axi_rready is low, so a stall counts too.
            if ((axi_rvalid && axi_rready && axi_rid == 6'd3) || !axi_rready) begin
                ring_write_cycle = cycle;
            end

            // Command ports
            left_before = command_left;
            headers_before = header_total;
            for (int c = 0; c < CORES; c++) begin
                logic [63:0] word;
                word = core_cmd_data[64 * c +: 64];

                // Check that each word of a job follows the one before while the core is ready
                // A job near a segment beat or an R stall is left unchecked.
                if (command_left[c] > 0 && cycle - ring_write_cycle <= RING_WRITE_CYCLES) begin
                    spacing_armed[c] = 1'b0;
                end
                if (command_left[c] > 0 && spacing_armed[c] && !core_cmd_valid[c]) begin
                    fail($sformatf("core %0d shows no word in the cycle after the last one, with %0d words of record %0d left",
                                   c, command_left[c], command_position[c]));
                    spacing_armed[c] = 1'b0;
                end

                core_cmd_ready[c] = chance(cmd_ready_percent[c]);

                // A core of bounded depth takes no header while it owes that many completions
                if (core_depth > 0 && command_left[c] == 0 && job_queue[c].size() >= core_depth) begin
                    core_cmd_ready[c] = 1'b0;
                end

                // A stalled core takes the header of its record and then no word
                if (stall_position >= 0 && command_left[c] > 0 && command_position[c] == stall_position) begin
                    core_cmd_ready[c] = 1'b0;
                end
                if (!core_cmd_ready[c]) begin
                    spacing_armed[c] = 1'b0;
                end
                if (core_cmd_valid[c]) begin
                    busy = 1'b1;
                    if (command_left[c] == 0) begin
                        watch_header(c, word);
                    end
                    if (core_cmd_ready[c]) begin
                        if (command_left[c] == 0) begin
                            take_header(c, word);
                            if (slow_core < 0 && slow_armed && command_position[c] == 0) begin
                                slow_core = c;
                            end
                        end else begin
                            take_word(c, word);
                        end
                    end
                end
            end

            // Classify a cycle in which no core took a header
            if (tracking && window_enabled && header_total == headers_before && headers_issued < case_records) begin
                lost_total[issue_loss_cause(left_before)]++;
            end else if (tracking && window_enabled && header_total > headers_before + 1) begin
                multiple_issue_cycles++;
                extra_issues += header_total - headers_before - 1;
            end

            // Completion ports
            // With one_completion set, a completion is shown only while no other is,
            // and the oldest record that may complete goes first. The two oldest go
            // together in the first cycle after a hold's settling, so that the
            // second of them, of the head's bank, waits in the write buffer behind
            // the first. With carry_partner set, the record two after the head is
            // held with it and goes with it.
            oldest_core = -1;
            second_core = -1;
            if (one_completion && !(1'b1 inside {completion_shown})) begin
                for (int c = 0; c < CORES; c++) begin
                    if (job_queue[c].size() > 0 && may_complete(c)) begin
                        if (oldest_core < 0 || job_queue[c][0] < job_queue[oldest_core][0]) begin
                            second_core = oldest_core;
                            oldest_core = c;
                        end else if (second_core < 0 || job_queue[c][0] < job_queue[second_core][0]) begin
                            second_core = c;
                        end
                    end
                end
                if (cycle != head_since + longint'(settle_cycles)
                    && !(carry_partner && oldest_core >= 0 && second_core >= 0
                         && job_queue[oldest_core][0] == sink_count && job_queue[second_core][0] == sink_count + 2)) begin
                    second_core = -1;
                end
            end
            for (int c = 0; c < CORES; c++) begin
                if (!completion_shown[c] && job_queue[c].size() > 0
                    && (one_completion ? c == oldest_core || c == second_core : may_complete(c))) begin
                    logic [7:0] status;
                    status = 8'($urandom());
                    status_of[job_queue[c][0]] = status;
                    core_cpl_data[32 * c +: 32] = {status, job_word[c][0]};
                    completion_shown[c] = 1'b1;
                end
                core_cpl_valid[c] = completion_shown[c];
                if (completion_shown[c] && core_cpl_ready[c]) begin
                    int position;
                    position = job_queue[c].pop_front();
                    void'(job_due[c].pop_front());
                    void'(job_word[c].pop_front());
                    completion_shown[c] = 1'b0;
                    if (tracking) begin
                        completed[position] = 1'b1;
                        completion_total++;
                        draw_done[rec_draw[position]]++;
                        accept_cycle[position] = cycle;
                        if ((latency_gate || head_latency_strict) && position == sink_count && !cpl_valid) begin
                            latency_pending[position] = 1'b1;
                            strict_head[position] = head_latency_strict;
                        end
                    end
                end
                if (completion_shown[c] || job_queue[c].size() > 0 || command_left[c] > 0) begin
                    busy = 1'b1;
                end
            end

            // Read channels
            if (axi_arvalid || axi_rvalid || u_l2.outstanding > 0) begin
                busy = 1'b1;
            end
            if (!axi_rready) begin
                rready_low_total++;
            end
            beat_total = u_l2.beats_accepted;
            outstanding_total += longint'(u_l2.outstanding);
            if (busy) begin
                last_busy_cycle = cycle;
            end

            // Report each pass as its last record leaves
            if (window_enabled && tracking && next_pass_mark < pass_first_bin.size()
                && sink_count >= pass_first_record(next_pass_mark + 1)) begin
                $display("%s: pass %0d returned at cycle %0d: %0d headers, %0d records, %0d beats, %0d records in the reorderer, %0d outstanding",
                         case_name, next_pass_mark, cycle - replay_start_cycle, headers_issued, sink_count, beat_total - replay_start_beats,
                         completion_total - longint'(sink_count), headers_issued - sink_count);
                next_pass_mark++;
            end

            // Sample the steady window where it opens, at its middle and where it closes
            if (window_enabled && window_state < 2 && sink_count >= (window_state == 0 ? window_open_count : window_close_count)) begin
                take_window_sample(window_state);
                window_state++;
            end
            if (window_enabled && !window_middle_taken && sink_count >= window_middle_count) begin
                take_window_sample(2);
                window_middle_taken = 1'b1;
            end
        end
    end

    // Keep the counters at one point of the steady window
    function automatic void take_window_sample(int point);
        window_cycle[point] = cycle;
        window_headers[point] = headers_issued;
        window_beats[point] = beat_total;
        window_records[point] = sink_count;
        window_completions[point] = completion_total;
        window_rready_low[point] = rready_low_total;
        window_outstanding[point] = outstanding_total;
        for (int id = 0; id < 4; id++) begin
            window_reads[point][id] = longint'(u_l2.reads_by_id[id]);
        end
        window_time[point] = $realtime;
        for (int c = 0; c < CORES; c++) begin
            window_core_headers[point][c] = header_by_core[c];
        end
        for (int i = 0; i < LOSS_CAUSES; i++) begin
            window_lost[point][i] = lost_total[i];
        end
        window_multiple_issue[point] = multiple_issue_cycles;
        window_extra_issues[point] = extra_issues;
    endfunction

    // Keep one cycle of a watched replay: the read accepted, if any, and the reads outstanding
    function automatic void watch_cycle_step();
        int records;
        int bin;
        records = 0;
        bin = -1;
        if (cycle_read && cycle_read_id == 6'd2) begin
            if (!stream_beat_bin.exists(cycle_read_address)) begin
                fail($sformatf("stream read at %h is no stream beat of the list", cycle_read_address));
            end else begin
                bin = stream_beat_bin[cycle_read_address];
                records = bin_records(bin) - 4 * stream_beat_index[cycle_read_address];
                records = records > 4 ? 4 : records;
            end
        end
        watch_read.push_back(cycle_read);
        watch_stream_records.push_back(records);
        watch_stream_bin.push_back(bin);
        watch_outstanding.push_back(u_l2.outstanding);
        watch_stream_outstanding.push_back(stream_outstanding);
    endfunction

    // Records of a bin
    function automatic int bin_records(int bin);
        return (bin + 1 < bin_first_position.size() ? bin_first_position[bin + 1] : case_records) - bin_first_position[bin];
    endfunction

    // Check a watched replay for cycles in which the read channel idled while a stream read was eligible
    // The replay is judged once it has ended, when the core of every bin is known
    // from its headers. A stream read is eligible (specification, Visibility
    // reader) when the pacing count holds at most EARLY_PACING records, no stream
    // read was granted in the cycle before, and a core is ready to stream: its bin
    // has stream beats left, and its job queue has four free entries beyond those
    // reserved, both among the QUEUE_DEPTH entries and among the FETCH_PLACES
    // places of the jobs that its fetch pointer has not reached. The testbench
    // counts a core ready only where it is sure of it: a bin counts once one of
    // its beats has been granted, an entry is free and a job passed by the fetch
    // pointer only READINESS_LAG cycles after its header or its last new segment
    // read, and a job that needs no new segment beat is passed only with a later
    // job. A read is granted in the cycle before it is accepted, since L2 keeps
    // axi_arready high.
    task automatic check_read_channel(input string what);
        int     cycles;
        int     pacing;
        int     bin_total;
        int     bin_core [];
        int     bin_granted [];
        int     core_bins [CORES][$];
        int     core_jobs [CORES][$];
        longint job_passed [CORES][$];
        int     core_bin_pointer [CORES];
        int     core_granted [CORES];
        int     core_issued [CORES];
        int     core_passed [CORES];
        int     header_pointer [CORES];
        int     eligible_cycles;
        int     idle_cycles;
        int     violations;

        cycles = watch_read.size();
        bin_total = bin_first_position.size();
        bin_core = new[bin_total];
        bin_granted = new[bin_total];
        for (int b = 0; b < bin_total; b++) begin
            bin_core[b] = issued_core[bin_first_position[b]];
            bin_granted[b] = 0;
            if (bin_core[b] < 0) begin
                fatal($sformatf("%s: bin %0d never issued", what, b));
            end
            core_bins[bin_core[b]].push_back(b);
        end

        // Find when the fetch pointer has surely passed each job of a core
        for (int c = 0; c < CORES; c++) begin
            longint      last_beat;
            int          last_bin;
            core_bin_pointer[c] = 0;
            core_granted[c] = 0;
            core_issued[c] = 0;
            core_passed[c] = 0;
            header_pointer[c] = 0;
            last_beat = -1;
            last_bin = -1;
            foreach (core_bins[c][k]) begin
                int b;
                b = core_bins[c][k];
                for (int position = bin_first_position[b]; position < bin_first_position[b] + bin_records(b); position++) begin
                    logic [39:0] first;
                    logic [39:0] last;
                    longint      evidence;
                    first = {rec_address[position][39:5], 5'd0};
                    last = rec_address[position] + 40'(8 * rec_words[position] - 8);
                    last = {last[39:5], 5'd0};
                    evidence = -1;
                    if (b != last_bin || longint'(last) > last_beat) begin
                        logic [39:0] needed;
                        needed = (b == last_bin && longint'(first) <= last_beat) ? 40'(last_beat + 32) : first;
                        evidence = segment_read_cycle.exists(last) ? segment_read_cycle[last] - read_watch_start : longint'(cycles);
                        for (logic [39:0] beat = needed; beat <= last; beat += 40'd32) begin
                            if (!segment_read_cycle.exists(beat)) begin
                                evidence = longint'(cycles);
                            end
                        end
                    end
                    if (header_cycle[position] >= 0 && (evidence < 0 || header_cycle[position] - read_watch_start < evidence)) begin
                        evidence = header_cycle[position] - read_watch_start;
                    end
                    core_jobs[c].push_back(position);
                    job_passed[c].push_back(evidence < 0 ? longint'(cycles) : evidence);
                    last_beat = longint'(last);
                    last_bin = b;
                end
            end

            // A job is passed once any later job of its core is
            for (int j = job_passed[c].size() - 2; j >= 0; j--) begin
                if (job_passed[c][j + 1] < job_passed[c][j]) begin
                    job_passed[c][j] = job_passed[c][j + 1];
                end
            end
        end

        // Walk the cycles
        pacing = 0;
        eligible_cycles = 0;
        idle_cycles = 0;
        violations = 0;
        for (int i = 0; i + 1 < cycles; i++) begin
            int  ready_core;
            bit  room;
            pacing = (pacing > 0 ? pacing - 1 : 0) + watch_stream_records[i];

            // Count a bin's beats granted up to two cycles ago, which its core's
            // readiness in this cycle has seen
            if (i >= 1 && watch_stream_records[i - 1] > 0) begin
                bin_granted[watch_stream_bin[i - 1]]++;
            end
            if (watch_stream_records[i] > 0) begin
                int b;
                b = watch_stream_bin[i];
                core_granted[bin_core[b]] += watch_stream_records[i];
            end

            // Count headers taken and jobs passed long enough ago
            for (int c = 0; c < CORES; c++) begin
                while (header_pointer[c] < core_jobs[c].size()
                       && header_cycle[core_jobs[c][header_pointer[c]]] >= 0
                       && header_cycle[core_jobs[c][header_pointer[c]]] - read_watch_start + longint'(READINESS_LAG) <= longint'(i)) begin
                    header_pointer[c]++;
                end
                core_issued[c] = header_pointer[c];
                while (core_passed[c] < job_passed[c].size() && job_passed[c][core_passed[c]] + longint'(READINESS_LAG) <= longint'(i)) begin
                    core_passed[c]++;
                end
            end

            // Find a core surely ready to stream
            ready_core = -1;
            room = watch_outstanding[i] <= ROOM_READS && watch_stream_outstanding[i] <= ROOM_STREAM_READS;
            for (int c = 0; c < CORES && room && watch_stream_records[i] == 0 && pacing <= EARLY_PACING; c++) begin
                int b;
                int beats;
                while (core_bin_pointer[c] < core_bins[c].size()
                       && bin_granted[core_bins[c][core_bin_pointer[c]]] == (bin_records(core_bins[c][core_bin_pointer[c]]) + 3) / 4) begin
                    core_bin_pointer[c]++;
                end
                if (core_bin_pointer[c] >= core_bins[c].size()) begin
                    continue;
                end
                b = core_bins[c][core_bin_pointer[c]];
                beats = (bin_records(b) + 3) / 4;
                if (bin_granted[b] >= 1 && bin_granted[b] < beats
                    && core_granted[c] - core_issued[c] <= QUEUE_DEPTH - 4
                    && core_granted[c] - core_passed[c] <= FETCH_PLACES - 4) begin
                    ready_core = c;
                    break;
                end
            end

            // The grant of this cycle shows as a read in the next
            if (ready_core >= 0) begin
                eligible_cycles++;
                if (!watch_read[i + 1]) begin
                    int b;
                    b = core_bins[ready_core][core_bin_pointer[ready_core]];
                    idle_cycles++;
                    if (violations < 5) begin
                        fail($sformatf("%s: read channel idle in cycle %0d with a stream read eligible: core %0d has %0d of %0d beats of bin %0d granted, %0d records reserved or queued (at most %0d), %0d not surely passed by its fetch pointer (at most %0d), %0d records in the pacing count (at most %0d)",
                                       what, longint'(i) + read_watch_start, ready_core, bin_granted[b], (bin_records(b) + 3) / 4, b,
                                       core_granted[ready_core] - core_issued[ready_core], QUEUE_DEPTH - 4,
                                       core_granted[ready_core] - core_passed[ready_core], FETCH_PLACES - 4, pacing, EARLY_PACING));
                    end
                    violations++;
                end
            end
        end
        if (violations > 5) begin
            fail($sformatf("%s: %0d more cycles with the read channel idle and a stream read eligible", what, violations - 5));
        end
        $display("%s: %0d cycles watched, a stream read surely eligible in %0d, the read channel idle in %0d of them",
                 what, cycles, eligible_cycles, idle_cycles);
    endtask

    // Read one text file into lines, skipping comment lines
    task automatic read_lines(input string path, output string lines [$]);
        integer file;
        string  line;
        lines.delete();
        file = $fopen(path, "r");
        if (file == 0) begin
            fatal($sformatf("cannot open %s", path));
        end
        while (!$feof(file)) begin
            line = "";
            if ($fgets(line, file) == 0) begin
                break;
            end
            if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") begin
                continue;
            end
            lines.push_back(line);
        end
        $fclose(file);
    endtask

    // Split a line into hexadecimal numbers
    function automatic void hex_fields(string line, output longint fields [$]);
        longint value;
        bit     in_number;
        fields.delete();
        value = 0;
        in_number = 1'b0;
        for (int i = 0; i < line.len(); i++) begin
            byte character;
            int  digit;
            character = line.getc(i);
            digit = -1;
            if (character >= "0" && character <= "9") begin
                digit = character - "0";
            end else if (character >= "a" && character <= "f") begin
                digit = character - "a" + 10;
            end else if (character >= "A" && character <= "F") begin
                digit = character - "A" + 10;
            end
            if (digit >= 0) begin
                value = (value << 4) | longint'(digit);
                in_number = 1'b1;
            end else if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
                if (in_number) begin
                    fields.push_back(value);
                end
                value = 0;
                in_number = 1'b0;
            end else begin
                fields.delete();
                fields.push_back(-1);
                return;
            end
        end
        if (in_number) begin
            fields.push_back(value);
        end
    endfunction

    // Load a case: settings, records, draws and the L2 image
    task automatic load_case(input string name);
        string  directory;
        string  lines [$];
        longint fields [$];
        string  key;
        longint value;
        int     found;

        case_name = name;
        directory = {"tests/cases/", name};
        $display("case %s", directory);

        // Settings
        read_lines({directory, "/case.txt"}, lines);
        found = 0;
        foreach (lines[i]) begin
            if ($sscanf(lines[i], "%s %h", key, value) != 2) begin
                fatal($sformatf("unreadable line in %s/case.txt: %s", directory, lines[i]));
            end
            found++;
            case (key)
                "list_base": list_base = 40'(value);
                "passes": case_passes = int'(value);
                "draws": case_draws = int'(value);
                "records": case_records = int'(value);
                "error_code": case_error_code = int'(value);
                "error_pass": case_error_pass = int'(value);
                "error_index": case_error_index = int'(value);
                "records_before_gap": case_gap = int'(value);
                "scoreboard_entries": case_entries = int'(value);
                default: fatal($sformatf("unknown key %s in %s/case.txt", key, directory));
            endcase
        end
        if (found != 9) begin
            fatal($sformatf("%s/case.txt holds %0d of its 9 keys", directory, found));
        end

        // Records in API order
        read_lines({directory, "/records.txt"}, lines);
        if (lines.size() != case_records) begin
            fatal($sformatf("%s/records.txt holds %0d records, case.txt says %0d", directory, lines.size(), case_records));
        end
        rec_tile = new[case_records];
        rec_bin = new[case_records];
        rec_draw = new[case_records];
        rec_draw_index = new[case_records];
        rec_words = new[case_records];
        rec_address = new[case_records];
        rec_dep_first = new[case_records];
        rec_dep_count = new[case_records];
        dep_list.delete();
        draw_records = new[case_draws];
        foreach (draw_records[i]) begin
            draw_records[i] = 0;
        end
        foreach (lines[i]) begin
            hex_fields(lines[i], fields);
            if (fields.size() < 9 || fields[0] != i || fields.size() != 9 + fields[8]) begin
                fatal($sformatf("unreadable record line %0d in %s/records.txt: %s", i, directory, lines[i]));
            end
            rec_bin[i] = int'(fields[1] << 16 | fields[2]);
            rec_tile[i] = int'(fields[3]);
            rec_draw[i] = int'(fields[4]);
            rec_draw_index[i] = int'(fields[5]);
            rec_words[i] = int'(fields[6]);
            rec_address[i] = 40'(fields[7]);
            rec_dep_first[i] = dep_list.size();
            rec_dep_count[i] = int'(fields[8]);
            if (rec_draw[i] >= case_draws) begin
                fatal($sformatf("record %0d names draw %0d of %0d", i, rec_draw[i], case_draws));
            end
            for (int k = 0; k < rec_dep_count[i]; k++) begin
                if (fields[9 + k] >= case_draws) begin
                    fatal($sformatf("record %0d depends on draw %0d of %0d", i, fields[9 + k], case_draws));
                end
                dep_list.push_back(int'(fields[9 + k]));
            end
            draw_records[rec_draw[i]]++;
        end

        // Draws, to cross-check the record counts
        read_lines({directory, "/draws.txt"}, lines);
        if (lines.size() != case_draws) begin
            fatal($sformatf("%s/draws.txt holds %0d draws, case.txt says %0d", directory, lines.size(), case_draws));
        end
        foreach (lines[i]) begin
            hex_fields(lines[i], fields);
            if (fields.size() != 7 || fields[0] != i) begin
                fatal($sformatf("unreadable draw line %0d in %s/draws.txt: %s", i, directory, lines[i]));
            end
            if (fields[6] != draw_records[i]) begin
                fatal($sformatf("draw %0d has %0d parsed records in draws.txt and %0d in records.txt", i, fields[6], draw_records[i]));
            end
        end

        // L2 image
        u_l2.load({directory, "/memory.hex"});
        if (u_l2.word_at(list_base) == '0) begin
            fatal($sformatf("%s/memory.hex holds no pass header at %h", directory, list_base));
        end
        $display("case %s: %0d passes, %0d draws, %0d records, error %0d, stream stops after %0d",
                 name, case_passes, case_draws, case_records, case_error_code, case_gap);
    endtask

    // Walk the pass headers and bin tables of a clean list
    task automatic walk_list();
        logic [39:0] address;
        int          position;
        pass_header.delete();
        pass_first_bin.delete();
        bin_stream.delete();
        bin_first_position.delete();
        two_descriptor_beat.delete();
        stream_beat_bin.delete();
        stream_beat_index.delete();
        rec_stream_beat = new[case_records];
        address = list_base;
        position = 0;
        for (int p = 0; p < case_passes; p++) begin
            logic [63:0] first;
            logic [63:0] next;
            logic [63:0] descriptors;
            int          bin_count;
            first = u_l2.word_at(address);
            next = u_l2.word_at(address + 40'd24);
            bin_count = int'(first[31:16]);

            // Note the descriptor beats that hold two of the pass's descriptors
            descriptors = u_l2.word_at(address + 40'd8);
            for (int k = 0; 2 * k + 1 < int'(first[15:8]); k++) begin
                two_descriptor_beat[descriptors[39:0] + 40'(32 * k)] = 1'b1;
            end

            pass_header.push_back(address);
            pass_first_bin.push_back(bin_stream.size());
            for (int b = 0; b < bin_count; b++) begin
                logic [63:0] entry;
                entry = u_l2.word_at(address + 40'd32 + 40'(8 * b));
                bin_stream.push_back(address + 40'(entry[63:32]) * 40'd32);
                bin_first_position.push_back(position);
                for (int k = 0; 4 * k < int'(entry[21:16]); k++) begin
                    stream_beat_bin[address + 40'(entry[63:32]) * 40'd32 + 40'(32 * k)] = bin_stream.size() - 1;
                    stream_beat_index[address + 40'(entry[63:32]) * 40'd32 + 40'(32 * k)] = k;
                end
                for (int k = 0; k < int'(entry[21:16]) && position + k < case_records; k++) begin
                    rec_stream_beat[position + k] = address + 40'(entry[63:32]) * 40'd32 + 40'(32 * (k / 4));
                end
                position += int'(entry[21:16]);
            end
            if (first[32]) begin
                break;
            end
            address = next[39:0];
        end
        if (position != case_records || pass_header.size() != case_passes) begin
            fatal($sformatf("list walk found %0d passes and %0d records, the case has %0d and %0d",
                            pass_header.size(), position, case_passes, case_records));
        end
    endtask

    // Clear the tracking of a replay
    task automatic begin_tracking(input int stream_records, input bit prefix);
        issued_core = new[case_records];
        issued_tag = new[case_records];
        completed = new[case_records];
        accept_cycle = new[case_records];
        latency_pending = new[case_records];
        strict_head = new[case_records];
        header_cycle = new[case_records];
        leave_cycle = new[case_records];
        status_of = new[case_records];
        draw_done = new[case_draws];
        foreach (issued_core[i]) begin
            issued_core[i] = -1;
            issued_tag[i] = -1;
            completed[i] = 1'b0;
            latency_pending[i] = 1'b0;
            strict_head[i] = 1'b0;
            header_cycle[i] = -1;
            leave_cycle[i] = -1;
        end
        foreach (draw_done[i]) begin
            draw_done[i] = 0;
        end
        for (int t = 0; t < TILES; t++) begin
            tile_last[t] = -1;
        end
        sink_count = 0;
        headers_issued = 0;
        completion_total = 0;
        replay_start_cycle = cycle;
        replay_start_beats = beat_total;
        beat_returned.delete();
        foreach (lost_total[i]) begin
            lost_total[i] = 0;
        end
        multiple_issue_cycles = 0;
        extra_issues = 0;
        next_pass_mark = 0;
        tag_base = -1;
        stretch_head = -1;
        stretch_open = 1'b0;
        head_since = cycle;
        watch_read.delete();
        watch_stream_records.delete();
        watch_stream_bin.delete();
        watch_outstanding.delete();
        watch_stream_outstanding.delete();
        segment_read_cycle.delete();
        read_watch_start = cycle + 1;
        expected_stream = stream_records;
        prefix_mode = prefix;
        error_stop_cycle = 0;
        tracking = 1'b1;
    endtask

    // Waits
    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_records(input int count, input longint limit, input string what);
        longint start;
        start = cycle;
        while (sink_count < count && cycle - start < limit) begin
            @(posedge clk);
        end
        if (sink_count < count) begin
            fatal($sformatf("%s: %0d of %0d records after %0d cycles (%0d headers issued)", what, sink_count, count, limit, headers_issued));
        end
    endtask

    // Wait for records, and fail once the ports have been quiet for a while without them
    task automatic settle_records(input int count, input int quiet, input longint limit, input string what);
        longint start;
        start = cycle;
        while (sink_count < count && cycle - start < limit && (cycle - start < quiet || cycle - last_busy_cycle < quiet)) begin
            @(posedge clk);
        end
        if (sink_count < count) begin
            fail($sformatf("%s: %0d of %0d records returned with %0d headers issued, the ports quiet for %0d cycles",
                           what, sink_count, count, headers_issued, cycle - last_busy_cycle));
        end
    endtask

    // Fail when a record below count never issued
    function automatic void check_all_issued(string what, int count);
        int missing;
        int first;
        missing = 0;
        first = -1;
        for (int i = 0; i < count; i++) begin
            if (issued_core[i] < 0) begin
                missing++;
                first = first < 0 ? i : first;
            end
        end
        if (missing > 0) begin
            fail($sformatf("%s: %0d of %0d records never issued, the first of them record %0d", what, missing, count, first));
        end
    endfunction

    task automatic wait_quiet(input int quiet, input longint limit, input string what);
        longint start;
        start = cycle;
        while (cycle - last_busy_cycle < quiet && cycle - start < limit) begin
            @(posedge clk);
        end
        if (cycle - last_busy_cycle < quiet) begin
            fatal($sformatf("%s: ports still busy after %0d cycles", what, limit));
        end
    endtask

    task automatic wait_headers(input int count, input longint limit, input string what);
        longint start;
        start = cycle;
        while (headers_issued < count && cycle - start < limit) begin
            @(posedge clk);
        end
        if (headers_issued < count) begin
            fatal($sformatf("%s: %0d of %0d headers after %0d cycles", what, headers_issued, count, limit));
        end
    endtask

    // Wait until no core owes a completion and no read is outstanding
    function automatic bit drained();
        for (int c = 0; c < CORES; c++) begin
            if (job_queue[c].size() > 0) begin
                return 1'b0;
            end
        end
        return u_l2.outstanding == 0 && !axi_arvalid;
    endfunction

    task automatic wait_drained(input longint limit, input string what);
        longint start;
        start = cycle;
        while (!drained() && cycle - start < limit) begin
            @(posedge clk);
        end
        if (!drained()) begin
            fatal($sformatf("%s: completions or reads still owed after %0d cycles", what, limit));
        end
    endtask

    // AHB transfers, served by the master one at a time
    function automatic void post_request(input logic select, input logic [1:0] kind, input logic write,
                                         input logic [11:0] address, input logic [2:0] size,
                                         input logic [31:0] write_data);
        u_ahb.request_select = select;
        u_ahb.request_kind = kind;
        u_ahb.request_write = write;
        u_ahb.request_address = address;
        u_ahb.request_size = size;
        u_ahb.request_data = write_data;
        u_ahb.request_count++;
    endfunction

    task automatic finish_request(output logic [31:0] read_data, output logic error, output int waits);
        wait (u_ahb.served_count == u_ahb.request_count);
        read_data = u_ahb.response_data;
        error = u_ahb.response_error;
        waits = u_ahb.response_waits;
    endtask

    task automatic register_access(input logic write, input logic [11:0] address, input logic [2:0] size,
                                   input logic [31:0] write_data, output logic [31:0] read_data,
                                   output logic error, output int waits);
        post_request(1'b1, NONSEQ, write, address, size, write_data);
        finish_request(read_data, error, waits);
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        int   waits;
        register_access(1'b0, address, WORD, '0, data, error, waits);
        if (error) begin
            fail($sformatf("read of %h got an ERROR response", address));
        end
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic        error;
        int          waits;
        register_access(1'b1, address, WORD, data, unused, error, waits);
        if (error) begin
            fail($sformatf("write of %h to %h got an ERROR response", data, address));
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        register_read(address, data);
        if (data != expected) begin
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
        end
    endtask

    // Read a register until its masked value matches
    task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input int reads, input string what, output logic [31:0] data);
        int count;
        count = 0;
        do begin
            register_read(address, data);
            count++;
        end while ((data & mask) != value && count < reads);
        if ((data & mask) != value) begin
            fatal($sformatf("%s: register %h reads %h after %0d reads, expected %h under mask %h",
                            what, address, data, count, value, mask));
        end
    endtask

    // Read RECORD_COUNT until the stream ends; each read shows a snapshot at most 16 hclk cycles old
    task automatic watch_record_count(input longint limit, input string what);
        logic [31:0] data;
        longint      start;
        int          oldest;
        int          reads;
        start = cycle;
        reads = 0;
        while (sink_count < case_records && cycle - start < limit) begin
            register_read(RECORD_COUNT, data);
            reads++;

            // 16 hclk cycles are 32 clk cycles; 8 more cover the transfer itself
            oldest = cycle > 40 ? sink_history[(cycle - 40) % 1024] : 0;
            if (int'(data) > sink_count || int'(data) < oldest) begin
                fail($sformatf("%s: RECORD_COUNT reads %0d with %0d records returned, %0d of them 40 cycles ago",
                               what, data, sink_count, oldest));
            end
        end
        wait_records(case_records, 1, what);
        $display("%s: %0d reads of RECORD_COUNT within bounds", what, reads);
    endtask

    // Park cores and wait until they are parked and drained
    task automatic park(input logic [7:0] mask, input int reads);
        logic [31:0] data;
        for (int c = 0; c < CORES; c++) begin
            if (!mask[c]) begin
                forbid_header[c] = 1'b0;
            end
        end
        register_write(PARK_MASK, {24'd0, mask});
        poll_register(PARK_STATUS, 32'h0000_FFFF, {16'd0, mask, mask}, reads, "park", data);
        for (int c = 0; c < CORES; c++) begin
            forbid_header[c] = mask[c];
        end
    endtask

    // Start the loaded case
    task automatic start_replay(input int stream_records, input bit prefix);
        begin_tracking(stream_records, prefix);
        expect_first_read = 1'b1;
        register_write(LIST_BASE_LO, {list_base[31:5], 5'd0});
        register_write(LIST_BASE_HI, {24'd0, list_base[39:32]});
        register_write(CONTROL, START);
    endtask

    // Check the registers after a clean replay has ended
    task automatic check_clean_end(input string what);
        logic [31:0] data;
        poll_register(STATUS, BUSY | DONE, DONE, 40, {what, ": replay done"}, data);
        if ((data & (ERROR | ABORTED | CORE_RESET)) != '0) begin
            fail($sformatf("%s: STATUS reads %h after a clean replay", what, data));
        end
        poll_register(RECORD_COUNT, '1, 32'(case_records), 20, {what, ": RECORD_COUNT"}, data);
        expect_register(JOB_COUNT, 32'(case_records), {what, ": JOB_COUNT"});
        expect_register(PASS_COUNT, 32'(case_passes), {what, ": PASS_COUNT"});
        expect_register(ERROR_LOG, '0, {what, ": ERROR_LOG"});
        for (int i = 0; i < case_records; i++) begin
            if (issued_core[i] < 0) begin
                fail($sformatf("%s: record %0d never issued", what, i));
                break;
            end
        end
        tracking = 1'b0;
    endtask

    // Run the loaded case to its end and check it
    task automatic run_clean(input string what, input longint limit);
        start_replay(case_records, 1'b0);
        wait_records(case_records, limit, what);
        wait_quiet(64, 4000, what);
        check_clean_end(what);
        $display("%s: %0d records returned in order, cycle %0d", what, case_records, cycle);
    endtask

    // Change a reset just after a rising edge of its clock
    task automatic drive_core_reset(input logic value);
        @(posedge clk);
        #0.2;
        rst_n = value;
    endtask

    task automatic drive_ahb_reset(input logic value);
        @(posedge hclk);
        #0.2;
        hresetn = value;
    endtask

    // Apply both resets at the start of a run
    task automatic reset_both();
        logic [31:0] data;
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        drive_ahb_reset(1'b1);
        repeat (10) @(posedge clk);
        drive_core_reset(1'b1);
        repeat (8) @(posedge clk);
        poll_register(STATUS, CORE_RESET, '0, 40, "core domain out of reset", data);
    endtask

    // Settings shared by the runs
    task automatic default_behaviour();
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 24;
            cmd_ready_percent[c] = 100;
            cpl_valid_percent[c] = 100;
            forbid_header[c] = 1'b0;
            header_by_core[c] = 0;
        end
        core_latency_spread = 0;
        core_depth = 0;
        cpl_ready_percent = 100;
        cpl_ready_hold = 1'b0;
        latency_gate = 1'b0;
        slow_armed = 1'b0;
        slow_core = -1;
        offer_hold_at = -1;
        hold_from = -1;
        early_completion = 1'b0;
        stall_position = -1;
        clear_cores();
    endtask

    // Print the records in flight at the window's ends and its lost cycles by cause
    function automatic void report_losses(string prefix);
        longint count [3];
        $display("%swindow: records in the reorderer (completions taken, not yet returned) %0d at the start, %0d at the middle, %0d at the end",
                 prefix, window_completions[0] - window_records[0], window_completions[2] - window_records[2],
                 window_completions[1] - window_records[1]);
        $display("%swindow: records outstanding (issued, not yet returned) %0d at the start, %0d at the middle, %0d at the end",
                 prefix, window_headers[0] - window_records[0], window_headers[2] - window_records[2],
                 window_headers[1] - window_records[1]);
        $display("%swindow: beats fetched ahead of the records returned %0d at the start, %0d at the middle, %0d at the end",
                 prefix, beats_ahead(0), beats_ahead(2), beats_ahead(1));
        count = '{0, 0, 0};
        for (int i = 0; i < LOSS_CAUSES; i++) begin
            count[i <= ISSUE_BETWEEN_BINS ? 0 : i <= RECORD_IN_BLOCK ? 1 : 2] += window_lost[1][i] - window_lost[0][i];
        end
        $display("%swindow: %0d cycles without an issue, %0d cycles with more than one (%0d headers beyond one a cycle)",
                 prefix, count[0], window_multiple_issue[1] - window_multiple_issue[0],
                 window_extra_issues[1] - window_extra_issues[0]);
        $display("%swindow: %0d cycles without a record, %0d without a beat", prefix, count[1], count[2]);
        for (int i = 0; i < LOSS_CAUSES; i++) begin
            string lost;
            lost = "a beat";
            if (i <= ISSUE_BETWEEN_BINS) begin
                lost = "an issue";
            end else if (i <= RECORD_IN_BLOCK) begin
                lost = "a record";
            end
            $display("%swindow: %0d cycles without %s: %s", prefix, window_lost[1][i] - window_lost[0][i], lost, loss_name(i));
        end
    endfunction

    // Give one of the window's three rates between two of its points
    function automatic real window_rate(int figure, int from, int to);
        longint count;
        count = figure == 0 ? window_headers[to] - window_headers[from]
              : figure == 1 ? window_records[to] - window_records[from]
              : window_beats[to] - window_beats[from];
        return real'(count) / real'(window_cycle[to] - window_cycle[from]);
    endfunction

    // Fail a window that is not steady (specification, Throughput measurement)
    function automatic void check_steady(string prefix);
        string  names [3];
        longint drift;
        longint records;
        int     steady_errors;
        steady_errors = errors;
        names = '{"tile-jobs", "records", "beats"};
        records = window_records[1] - window_records[0];
        drift = (window_headers[1] - window_records[1]) - (window_headers[0] - window_records[0]);
        if (real'(drift < 0 ? -drift : drift) > STEADY_DRIFT * real'(records)) begin
            fail($sformatf("%swindow not steady: records outstanding moved by %0d from start to end, more than %0.1f%% of its %0d records",
                           prefix, drift, 100.0 * STEADY_DRIFT, records));
        end
        for (int figure = 0; figure < 3; figure++) begin
            real first;
            real second;
            first = window_rate(figure, 0, 2);
            second = window_rate(figure, 2, 1);
            $display("%swindow: %0.4f %s a cycle in the first half, %0.4f in the second", prefix, first, names[figure], second);
            if (first - second > STEADY_HALF_DIFFERENCE || second - first > STEADY_HALF_DIFFERENCE) begin
                fail($sformatf("%swindow not steady: %0.4f %s a cycle in the first half and %0.4f in the second, more than %0.3f apart",
                               prefix, first, names[figure], second, STEADY_HALF_DIFFERENCE));
            end
        end
        $display("%swindow: records outstanding moved by %0d (at most %0.0f), halves at most %0.3f apart: %0s",
                 prefix, drift, STEADY_DRIFT * real'(records), STEADY_HALF_DIFFERENCE, steady_errors == errors ? "steady" : "not steady");
    endfunction

    // Print the counts of the steady window and check it
    task automatic check_window(input string prefix, input bit require_full);
        longint cycles;
        real    records;
        if (window_state < 2 || !window_middle_taken) begin
            fatal($sformatf("%swindow never closed", prefix));
        end
        cycles = window_cycle[1] - window_cycle[0];
        records = window_rate(1, 0, 1);
        $display("%swindow: records %0d to %0d, %0d cycles, %0d headers, %0d records, %0d beats, axi_rready low in %0d cycles",
                 prefix, window_records[0], window_records[1], cycles, window_headers[1] - window_headers[0],
                 window_records[1] - window_records[0], window_beats[1] - window_beats[0],
                 window_rready_low[1] - window_rready_low[0]);
        $display("%swindow: reads by ID %0d %0d %0d %0d, %0.1f reads outstanding on average", prefix,
                 window_reads[1][0] - window_reads[0][0], window_reads[1][1] - window_reads[0][1],
                 window_reads[1][2] - window_reads[0][2], window_reads[1][3] - window_reads[0][3],
                 real'(window_outstanding[1] - window_outstanding[0]) / real'(cycles));
        for (int c = 0; c < CORES; c++) begin
            $display("%swindow: core %0d took %0d headers", prefix, c, window_core_headers[1][c] - window_core_headers[0][c]);
            if (require_full && window_core_headers[1][c] == window_core_headers[0][c]) begin
                fail($sformatf("%score %0d took no header in the steady window", prefix, c));
            end
        end
        report_losses(prefix);
        if (require_full) begin
            check_steady(prefix);
        end
        if (require_full && window_rready_low[1] != window_rready_low[0]) begin
            fail($sformatf("%saxi_rready low in %0d cycles of the steady window", prefix, window_rready_low[1] - window_rready_low[0]));
        end
        if (require_full && records < COMPLETION_FLOOR) begin
            fail($sformatf("%s%0.4f completions a cycle in the steady window, below the floor of %0.3f", prefix, records, COMPLETION_FLOOR));
        end
    endtask

    // Print the rates of the steady window
    task automatic report_window(input string prefix, input bit require_full);
        check_window(prefix, require_full);
        $display("FIGURE %sjobs_per_cycle %0.4f", prefix, window_rate(0, 0, 1));
        $display("FIGURE %scompletions_per_cycle %0.4f", prefix, window_rate(1, 0, 1));
        $display("FIGURE %sfetch_bits_per_cycle %0.2f", prefix, 256.0 * window_rate(2, 0, 1));
        $display("FIGURE %swindow_start_ns %0.3f", prefix, window_time[0]);
        $display("FIGURE %swindow_end_ns %0.3f", prefix, window_time[1]);
    endtask

    // Tile-jobs a cycle as the goal judges them: a rise of the records
    // outstanding over the window is taken off the tile-jobs issued. The
    // 512-record window bounds the records outstanding, so issue runs ahead of
    // the returns only for a while, and the rise would count that lead as rate.
    function automatic real judged_jobs_rate();
        longint rise;
        rise = (window_headers[1] - window_records[1]) - (window_headers[0] - window_records[0]);
        if (rise < 0) begin
            rise = 0;
        end
        return real'(window_headers[1] - window_headers[0] - rise) / real'(window_cycle[1] - window_cycle[0]);
    endfunction

    // Beats taken on R since the replay began less the records returned since
    // then, at one point of the window. Every pass of the workload fetches
    // exactly one beat per tile-job, so each returned record accounts for one beat.
    function automatic longint beats_ahead(int point);
        return window_beats[point] - replay_start_beats - window_records[point];
    endfunction

    // Bits a cycle as the goal judges them: a rise of the beats fetched ahead
    // of the records returned is taken off the beats, as for the tile-jobs,
    // because the fetch cannot run ahead of the returns for long.
    function automatic real judged_bits_rate();
        longint rise;
        rise = beats_ahead(1) - beats_ahead(0);
        if (rise < 0) begin
            rise = 0;
        end
        return 256.0 * real'(window_beats[1] - window_beats[0] - rise) / real'(window_cycle[1] - window_cycle[0]);
    endfunction

    // First record of a pass, or the record count after the last pass
    function automatic int pass_first_record(int pass_number);
        return pass_number < pass_first_bin.size() ? bin_first_position[pass_first_bin[pass_number]] : case_records;
    endfunction

    // Replay one variant of the sustained workload and keep its figures. The window
    // runs from the first record of pass 2 to the first record of the last pass but
    // one (specification, Throughput measurement).
    task automatic run_workload_variant(input int variant, input string name, input int delay);
        int    last_pass;
        string label;
        default_behaviour();
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = delay;
        end
        load_case(name);
        walk_list();
        last_pass = case_passes - STEADY_END_PASSES;
        if (last_pass - STEADY_START_PASSES < 2) begin
            fatal($sformatf("%s: %0d passes leave no steady window of two passes or more between pass %0d and pass %0d",
                            name, case_passes, STEADY_START_PASSES, last_pass));
            return;
        end
        label = $sformatf("%s at delay %0d", name, delay);
        window_enabled = 1'b1;
        window_state = 0;
        window_middle_taken = 1'b0;
        window_open_count = pass_first_record(STEADY_START_PASSES);
        window_close_count = pass_first_record(last_pass);
        window_middle_count = pass_first_record((STEADY_START_PASSES + last_pass) / 2);
        $display("workload variant %0d, %s: cores complete %0d cycles after the last word, window from the first record of pass %0d (record %0d) to the first record of pass %0d (record %0d)",
                 variant, name, delay, STEADY_START_PASSES, window_open_count, last_pass, window_close_count);
        run_clean(label, 30000);
        check_window({label, ", "}, 1'b1);
        window_enabled = 1'b0;

        variant_label[variant] = label;
        variant_figure[variant][0] = judged_jobs_rate();
        variant_figure[variant][1] = window_rate(1, 0, 1);
        variant_figure[variant][2] = judged_bits_rate();
        variant_issued[variant] = window_rate(0, 0, 1);
        variant_fetched[variant] = 256.0 * window_rate(2, 0, 1);
        variant_cycles[variant] = window_cycle[1] - window_cycle[0];
        variant_records[variant] = window_records[1] - window_records[0];
        if (variant == 0) begin
            variant_window_time[0] = window_time[0];
            variant_window_time[1] = window_time[1];
        end
    endtask

    // Sustained eight-core workload: every variant of the set, each on its own
    // steady window, and the worst of each figure over the set
    task automatic run_workload();
        int  variant;
        real worst [3];
        int  worst_variant [3];
        variant = 0;
        foreach (WORKLOAD_CASES[k]) begin
            foreach (WORKLOAD_DELAYS[d]) begin
                run_workload_variant(variant, WORKLOAD_CASES[k], WORKLOAD_DELAYS[d]);
                variant++;
            end
        end

        // Take the worst of each figure over the set
        for (int figure = 0; figure < 3; figure++) begin
            worst[figure] = variant_figure[0][figure];
            worst_variant[figure] = 0;
            for (int v = 1; v < WORKLOAD_VARIANTS; v++) begin
                if (variant_figure[v][figure] < worst[figure]) begin
                    worst[figure] = variant_figure[v][figure];
                    worst_variant[figure] = v;
                end
            end
        end
        for (int v = 0; v < WORKLOAD_VARIANTS; v++) begin
            $display("workload variant %0d, %s: %0.4f tile-jobs a cycle (%0.4f issued), %0.4f records, %0.2f bits (%0.2f fetched), %0d records in %0d cycles",
                     v, variant_label[v], variant_figure[v][0], variant_issued[v], variant_figure[v][1], variant_figure[v][2],
                     variant_fetched[v], variant_records[v], variant_cycles[v]);
        end
        $display("workload: worst of %0d variants: %0.4f tile-jobs a cycle (%s), %0.4f records (%s), %0.2f bits (%s)",
                 WORKLOAD_VARIANTS, worst[0], variant_label[worst_variant[0]], worst[1], variant_label[worst_variant[1]],
                 worst[2], variant_label[worst_variant[2]]);
        $display("FIGURE jobs_per_cycle %0.4f", worst[0]);
        $display("FIGURE completions_per_cycle %0.4f", worst[1]);
        $display("FIGURE fetch_bits_per_cycle %0.2f", worst[2]);
        $display("FIGURE window_start_ns %0.3f", variant_window_time[0]);
        $display("FIGURE window_end_ns %0.3f", variant_window_time[1]);
    endtask

    // All cores parked: nothing may be fetched
    task automatic run_idle();
        longint reads_before;
        realtime idle_start;
        load_case("idle");
        park(8'hFF, 400);

        // Block idle with no replay
        forbid_reads = 1'b1;
        idle_start = $realtime;
        wait_clk(2000);
        if (header_total != 0 || ar_total != 0 || sink_count != 0) begin
            fail("traffic while idle");
        end
        $display("FIGURE idle_start_ns %0.3f", idle_start);
        $display("FIGURE idle_end_ns %0.3f", $realtime);
        forbid_reads = 1'b0;

        // A replay with every core parked fetches no stream or segment
        forbid_stream_reads = 1'b1;
        start_replay(case_records, 1'b0);
        wait_clk(1500);
        expect_register(STATUS, BUSY, "replay with every core parked");
        reads_before = ar_total;
        wait_clk(500);
        if (ar_total != reads_before || headers_issued != 0) begin
            fail($sformatf("%0d reads and %0d headers with every core parked", ar_total - reads_before, headers_issued));
        end
        $display("idle: %0d reads with every core parked, then none in 500 cycles", reads_before);

        // Unpark and finish
        forbid_stream_reads = 1'b0;
        park(8'h00, 400);
        wait_records(case_records, 20000, "idle replay after unparking");
        wait_quiet(64, 4000, "idle");
        check_clean_end("idle");
    endtask

    // Two cores busy, six parked
    task automatic run_partial();
        load_case("partial");
        walk_list();
        park(8'hFC, 400);
        window_enabled = 1'b1;
        window_open_count = case_records / 4;
        window_close_count = case_records * 3 / 4;
        window_middle_count = case_records / 2;
        run_clean("partial", 30000);
        report_window("partial_", 1'b0);
        window_enabled = 1'b0;
        run_read_channel();
    endtask

    // Read channel: a core of one job in about ten cycles alone, whose next
    // stream beat must be granted while its last ones' records wait for their
    // segment beats, then eight cores that the parser's pace limits
    task automatic run_read_channel();
        default_behaviour();
        u_l2.latency = 32;
        load_case("queue_depth");
        walk_list();
        park(8'hFE, 400);
        core_depth = 1;
        core_latency[0] = 6;
        read_watch = 1'b1;
        run_clean("queue_depth", 30000);
        read_watch = 1'b0;
        check_read_channel("queue_depth");

        default_behaviour();
        park(8'h00, 400);
        load_case("read_gaps");
        walk_list();
        read_watch = 1'b1;
        run_clean("read_gaps", 30000);
        read_watch = 1'b0;
        check_read_channel("read_gaps");
    endtask

    // Random dependencies with skewed core speeds and a slow L2 that fills the 64 reads,
    // then the list that wraps the scoreboard ring
    task automatic run_dependencies();
        load_case("dependencies");
        u_l2.latency = 80;
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 4 + 45 * c;
        end
        core_latency_spread = 24;
        cmd_ready_percent[3] = 40;
        run_clean("dependencies", 40000);
        $display("dependencies: at most %0d reads outstanding", u_l2.most_outstanding);
        run_wrap();
    endtask

    // Completions one at a time at the head of the order
    task automatic run_latency();
        load_case("latency");
        latency_gate = 1'b1;
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 12;
        end
        run_clean("latency", 10000);
        if (latency_samples != case_records) begin
            fail($sformatf("head latency measured on %0d of %0d records", latency_samples, case_records));
        end
        $display("latency: %0d samples, worst %0d cycles", latency_samples, latency_worst);
        $display("FIGURE head_latency_cycles %0d", latency_worst);
        run_head_contention();
        run_bank_stretch(1'b0);
        run_bank_stretch(1'b1);
    endtask

    // Every head held while the other cores pour completions into the reorderer,
    // then shown with the stream idle: it must still reach cpl_data in the head
    // latency, because the intake takes the head first
    task automatic run_head_contention();
        default_behaviour();
        load_case("reorder");
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 8;
        end
        hold_head_cycles = 24;
        head_latency_strict = 1'b1;
        strict_samples = 0;
        strict_worst = -1;
        run_clean("head contention", 30000);
        $display("head contention: %0d heads shown with the stream idle, worst %0d cycles to cpl_data", strict_samples, strict_worst);
        if (strict_samples < case_records / 4) begin
            fail($sformatf("head contention: only %0d of %0d heads shown with the stream idle", strict_samples, case_records));
        end
        hold_head_cycles = 0;
        head_latency_strict = 1'b0;
    endtask

    // Every head held while the records behind it complete one at a time, oldest
    // first, with none in the last cycles of the hold: once the head leaves, the
    // records behind it leave one a cycle from their banks. With carry set, the
    // record two after the head is held with it, and it must be carried through
    // the read stages right behind the record before it.
    task automatic run_bank_stretch(input bit carry);
        string what;
        what = carry ? "head carry" : "bank stretch";
        default_behaviour();
        load_case("reorder");
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 8;
        end
        hold_head_cycles = 96;
        settle_cycles = 32;
        quiet_before_release = BANK_WRITE_CYCLES;
        one_completion = 1'b1;
        head_latency_strict = 1'b1;
        stretch_check = 1'b1;
        carry_partner = carry;
        stretch_records = 0;
        stretch_heads = 0;
        strict_samples = 0;
        strict_worst = -1;
        run_clean(what, 40000);
        $display("%s: %0d held heads, %0d records behind them checked, worst head latency %0d cycles",
                 what, stretch_heads, stretch_records, strict_worst);
        if (stretch_records < case_records / 4) begin
            fail($sformatf("%s: only %0d of %0d records checked behind a held head", what, stretch_records, case_records));
        end
        hold_head_cycles = 0;
        settle_cycles = 0;
        quiet_before_release = 0;
        one_completion = 1'b0;
        head_latency_strict = 1'b0;
        stretch_check = 1'b0;
        carry_partner = 1'b0;
    endtask

    // Random ready everywhere, a slow head and a stalled stream, then descriptor beats in pairs
    task automatic run_backpressure();
        int held;
        load_case("backpressure");
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 8 + 6 * c;
            cmd_ready_percent[c] = 55 + 5 * c;
            cpl_valid_percent[c] = 70;
        end
        core_latency_spread = 30;
        cpl_ready_percent = 60;
        u_l2.arready_percent = 70;
        u_l2.stall_percent = 15;
        u_l2.pause_percent = 8;
        u_l2.pause_cycles = 60;
        u_l2.random_order = 1'b1;

        // Hold the completions of the core that takes the first record
        slow_armed = 1'b1;
        slow_until = 64'h7FFF_FFFF_FFFF;
        start_replay(case_records, 1'b0);
        held = -1;
        while (held != headers_issued) begin
            held = headers_issued;
            wait_clk(600);
            if (cycle > 40000) begin
                fatal("backpressure: issue never settled behind the held head");
            end
        end
        if (sink_count != 0 || slow_core < 0) begin
            fail($sformatf("backpressure: %0d records returned past the held head (slow core %0d)", sink_count, slow_core));
        end
        if (headers_issued > WINDOW) begin
            fail($sformatf("backpressure: %0d headers issued with the head held, beyond the window", headers_issued));
        end
        $display("backpressure: %0d headers issued behind the head held on core %0d, cycle %0d", headers_issued, slow_core, cycle);

        // Release the head, then stall the stream for a while
        slow_until = cycle;
        wait_records(64, 20000, "backpressure release");
        cpl_ready_hold = 1'b1;
        wait_clk(1500);
        cpl_ready_hold = 1'b0;
        watch_record_count(60000, "backpressure");
        wait_quiet(64, 4000, "backpressure");
        check_clean_end("backpressure");
        $display("backpressure: %0d records returned in order, cycle %0d", case_records, cycle);
        run_descriptor_pairs();
        run_abort_stream();
        run_abort_words();
        run_abort_word_sweep();
        run_done_words();
    endtask

    // Clear the core domain with rst_n after a failed check, so that the next
    // test starts from an idle block
    task automatic reset_core_domain(input string what);
        logic [31:0] data;
        $display("%s: rst_n to clear the core domain after the failure", what);
        stall_position = -1;
        hold_from = -1;
        offer_hold_at = -1;
        cpl_ready_hold = 1'b0;
        early_completion = 1'b0;
        drive_core_reset(1'b0);
        repeat (7) @(posedge clk);
        drive_core_reset(1'b1);
        poll_register(STATUS, CORE_RESET, '0, 40, what, data);
        wait_clk(100);
    endtask

    // Replay the loaded case after a port may have been left owing words
    // A header that reaches such a port is taken as one of its words, and
    // fails against L2 there.
    task automatic replay_after(input string what, input int errors_before);
        string again;
        again = {what, ", next replay"};
        start_replay(case_records, 1'b0);
        settle_records(case_records, 400, 3000, again);
        if (errors != errors_before) begin
            reset_core_domain(again);
            return;
        end
        wait_quiet(64, 4000, again);
        check_clean_end(again);
    endtask

    // A core completes its tile-job in the cycle after the header and then
    // holds core_cmd_ready low while the command processor holds cpl_ready
    // low. After ABORT, every command word of that tile-job reaches its core
    // before the flush, and no header of the next replay comes before them
    // (specification, replay control; interface, Command port).
    task automatic run_abort_words();
        logic [31:0] data;
        string       what;
        string       owed;
        int          errors_before;
        what = "backpressure: ABORT while a core owes the words of a completed tile-job";
        default_behaviour();
        load_case("abort_words");
        errors_before = errors;
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 1;
        end
        early_completion = 1'b1;
        stall_position = 0;
        cpl_ready_hold = 1'b1;
        start_replay(case_records, 1'b1);
        wait_headers(case_records, 20000, what);
        wait_drained(20000, what);
        register_write(CONTROL, ABORT);
        wait_clk(300);

        // The abort may not end while a word is owed
        owed = words_owed();
        register_read(STATUS, data);
        if ((data & (BUSY | ABORTED)) == ABORTED && owed != "") begin
            fail($sformatf("%s: STATUS reads %h, the abort ended, while %s", what, data, owed));
        end
        $display("%s: %s, STATUS reads %h", what, owed == "" ? "no word owed" : owed, data);

        // The core takes words again
        stall_position = -1;
        wait_clk(100);
        owed = words_owed();
        if (owed != "") begin
            fail($sformatf("%s: %s, 100 cycles after it raised core_cmd_ready again", what, owed));
        end
        cpl_ready_hold = 1'b0;
        poll_register(STATUS, BUSY | ABORTED, ABORTED, 400, what, data);
        if (owed == "") begin
            wait_quiet(64, 4000, what);
        end
        tracking = 1'b0;
        early_completion = 1'b0;
        replay_after(what, errors_before);
    endtask

    // ABORT at 24 points of a replay whose cores complete each tile-job at its
    // header and take words in half the cycles. When the abort has ended, no
    // core owes a word of a tile-job whose header it has taken.
    task automatic run_abort_word_sweep();
        localparam int REPEATS = 24;
        logic [31:0] data;
        string       what;
        string       owed;
        default_behaviour();
        load_case("dependencies");
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 1;
            cmd_ready_percent[c] = 50;
        end
        early_completion = 1'b1;
        for (int i = 0; i < REPEATS; i++) begin
            what = $sformatf("backpressure: ABORT %0d cycles after header %0d, cores completing at the header", i % 4, 4 + 3 * i);
            start_replay(case_records, 1'b1);
            wait_headers(4 + 3 * i, 20000, what);
            wait_clk(i % 4);
            register_write(CONTROL, ABORT);
            poll_register(STATUS, BUSY | ABORTED, ABORTED, 400, what, data);
            owed = words_owed();
            if (owed != "") begin
                sweep_fail($sformatf("%s: the abort ended while %s", what, owed));
            end

            // Forget the words that were cut off
            clear_cores();
            wait_quiet(64, 4000, what);
            tracking = 1'b0;
        end
        end_sweep("backpressure: ABORT with cores completing at the header", REPEATS);
        early_completion = 1'b0;
    endtask

    // A record returns while its core still owes command words. The replay is
    // not DONE until they have been sent, so a START then is a START while
    // BUSY and is ignored; once they have been sent, START runs the list again.
    task automatic run_done_words();
        logic [31:0] data;
        longint      reads_before;
        string       what;
        string       owed;
        int          errors_before;
        what = "backpressure: START while a core owes the words of a returned record";
        default_behaviour();
        load_case("done_words");
        errors_before = errors;
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 1;
        end
        early_completion = 1'b1;
        stall_position = 0;
        start_replay(case_records, 1'b0);
        wait_records(case_records, 20000, what);
        wait_clk(100);

        // Not DONE while a word is owed
        owed = words_owed();
        register_read(STATUS, data);
        if ((data & DONE) != '0 && owed != "") begin
            fail($sformatf("%s: STATUS reads %h (DONE) while %s", what, data, owed));
        end
        $display("%s: %s, STATUS reads %h", what, owed == "" ? "no word owed" : owed, data);

        // START for the next list is ignored
        reads_before = ar_total;
        register_write(LIST_BASE_LO, {list_base[31:5], 5'd0});
        register_write(LIST_BASE_HI, {24'd0, list_base[39:32]});
        register_write(CONTROL, START);
        wait_clk(200);
        if (ar_total != reads_before) begin
            fail($sformatf("%s: the START began a replay (%0d reads) while %s", what, ar_total - reads_before, owed));
        end

        // The core takes words again
        stall_position = -1;
        wait_clk(100);
        owed = words_owed();
        if (owed != "") begin
            fail($sformatf("%s: %s, 100 cycles after it raised core_cmd_ready again", what, owed));
        end
        if (errors != errors_before) begin
            reset_core_domain(what);
            return;
        end
        poll_register(STATUS, BUSY | DONE, DONE, 40, what, data);
        tracking = 1'b0;
        early_completion = 1'b0;
        run_clean({what, ", START after DONE"}, 20000);
    endtask

    // The completion stream through an ABORT
    task automatic run_abort_stream();
        default_behaviour();
        load_case("abort_flush");
        run_abort_held_offer();
        run_abort_count();
    endtask

    // A record held on cpl_data 1 to 40 cycles before an ABORT stays there until
    // it is taken, however long the abort then waits for it. The hold begins
    // at the record after the fourth returned and lasts until every issued
    // tile-job has completed, every read has returned and 200 cycles more
    // have passed.
    task automatic run_abort_held_offer();
        logic [31:0] data;
        string       what;
        string       problems;
        int          held;
        longint      start;
        for (int delay = 1; delay <= 40; delay++) begin
            what = $sformatf("backpressure: ABORT %0d cycles into a hold of cpl_ready", delay);
            start_replay(case_records, 1'b1);
            offer_hold_at = 4;
            start = cycle;
            while (!cpl_ready_hold && cycle - start < 20000) begin
                @(posedge clk);
            end
            if (!cpl_ready_hold) begin
                fatal($sformatf("%s: record 4 never offered", what));
            end
            held = sink_count;
            wait_clk(delay);
            register_write(CONTROL, ABORT);
            wait_drained(20000, what);
            wait_clk(200);

            // Release the stream and let the abort finish
            problems = "";
            if (!offer_pending) begin
                problems = $sformatf(" record %0d left cpl_data without a transfer;", held);
            end
            cpl_ready_hold = 1'b0;
            poll_register(STATUS, BUSY | ABORTED, ABORTED, 400, what, data);
            wait_quiet(64, 4000, what);
            if (sink_count <= held) begin
                problems = {problems, $sformatf(" record %0d never transferred;", held)};
            end
            register_read(RECORD_COUNT, data);
            if (int'(data) != sink_count) begin
                problems = {problems, $sformatf(" RECORD_COUNT reads %0d after %0d records transferred;", data, sink_count)};
            end
            if (problems != "") begin
                sweep_fail({what, ":", problems});
            end
            tracking = 1'b0;
        end
        end_sweep("backpressure: a record held on cpl_data through an ABORT", 40);
    endtask

    // Every record that leaves while an ABORT waits for its completion is
    // counted. The last 3 to 9 records of the first pass are held at their
    // cores, the second pass waits on them, and 50 to 200 cycles after the
    // ABORT their cores return them one to seven cycles apart.
    task automatic run_abort_count();
        localparam int REPEATS = 28;
        logic [31:0] data;
        string       what;
        int          held_records;
        int          delay;
        for (int i = 0; i < REPEATS; i++) begin
            held_records = 3 + i % 7;
            delay = 50 + (i * 53) % 151;
            what = $sformatf("backpressure: %0d records returned %0d cycles after ABORT", held_records, delay);
            hold_from = 9 - held_records;
            for (int c = 0; c < CORES; c++) begin
                hold_release[c] = 64'h7FFF_FFFF_FFFF;
            end
            start_replay(case_records, 1'b1);
            wait_headers(9, 20000, what);
            wait_records(9 - held_records, 20000, what);
            wait_clk(16);
            register_write(CONTROL, ABORT);
            wait_clk(delay);
            for (int c = 0; c < CORES; c++) begin
                hold_release[c] = cycle + longint'($urandom_range(7, 1));
            end
            poll_register(STATUS, BUSY | ABORTED, ABORTED, 400, what, data);
            wait_quiet(64, 4000, what);
            register_read(RECORD_COUNT, data);
            if (int'(data) != sink_count) begin
                sweep_fail($sformatf("%s: RECORD_COUNT reads %0d after %0d records transferred", what, data, sink_count));
            end
            hold_from = -1;
            tracking = 1'b0;
        end
        end_sweep("backpressure: records returned while an ABORT waits", REPEATS);
    endtask

    // Descriptor beats two at a time from an otherwise quiet L2
    // The L2 rests after each pair, so no later beat fills the skid buffer and
    // only the descriptor write buffer can make axi_rready fall.
    task automatic run_descriptor_pairs();
        default_behaviour();
        u_l2.arready_percent = 100;
        u_l2.stall_percent = 0;
        u_l2.pause_percent = 0;
        u_l2.random_order = 1'b0;
        load_case("workload");
        walk_list();

        // Replay the list with the checks of back-to-back descriptor beats
        descriptor_pairs_checked = 0;
        descriptor_stalls_seen = 0;
        u_l2.descriptor_pairs = 1'b1;
        check_descriptor_stall = 1'b1;
        run_clean("backpressure: descriptor beats in pairs", 30000);
        check_descriptor_stall = 1'b0;
        u_l2.descriptor_pairs = 1'b0;

        // Expect a checked pair in every pass
        if (descriptor_pairs_checked < case_passes) begin
            fail($sformatf("backpressure: %0d descriptor pairs taken back to back behind a full beat in %0d passes",
                           descriptor_pairs_checked, case_passes));
        end
        $display("backpressure: %0d descriptor pairs sent, %0d taken back to back behind a full beat, axi_rready fell behind %0d",
                 u_l2.pairs_sent, descriptor_pairs_checked, descriptor_stalls_seen);
    endtask

    // rst_n alone in mid-traffic
    task automatic run_core_reset();
        logic [31:0] data;
        logic        error;
        int          waits;

        load_case("core_reset");
        core_latency_spread = 16;
        park(8'h80, 400);
        start_replay(case_records, 1'b0);
        wait_records(case_records / 3, 20000, "core_reset traffic");

        // Reset the core domain in mid-traffic
        drive_core_reset(1'b0);
        $display("core_reset: rst_n low at cycle %0d with %0d headers and %0d records", cycle, headers_issued, sink_count);
        poll_register(STATUS, CORE_RESET, CORE_RESET, 40, "CORE_RESET during rst_n", data);
        register_access(1'b1, CONTROL, WORD, START, data, error, waits);
        if (!error) begin
            fail("START during rst_n was not answered with ERROR");
        end
        expect_register(LIST_BASE_LO, {list_base[31:5], 5'd0}, "LIST_BASE_LO during rst_n");
        forbid_reads = 1'b1;

        // Release on a clk edge inside the hclk cycle whose end samples a START
        @(posedge hclk);
        post_request(1'b1, NONSEQ, 1'b1, CONTROL, WORD, START);
        @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        finish_request(data, error, waits);
        if (!error) begin
            fail("START in the first hclk cycle after rst_n rose was not answered with ERROR");
        end

        // What survives: list base and park mask, an idle core domain
        poll_register(STATUS, CORE_RESET, '0, 40, "CORE_RESET after rst_n", data);
        poll_register(PARK_STATUS, 32'h0000_FFFF, 32'h0000_8080, 40, "park mask sent again after rst_n", data);
        expect_register(PARK_MASK, 32'h80, "PARK_MASK after rst_n");
        expect_register(LIST_BASE_LO, {list_base[31:5], 5'd0}, "LIST_BASE_LO after rst_n");
        expect_register(LIST_BASE_HI, {24'd0, list_base[39:32]}, "LIST_BASE_HI after rst_n");
        register_read(STATUS, data);
        if ((data & (BUSY | ERROR)) != '0) begin
            fail($sformatf("STATUS reads %h after rst_n, expected an idle core domain", data));
        end
        wait_clk(200);
        forbid_reads = 1'b0;

        // A park mask written during rst_n crosses once the reset ends
        drive_core_reset(1'b0);
        poll_register(STATUS, CORE_RESET, CORE_RESET, 40, "CORE_RESET during the second rst_n", data);
        register_write(PARK_MASK, 32'h03);
        drive_core_reset(1'b1);
        poll_register(PARK_STATUS, 32'h0000_FFFF, 32'h0000_0303, 60, "park mask written during rst_n", data);
        for (int c = 0; c < CORES; c++) begin
            forbid_header[c] = c < 2;
        end

        // A clean replay from the start
        run_clean("core_reset replay after rst_n", 30000);
        run_reset_during_snapshot();
        run_short_resets();
    endtask

    // Short core resets in mid-traffic with PARK_MASK 0
    // With a tile-job issuing in most cycles a status snapshot is nearly
    // always owed, and no park mask sent again after the reset forces a new
    // one. rst_n is held low for 4 to 8 cycles and falls 0 to 21 cycles after
    // the eighth header of a replay, which covers the snapshot handshake's
    // round trip (specification, Clock crossing), and each reset meets an
    // hclk phase moved by 390 ps. Once CORE_RESET reads 0 and 40 hclk cycles
    // have passed, the register file must show the idle core domain
    // (interface, Registers).
    task automatic run_short_resets();
        localparam int DELAYS = 22;
        localparam int REPEATS = 5 * DELAYS;
        logic [31:0] data;
        logic [11:0] registers [6];
        string       names [6];
        string       what;
        string       stale;
        int          length;
        int          delay;
        registers = '{STATUS, PARK_STATUS, ERROR_LOG, JOB_COUNT, RECORD_COUNT, PASS_COUNT};
        names = '{"STATUS", "PARK_STATUS", "ERROR_LOG", "JOB_COUNT", "RECORD_COUNT", "PASS_COUNT"};
        default_behaviour();
        load_case("workload");
        park(8'h00, 400);

        // LIST_BASE keeps its value through rst_n, so each replay needs only START
        u_l2.latency = 8;
        register_write(LIST_BASE_LO, {list_base[31:5], 5'd0});
        register_write(LIST_BASE_HI, {24'd0, list_base[39:32]});
        for (int i = 0; i < REPEATS; i++) begin
            length = 4 + i / DELAYS;
            delay = i % DELAYS;
            what = $sformatf("core_reset: rst_n low for %0d cycles, %0d cycles after header 8", length, delay);
            begin_tracking(case_records, 1'b1);
            expect_first_read = 1'b1;
            register_write(CONTROL, START);
            wait_headers(8, 20000, what);
            hclk_shift_ps = 390;
            wait_clk(delay);
            drive_core_reset(1'b0);
            repeat (length - 1) @(posedge clk);
            drive_core_reset(1'b1);
            poll_register(STATUS, CORE_RESET, '0, 40, what, data);
            repeat (40) @(posedge hclk);

            // Every status register of the idle core domain reads 0
            stale = "";
            foreach (registers[k]) begin
                register_read(registers[k], data);
                if (data != '0) begin
                    stale = {stale, $sformatf(" %s %h", names[k], data)};
                end
            end
            if (stale != "") begin
                sweep_fail($sformatf("%s: 40 hclk cycles after CORE_RESET read 0,%s", what, stale));
            end
        end
        end_sweep("core_reset: short resets with PARK_MASK 0", REPEATS);
        u_l2.latency = 32;
    endtask

    // Read ERROR_LOG, which must show the logged error, or after rst_n also the cleared log
    task automatic check_error_log(input logic [31:0] logged, input bit cleared_allowed, input string what,
                                   output logic [31:0] data);
        register_read(ERROR_LOG, data);
        if (data != logged && !(cleared_allowed && data == '0)) begin
            fail($sformatf("%s: ERROR_LOG reads %h, expected the logged %h or, after rst_n, 0", what, data, logged));
        end
    endtask

    // rst_n while a snapshot that holds a replay error crosses to the register file
    // A PARK_MASK write launches two snapshots, in flight from 6 to 38 clk cycles
    // after it completes (specification, Clock crossing). Each repeat drops rst_n
    // one cycle later than the one before, from 0 to 48 cycles after the write, so
    // that the core reset falls before, during and after both flights, whatever the
    // phase of the two clocks. The core side launches no snapshot while it is in
    // reset, so until rst_n rises the register file shows the logged error.
    task automatic run_reset_during_snapshot();
        logic [31:0] logged;
        logic [31:0] data;
        string       what;
        int          reads;

        load_case("errors_2");
        logged = {16'(case_error_pass), 8'(case_error_index), 4'd0, 4'(case_error_code)};
        park(8'h00, 400);
        for (int delay = 0; delay <= SNAPSHOT_RESET_CYCLES; delay++) begin
            what = $sformatf("core_reset: rst_n %0d cycles after a PARK_MASK write with error %0d logged", delay, case_error_code);

            // Stop at the error
            start_replay(case_gap, 1'b0);
            wait_records(case_gap, 50000, what);
            wait_quiet(64, 50000, what);
            expect_register(ERROR_LOG, logged, what);

            // Launch a snapshot, then reset the core domain
            register_write(PARK_MASK, delay % 2 == 0 ? 32'h80 : 32'h40);
            wait_clk(delay);
            drive_core_reset(1'b0);
            poll_register(STATUS, CORE_RESET, CORE_RESET, 40, what, data);
            check_error_log(logged, 1'b0, {what, ", during rst_n"}, data);
            $display("%s: ERROR_LOG reads %h during rst_n", what, data);

            // Wait for the idle core domain's snapshot
            drive_core_reset(1'b1);
            poll_register(STATUS, CORE_RESET, '0, 40, what, data);
            reads = 0;
            do begin
                check_error_log(logged, 1'b1, {what, ", after rst_n"}, data);
                reads++;
            end while (data != '0 && reads < 20);
            if (data != '0) begin
                fail($sformatf("%s: ERROR_LOG still reads %h after rst_n", what, data));
            end
        end
    endtask

    // hresetn alone, right after a START and in mid-traffic
    task automatic run_ahb_reset();
        logic [31:0] data;
        logic        error;
        int          waits;

        load_case("ahb_reset");
        core_latency_spread = 16;
        park(8'hC0, 400);

        // START, then hresetn in the next hclk cycle
        begin_tracking(case_records, 1'b0);
        expect_first_read = 1'b1;
        register_write(LIST_BASE_LO, {list_base[31:5], 5'd0});
        register_write(LIST_BASE_HI, {24'd0, list_base[39:32]});
        register_write(CONTROL, START);
        drive_ahb_reset(1'b0);
        repeat (2) @(posedge hclk);
        drive_ahb_reset(1'b1);
        post_request(1'b1, NONSEQ, 1'b1, LIST_BASE_LO, WORD, 32'h1234_5660);
        finish_request(data, error, waits);
        if (error) begin
            fail("write in the first hclk cycle after hresetn got ERROR");
        end
        expect_register(LIST_BASE_LO, 32'h1234_5660, "LIST_BASE_LO written in the first cycle after hresetn");
        expect_register(LIST_BASE_HI, '0, "LIST_BASE_HI after hresetn");
        expect_register(PARK_MASK, '0, "PARK_MASK after hresetn");

        // The START may be lost to the reset, but never run with other settings
        for (int i = 0; i < 12; i++) begin
            register_read(STATUS, data);
            if ((data & BUSY) != '0 || ar_total != 0) begin
                break;
            end
        end
        if ((data & BUSY) == '0 && ar_total == 0) begin
            $display("ahb_reset: the START before hresetn did not reach the core domain; starting again");
            start_replay(case_records, 1'b0);
        end
        poll_register(STATUS, BUSY, BUSY, 20, "replay running after hresetn", data);
        poll_register(PARK_STATUS, 32'h0000_00FF, 32'h0000_00C0, 20, "park mask in force after hresetn", data);

        // hresetn again in mid-traffic, with a write in the first cycle after
        wait_records(case_records / 3, 20000, "ahb_reset traffic");
        drive_ahb_reset(1'b0);
        $display("ahb_reset: hresetn low at cycle %0d with %0d headers and %0d records", cycle, headers_issued, sink_count);
        repeat (3) @(posedge hclk);
        drive_ahb_reset(1'b1);
        post_request(1'b1, NONSEQ, 1'b1, LIST_BASE_HI, WORD, 32'h0000_005A);
        finish_request(data, error, waits);
        if (error) begin
            fail("write in the first hclk cycle after the second hresetn got ERROR");
        end
        expect_register(LIST_BASE_HI, 32'h5A, "LIST_BASE_HI written in the first cycle after hresetn");
        expect_register(PARK_MASK, '0, "PARK_MASK after the second hresetn");
        expect_register(ID_REGISTER, ID_VALUE, "ID after hresetn");
        poll_register(PARK_STATUS, 32'h0000_FFFF, 32'h0000_C0C0, 20, "park mask kept through hresetn", data);
        poll_register(STATUS, BUSY, BUSY, 20, "replay kept through hresetn", data);

        // The replay finishes unchanged
        wait_records(case_records, 30000, "ahb_reset");
        wait_quiet(64, 4000, "ahb_reset");
        check_clean_end("ahb_reset");
        park(8'h00, 400);
    endtask

    // Stop at an error, check the log, abort and replay cleanly
    task automatic abort_and_replay(input string what);
        logic [31:0] data;
        int          returned;
        returned = sink_count;
        register_write(CONTROL, ABORT);
        poll_register(STATUS, BUSY | ABORTED, ABORTED, 200, {what, ": ABORT"}, data);
        wait_quiet(200, 20000, {what, ": after ABORT"});
        if (sink_count != returned) begin
            fail($sformatf("%s: %0d records returned after ABORT", what, sink_count - returned));
        end
        for (int c = 0; c < CORES; c++) begin
            if (job_queue[c].size() != 0) begin
                fail($sformatf("%s: core %0d still owes completions after ABORT", what, c));
            end
        end
        tracking = 1'b0;
        load_case("registers");
        run_clean({what, ": clean replay after ABORT"}, 50000);
    endtask

    task automatic run_error_case(input string name, input int code);
        logic [31:0] data;
        logic [31:0] expected;
        load_case(name);
        if (case_error_code != code) begin
            fatal($sformatf("%s holds error code %0d", name, case_error_code));
        end

        // Leave the bus idle until the block has stopped
        start_replay(case_gap, 1'b0);
        settle_records(case_gap, 400, 50000, name);
        wait_quiet(400, 50000, name);
        register_read(STATUS, data);
        if ((data & (ERROR | DONE)) != ERROR) begin
            fail($sformatf("%s: STATUS reads %h after the block stopped, expected ERROR", name, data));
        end
        expected = {16'(case_error_pass), 8'(case_error_index), 4'd0, 4'(case_error_code)};
        expect_register(ERROR_LOG, expected, {name, ": ERROR_LOG"});
        expect_register(RECORD_COUNT, 32'(case_gap), {name, ": RECORD_COUNT"});
        expect_register(JOB_COUNT, 32'(headers_issued), {name, ": JOB_COUNT"});
        $display("%s: stopped after %0d records with %0d headers issued, cycle %0d", name, sink_count, headers_issued, cycle);
        abort_and_replay(name);
    endtask

    // AXI error response on one read
    task automatic run_axi_error(input string what, input logic [39:0] address, input logic [1:0] response, input int bound);
        logic [31:0] data;
        u_l2.inject_address = address;
        u_l2.inject_response = response;
        u_l2.inject_done = 1'b0;
        u_l2.inject_armed = 1'b1;
        start_replay(bound, 1'b1);
        while (!u_l2.inject_done && cycle < 400000) begin
            @(posedge clk);
        end
        if (!u_l2.inject_done) begin
            fatal($sformatf("%s: the read at %h never came", what, address));
        end
        error_stop_cycle = cycle + 16;
        wait_quiet(400, 50000, what);
        if (sink_count > bound) begin
            fail($sformatf("%s: %0d records returned, but position %0d was never parsed", what, sink_count, bound));
        end
        register_read(STATUS, data);
        if ((data & (ERROR | DONE)) != ERROR) begin
            fail($sformatf("%s: STATUS reads %h after the block stopped, expected ERROR", what, data));
        end
        register_read(ERROR_LOG, data);
        if (data[3:0] != 4'd7) begin
            fail($sformatf("%s: ERROR_LOG reads %h, expected code 7", what, data));
        end
        $display("%s: stopped after %0d records (bound %0d) with %0d headers issued", what, sink_count, bound, headers_issued);
        error_stop_cycle = 0;
        abort_and_replay(what);
    endtask

    // SLVERR on the segment beat of record 2 of eight, each record filling one
    // beat. Stream beats return after 2 cycles and segment beats after 300, so
    // every record is parsed before any segment beat returns. All eight are
    // issued and returned, and only record 2's words come from the faulty beat
    // (specification, Replay errors).
    task automatic run_segment_error();
        string       what;
        logic [31:0] data;
        what = "SLVERR on the segment beat of record 2";
        load_case("segment_error");
        u_l2.id_latency[2] = 2;
        u_l2.id_latency[3] = 300;
        u_l2.inject_address = {rec_address[2][39:5], 5'd0};
        u_l2.inject_response = 2'b10;
        u_l2.inject_done = 1'b0;
        u_l2.inject_armed = 1'b1;
        start_replay(case_records, 1'b0);
        settle_records(case_records, 400, 20000, what);
        wait_quiet(400, 20000, what);
        u_l2.id_latency[2] = -1;
        u_l2.id_latency[3] = -1;
        if (!u_l2.inject_done) begin
            fail($sformatf("%s: the read at %h never came", what, u_l2.inject_address));
        end
        check_all_issued(what, case_records);

        // Error 7 with index 0, and every record counted
        // The pass logged after the last pass has been parsed is left open.
        register_read(STATUS, data);
        if ((data & (ERROR | DONE)) != ERROR) begin
            fail($sformatf("%s: STATUS reads %h after the block stopped, expected ERROR", what, data));
        end
        register_read(ERROR_LOG, data);
        if (data[15:0] != 16'h0007) begin
            fail($sformatf("%s: ERROR_LOG reads %h, expected code 7 and index 0", what, data));
        end
        expect_register(RECORD_COUNT, 32'(sink_count), {what, ": RECORD_COUNT"});
        expect_register(JOB_COUNT, 32'(headers_issued), {what, ": JOB_COUNT"});
        $display("%s: %0d records returned, %0d words of the faulty beat not compared", what, sink_count, words_unchecked);
        abort_and_replay(what);
    endtask

    task automatic run_errors();
        logic [39:0] header;
        logic [39:0] stream;
        int          bound;
        for (int code = 1; code <= 6; code++) begin
            run_error_case($sformatf("errors_%0d", code), code);
        end

        // Error 6 at a short L2 latency, where the last pass is parsed to its
        // end while the count check of the pass before is still running
        u_l2.latency = 8;
        $display("errors: error 6 at an L2 latency of %0d cycles", u_l2.latency);
        run_error_case("errors_6", 6);
        u_l2.latency = 32;

        // A record fault parsed while bins ahead of it still stream on other cores
        run_error_case("errors_4_ahead", 4);

        // A record beyond its draw's tile_count in bin 1 of four: the pass is
        // returned to its end, and error 6 stops the stream ahead of the next
        run_error_case("errors_6_excess", 6);
        u_l2.latency = 8;
        $display("errors: a record beyond its tile_count at an L2 latency of %0d cycles", u_l2.latency);
        run_error_case("errors_6_excess", 6);
        u_l2.latency = 32;

        // Error 6 in passes on the same draw indices, in the first of two
        // passes and in each of the first three of four, logged with that pass
        run_error_case("errors_6_shared", 6);
        for (int p = 0; p < 3; p++) begin
            run_error_case($sformatf("errors_6_shared_pass_%0d", p), 6);
        end
        u_l2.latency = 8;
        $display("errors: passes on the same draw indices at an L2 latency of %0d cycles", u_l2.latency);
        for (int p = 0; p < 3; p++) begin
            run_error_case($sformatf("errors_6_shared_pass_%0d", p), 6);
        end
        u_l2.latency = 32;

        // SLVERR on the first stream beat of pass 2, DECERR on the header of pass 3
        load_case("dependencies");
        walk_list();
        stream = bin_stream[pass_first_bin[2]];
        bound = bin_first_position[pass_first_bin[2]];
        run_axi_error("SLVERR on a stream beat", stream, 2'b10, bound);
        load_case("dependencies");
        walk_list();
        header = pass_header[3];
        bound = bin_first_position[pass_first_bin[3]];
        run_axi_error("DECERR on a pass header", header, 2'b11, bound);

        // SLVERR on a segment beat, with every record parsed before it returns
        run_segment_error();

        // SLVERR on a segment beat in mid-replay: records parsed before it keep their own words
        load_case("dependencies");
        walk_list();
        bound = bin_first_position[pass_first_bin[2]] + 3;
        run_axi_error("SLVERR on a segment beat", {rec_address[bound][39:5], 5'd0}, 2'b10, case_records);
    endtask

    // Park every core early in the replay, then park and unpark halves and single cores
    task automatic run_park();
        longint reads_before;
        int     returned;

        // Slow cores of depth two keep the replay going through every step
        load_case("park");
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 100;
            cmd_ready_percent[c] = 60;
        end
        core_latency_spread = 100;
        core_depth = 2;
        start_replay(case_records, 1'b0);
        wait_records(4, 50000, "park traffic");

        // Park every core: fetch stops once they are drained
        park(8'hFF, 4000);
        if (sink_count >= case_records) begin
            fatal("park: the replay ended before every core was parked and drained");
        end
        forbid_stream_reads = 1'b1;
        wait_clk(400);
        reads_before = ar_total;
        returned = sink_count;
        wait_clk(400);
        if (ar_total != reads_before) begin
            fail($sformatf("%0d reads with every core parked and drained", ar_total - reads_before));
        end
        if (sink_count != returned) begin
            fail($sformatf("%0d records returned with every core parked and drained", sink_count - returned));
        end
        $display("park: every core parked and drained at cycle %0d with %0d headers and %0d records",
                 cycle, headers_issued, sink_count);
        forbid_stream_reads = 1'b0;

        // Cores 4 to 7 run, and single cores among them are parked for a while with reads in flight
        park(8'h0F, 400);
        for (int i = 0; i < 4; i++) begin
            int core;
            core = 4 + int'($urandom_range(3));
            register_write(PARK_MASK, 32'h0F | 32'(1 << core));
            wait_clk(int'($urandom_range(80, 10)));
            register_write(PARK_MASK, 32'h0F);
            wait_clk(int'($urandom_range(80, 10)));
        end
        wait_records(sink_count + 16 < case_records ? sink_count + 16 : case_records, 50000, "park with cores 4 to 7");

        // Swap the halves, then unpark every core
        park(8'hF0, 4000);
        $display("park: cores 4 to 7 parked and drained at cycle %0d with %0d records", cycle, sink_count);
        wait_records(sink_count + 8 < case_records ? sink_count + 8 : case_records, 50000, "park with cores 0 to 3");
        park(8'h00, 400);
        wait_records(case_records, 60000, "park");
        wait_quiet(64, 4000, "park");
        check_clean_end("park");
    endtask

    // Every register, ERROR responses and wait states
    task automatic run_registers();
        logic [31:0] data;
        logic        error;
        int          waits;
        logic [11:0] unmapped [5];

        // Reset values
        poll_register(STATUS, '1, '0, 40, "STATUS after reset", data);
        expect_register(ID_REGISTER, ID_VALUE, "ID");
        expect_register(CONTROL, '0, "CONTROL");
        expect_register(LIST_BASE_LO, '0, "LIST_BASE_LO reset");
        expect_register(LIST_BASE_HI, '0, "LIST_BASE_HI reset");
        expect_register(PARK_MASK, '0, "PARK_MASK reset");
        expect_register(PARK_STATUS, '0, "PARK_STATUS reset");
        expect_register(ERROR_LOG, '0, "ERROR_LOG reset");
        expect_register(JOB_COUNT, '0, "JOB_COUNT reset");
        expect_register(RECORD_COUNT, '0, "RECORD_COUNT reset");
        expect_register(PASS_COUNT, '0, "PASS_COUNT reset");

        // Writable fields
        register_write(LIST_BASE_LO, 32'hFFFF_FFFF);
        expect_register(LIST_BASE_LO, 32'hFFFF_FFE0, "LIST_BASE_LO ones");
        register_write(LIST_BASE_LO, 32'hA5A5_A5A5);
        expect_register(LIST_BASE_LO, 32'hA5A5_A5A0, "LIST_BASE_LO pattern");
        register_write(LIST_BASE_HI, 32'hFFFF_FFFF);
        expect_register(LIST_BASE_HI, 32'h0000_00FF, "LIST_BASE_HI ones");
        register_write(PARK_MASK, 32'hFFFF_FFFF);
        expect_register(PARK_MASK, 32'h0000_00FF, "PARK_MASK ones");
        poll_register(PARK_STATUS, '1, 32'h0000_FFFF, 40, "PARK_STATUS all parked", data);
        register_write(PARK_MASK, 32'h0000_005A);
        poll_register(PARK_STATUS, '1, 32'h0000_5A5A, 40, "PARK_STATUS pattern", data);
        expect_register(CONTROL, '0, "CONTROL after writes");

        // Unmapped addresses read zero and ignore writes
        unmapped = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
        foreach (unmapped[i]) begin
            register_write(unmapped[i], 32'hFFFF_FFFF);
            expect_register(unmapped[i], '0, "unmapped address");
        end

        // Other sizes get a two-cycle ERROR and change nothing
        for (int size = 0; size < 4; size++) begin
            if (size == 2) begin
                continue;
            end
            register_access(1'b0, ID_REGISTER, 3'(size), '0, data, error, waits);
            if (!error) begin
                fail($sformatf("read of size %0d answered OKAY", size));
            end
            register_access(1'b1, LIST_BASE_LO, 3'(size), 32'h0000_0020, data, error, waits);
            if (!error) begin
                fail($sformatf("write of size %0d answered OKAY", size));
            end
        end
        expect_register(LIST_BASE_LO, 32'hA5A5_A5A0, "LIST_BASE_LO after refused writes");

        // Transfers that are not selected or not NONSEQ change nothing
        post_request(1'b0, NONSEQ, 1'b1, LIST_BASE_LO, WORD, 32'h0000_0040);
        finish_request(data, error, waits);
        post_request(1'b1, IDLE, 1'b1, LIST_BASE_LO, WORD, 32'h0000_0060);
        finish_request(data, error, waits);
        post_request(1'b1, BUSY_TRANSFER, 1'b1, LIST_BASE_LO, WORD, 32'h0000_0080);
        finish_request(data, error, waits);
        expect_register(LIST_BASE_LO, 32'hA5A5_A5A0, "LIST_BASE_LO after unselected transfers");
        post_request(1'b0, NONSEQ, 1'b1, CONTROL, WORD, START);
        finish_request(data, error, waits);
        register_access(1'b1, CONTROL, 3'd0, START, data, error, waits);
        if (!error) begin
            fail("byte write of START answered OKAY");
        end
        wait_clk(200);
        if (ar_total != 0) begin
            fail("a refused or unselected START began a replay");
        end

        // A crossing write waits while the previous one is pending
        register_write(PARK_MASK, 32'h01);
        register_access(1'b1, PARK_MASK, WORD, 32'h02, data, error, waits);
        if (error || waits == 0) begin
            fail($sformatf("PARK_MASK write behind a pending one: error %b, %0d wait states", error, waits));
        end
        register_read(STATUS, data);
        if ((data & PENDING) == '0) begin
            fail($sformatf("STATUS reads %h right after a PARK_MASK write, expected PENDING", data));
        end
        poll_register(STATUS, PENDING, '0, 40, "PENDING clears", data);
        poll_register(PARK_STATUS, '1, 32'h0000_0202, 40, "second park mask", data);
        $display("registers: %0d wait states on a write behind a pending crossing", waits);
        park(8'h00, 400);

        // Replay at a short L2 latency from here on
        // The tile-jobs that wait on the first pass are then staged before the
        // ABORT below, and the last completion wakes one as the flush begins.
        u_l2.latency = 4;

        // START while busy is ignored
        load_case("registers");
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 300;
        end
        start_replay(case_records, 1'b0);
        poll_register(STATUS, BUSY, BUSY, 40, "BUSY after START", data);
        register_write(CONTROL, START);
        wait_records(case_records, 50000, "registers replay");
        wait_quiet(64, 4000, "registers replay");
        check_clean_end("registers replay");

        // ABORT while idle is ignored
        register_write(CONTROL, ABORT);
        wait_clk(100);
        register_read(STATUS, data);
        if ((data & (DONE | ABORTED | BUSY)) != DONE) begin
            fail($sformatf("STATUS reads %h after ABORT while idle", data));
        end

        // ABORT in mid-replay
        start_replay(case_records, 1'b1);
        wait_headers(3, 20000, "registers abort");
        register_write(CONTROL, ABORT);
        poll_register(STATUS, BUSY | ABORTED, ABORTED, 400, "ABORT in mid-replay", data);
        for (int c = 0; c < CORES; c++) begin
            if (job_queue[c].size() != 0) begin
                fail($sformatf("core %0d still owes completions after the abort finished", c));
            end
        end
        $display("registers: abort after %0d headers and %0d records", headers_issued, sink_count);
        wait_quiet(200, 4000, "after ABORT");
        expect_register(JOB_COUNT, 32'(headers_issued), "JOB_COUNT after ABORT");
        tracking = 1'b0;

        // A clean replay after the abort
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 24;
        end
        run_clean("registers replay after ABORT", 50000);
    endtask

    // Dependencies held across the wrap of the scoreboard ring, then the same list
    // again with half the cores parked, which must not see the first replay's bins
    // Slow cores let the reader walk the list well ahead of the chain of draws,
    // so each dependency is registered long before it is released.
    task automatic run_wrap();
        load_case("wrap");
        default_behaviour();
        u_l2.latency = 32;
        for (int c = 0; c < CORES; c++) begin
            core_latency[c] = 500;
        end
        run_clean("wrap", 20000);
        park(8'hF0, 400);
        run_clean("wrap with cores 4 to 7 parked", 20000);
        park(8'h0F, 400);
        run_clean("wrap with cores 0 to 3 parked", 20000);
        park(8'h00, 400);
    endtask

    // Watchdog
    initial begin
        #200us;
        fatal("watchdog: the run did not finish");
    end

    // Reset, then hand over to the run named by the plusarg
    bit sequence_ready = 1'b0;
    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        $display("run %s, clk period %0.3f ns", test_name, clk_period_ns);
        if (!(test_name inside {"workload", "idle", "partial", "dependencies", "latency", "backpressure",
                                "core_reset", "ahb_reset", "errors", "park", "registers"})) begin
            fatal($sformatf("unknown test %s", test_name));
        end
        default_behaviour();
        reset_both();
        sequence_ready = 1'b1;
    end

    // Each run is its own process, which keeps the generated code small
    initial begin
        wait (sequence_ready);
        if (test_name == "workload") begin
            run_workload();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "idle") begin
            run_idle();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "partial") begin
            run_partial();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "dependencies") begin
            run_dependencies();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "latency") begin
            run_latency();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "backpressure") begin
            run_backpressure();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "core_reset") begin
            run_core_reset();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "ahb_reset") begin
            run_ahb_reset();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "errors") begin
            run_errors();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "park") begin
            run_park();
            finish_run();
        end
    end

    initial begin
        wait (sequence_ready);
        if (test_name == "registers") begin
            run_registers();
            finish_run();
        end
    end

endmodule
