// Tile replay scheduler

module tile_replay_scheduler (
    // Clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // Core command ports
    output logic [7:0]   core_cmd_valid,
    input  logic [7:0]   core_cmd_ready,
    output logic [511:0] core_cmd_data,

    // Core completion ports
    input  logic [7:0]   core_cpl_valid,
    output logic [7:0]   core_cpl_ready,
    input  logic [255:0] core_cpl_data,

    // AXI4 read master
    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [39:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    output logic [5:0]   axi_arid,
    output logic [3:0]   axi_arcache,
    output logic [2:0]   axi_arprot,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [255:0] axi_rdata,
    input  logic [5:0]   axi_rid,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,

    // Completion stream
    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [63:0]  cpl_data,

    // AHB-Lite slave
    input  logic         ahb_sel,
    input  logic [11:0]  ahb_addr,
    input  logic [1:0]   ahb_trans,
    input  logic         ahb_write,
    input  logic [2:0]   ahb_size,
    input  logic [2:0]   ahb_burst,
    input  logic [3:0]   ahb_prot,
    input  logic [31:0]  ahb_wdata,
    input  logic         ahb_ready,
    output logic         ahb_readyout,
    output logic [31:0]  ahb_rdata,
    output logic         ahb_resp,

    // Scan
    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

    localparam int SCOREBOARD_ENTRIES = 48;

    // Replay states of the reader
    localparam logic [2:0] STATE_RUNNING = 3'd1;
    localparam logic [2:0] STATE_STOPPED = 3'd2;
    localparam logic [2:0] STATE_ABORTING = 3'd3;
    localparam logic [2:0] STATE_DONE = 3'd4;
    localparam logic [2:0] STATE_ABORTED = 3'd5;

    // Core domain reset
    logic                          reset_n_sync;
    logic                          reset;

    // Register file and crossing, hclk side
    logic                          command_launch;
    logic                          command_start;
    logic                          command_abort;
    logic                          command_park;
    logic [34:0]                   command_list_base;
    logic [7:0]                    command_park_mask;
    logic                          command_busy;
    logic                          core_ready;
    logic                          event_coming;
    logic                          event_valid;
    logic                          snapshot_busy;
    logic                          snapshot_done;
    logic                          snapshot_error;
    logic                          snapshot_aborted;
    logic [3:0]                    snapshot_error_code;
    logic [7:0]                    snapshot_error_index;
    logic [15:0]                   snapshot_error_pass;
    logic [7:0]                    snapshot_core_parked;
    logic [7:0]                    snapshot_park_mask;
    logic [31:0]                   snapshot_job_count;
    logic [31:0]                   snapshot_record_count;
    logic [31:0]                   snapshot_pass_count;

    // Crossing, core side
    logic                          cmd_start;
    logic                          cmd_abort;
    logic [34:0]                   list_base;
    logic [7:0]                    park_mask;
    logic [2:0]                    replay_state;
    logic [3:0]                    error_code;
    logic [15:0]                   error_pass;
    logic [7:0]                    error_index;
    logic                          replay_busy;
    logic                          replay_done;
    logic                          replay_error;
    logic                          replay_aborted;
    logic                          counter_clear;

    // Reader and scoreboard
    logic                          pass_open;
    logic [7:0]                    pass_first_draw;
    logic [5:0]                    pass_draw_count;
    logic [6:0]                    pass_tag_base;
    logic                          desc_valid;
    logic [7:0]                    desc_draw;
    logic                          desc_pair;
    logic                          desc_ready;
    logic                          parse_valid;
    logic [6:0]                    parse_tag;
    logic                          pass_parsed;
    logic                          flush;
    logic [255:0]                  r_data;
    logic [SCOREBOARD_ENTRIES-1:0] entry_free;
    logic [SCOREBOARD_ENTRIES-1:0] entry_ready;
    logic                          registered_passes;
    logic                          count_error;
    logic [7:0]                    count_error_draw;
    logic                          scoreboard_idle;

    // Reader and prefetchers
    logic [7:0]                    bin_start;
    logic [15:0]                   bin_tile;
    logic [36:0]                   bin_segment_base;
    logic [7:0]                    job_push;
    logic [8:0]                    job_seq;
    logic [6:0]                    job_tag;
    logic [7:0]                    job_draw;
    logic [3:0]                    job_word_count;
    logic [23:0]                   job_word_offset;
    logic                          issue_hold;
    logic [8:0]                    issue_hold_seq;
    logic [7:0]                    seg_beat;
    logic [7:0]                    seg_grant;
    logic [7:0]                    seg_request;
    logic [279:0]                  seg_address;
    logic [39:0]                   queue_free;
    logic [7:0]                    beat_busy;
    logic [7:0]                    head_valid;
    logic [55:0]                   head_tag;
    logic [7:0]                    slice_idle;
    logic [7:0]                    slice_sending;

    // Arbiter and reorderer
    logic [7:0]                    issue;
    logic [3:0]                    issue_count;
    logic                          issue_enable;
    logic                          intake_valid;
    logic [6:0]                    cpl_tag;
    logic [2:0]                    cpl_core;
    logic                          record_released;
    logic                          stream_hold;
    logic                          stream_idle;

    // Distributor
    logic                          bin_offer;
    logic [15:0]                   bin_offer_tile;
    logic [5:0]                    bin_offer_record_count;
    logic                          bin_accept;
    logic [2:0]                    bin_core;
    logic [7:0]                    core_parked;
    logic [7:0]                    core_clock_enable;
    logic [7:0]                    core_reads_pending;

    // Name the inputs that no logic reads
    // The burst and protection fields carry nothing for single-word
    // registers, and the scan chains are stitched after placement.
    logic                          unused_inputs;

    assign unused_inputs = ^{ahb_burst, ahb_prot, scan_in, scoreboard_idle};

    assign scan_out = 17'd0;

    // Synchronize the core domain reset
    reset_synchronizer u_reset_synchronizer (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .reset_n_out (reset_n_sync)
    );

    assign reset = !reset_n_sync;

    // Registers
    register_file u_register_file (
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .scan_en               (scan_en),
        .ahb_sel               (ahb_sel),
        .ahb_addr              (ahb_addr),
        .ahb_trans             (ahb_trans),
        .ahb_write             (ahb_write),
        .ahb_size              (ahb_size),
        .ahb_wdata             (ahb_wdata),
        .ahb_ready             (ahb_ready),
        .ahb_readyout          (ahb_readyout),
        .ahb_rdata             (ahb_rdata),
        .ahb_resp              (ahb_resp),
        .command_launch        (command_launch),
        .command_start         (command_start),
        .command_abort         (command_abort),
        .command_park          (command_park),
        .command_list_base     (command_list_base),
        .command_park_mask     (command_park_mask),
        .command_busy          (command_busy),
        .core_ready            (core_ready),
        .event_coming          (event_coming),
        .event_valid           (event_valid),
        .snapshot_busy         (snapshot_busy),
        .snapshot_done         (snapshot_done),
        .snapshot_error        (snapshot_error),
        .snapshot_aborted      (snapshot_aborted),
        .snapshot_error_code   (snapshot_error_code),
        .snapshot_error_index  (snapshot_error_index),
        .snapshot_error_pass   (snapshot_error_pass),
        .snapshot_core_parked  (snapshot_core_parked),
        .snapshot_park_mask    (snapshot_park_mask),
        .snapshot_job_count    (snapshot_job_count),
        .snapshot_record_count (snapshot_record_count),
        .snapshot_pass_count   (snapshot_pass_count)
    );

    // Decode the replay state for the status snapshot
    // START is taken only outside these busy states, so the counters clear
    // exactly when the reader starts a replay.
    assign replay_busy = (replay_state == STATE_RUNNING) | (replay_state == STATE_STOPPED) | (replay_state == STATE_ABORTING);
    assign replay_done = replay_state == STATE_DONE;
    assign replay_error = error_code != 4'd0;
    assign replay_aborted = replay_state == STATE_ABORTED;
    assign counter_clear = cmd_start & !replay_busy;

    // Issue while the replay runs or has stopped at an error, not while aborting
    assign issue_enable = (replay_state == STATE_RUNNING) | (replay_state == STATE_STOPPED);

    register_crossing u_crossing (
        .scan_en               (scan_en),
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .command_launch        (command_launch),
        .command_start         (command_start),
        .command_abort         (command_abort),
        .command_park          (command_park),
        .command_list_base     (command_list_base),
        .command_park_mask     (command_park_mask),
        .command_busy          (command_busy),
        .core_ready            (core_ready),
        .event_coming          (event_coming),
        .event_valid           (event_valid),
        .snapshot_busy         (snapshot_busy),
        .snapshot_done         (snapshot_done),
        .snapshot_error        (snapshot_error),
        .snapshot_aborted      (snapshot_aborted),
        .snapshot_error_code   (snapshot_error_code),
        .snapshot_error_index  (snapshot_error_index),
        .snapshot_error_pass   (snapshot_error_pass),
        .snapshot_core_parked  (snapshot_core_parked),
        .snapshot_park_mask    (snapshot_park_mask),
        .snapshot_job_count    (snapshot_job_count),
        .snapshot_record_count (snapshot_record_count),
        .snapshot_pass_count   (snapshot_pass_count),
        .clk                   (clk),
        .reset                 (reset),
        .cmd_start             (cmd_start),
        .cmd_abort             (cmd_abort),
        .list_base             (list_base),
        .park_mask             (park_mask),
        .replay_busy           (replay_busy),
        .replay_done           (replay_done),
        .replay_error          (replay_error),
        .replay_aborted        (replay_aborted),
        .error_code            (error_code),
        .error_index           (error_index),
        .error_pass            (error_pass),
        .core_parked           (core_parked),
        .counter_clear         (counter_clear),
        .job_issued            (issue_count),
        .record_pulse          (record_released),
        .pass_pulse            (pass_parsed)
    );

    // Fetch and parse
    visibility_reader #(
        .SCOREBOARD_ENTRIES (SCOREBOARD_ENTRIES)
    ) u_reader (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .axi_arvalid            (axi_arvalid),
        .axi_arready            (axi_arready),
        .axi_araddr             (axi_araddr),
        .axi_arlen              (axi_arlen),
        .axi_arsize             (axi_arsize),
        .axi_arburst            (axi_arburst),
        .axi_arid               (axi_arid),
        .axi_arcache            (axi_arcache),
        .axi_arprot             (axi_arprot),
        .axi_rvalid             (axi_rvalid),
        .axi_rready             (axi_rready),
        .axi_rdata              (axi_rdata),
        .axi_rid                (axi_rid),
        .axi_rresp              (axi_rresp),
        .axi_rlast              (axi_rlast),
        .cmd_start              (cmd_start),
        .cmd_abort              (cmd_abort),
        .list_base              (list_base),
        .replay_state           (replay_state),
        .error_code             (error_code),
        .error_pass             (error_pass),
        .error_index            (error_index),
        .pass_open              (pass_open),
        .pass_first_draw        (pass_first_draw),
        .pass_draw_count        (pass_draw_count),
        .pass_tag_base          (pass_tag_base),
        .desc_valid             (desc_valid),
        .desc_draw              (desc_draw),
        .desc_pair              (desc_pair),
        .desc_ready             (desc_ready),
        .parse_valid            (parse_valid),
        .parse_tag              (parse_tag),
        .pass_parsed            (pass_parsed),
        .flush                  (flush),
        .r_data                 (r_data),
        .entry_free             (entry_free),
        .registered_passes      (registered_passes),
        .count_error            (count_error),
        .count_error_draw       (count_error_draw),
        .bin_start              (bin_start),
        .bin_tile               (bin_tile),
        .bin_segment_base       (bin_segment_base),
        .job_push               (job_push),
        .job_seq                (job_seq),
        .job_tag                (job_tag),
        .job_draw               (job_draw),
        .job_word_count         (job_word_count),
        .job_word_offset        (job_word_offset),
        .issue_hold             (issue_hold),
        .issue_hold_seq         (issue_hold_seq),
        .seg_beat               (seg_beat),
        .seg_grant              (seg_grant),
        .seg_request            (seg_request),
        .seg_address            (seg_address),
        .queue_free             (queue_free),
        .beat_busy              (beat_busy),
        .slice_sending          (slice_sending),
        .issue_count            (issue_count),
        .cpl_valid              (intake_valid),
        .record_released        (record_released),
        .stream_hold            (stream_hold),
        .stream_idle            (stream_idle),
        .bin_offer              (bin_offer),
        .bin_offer_tile         (bin_offer_tile),
        .bin_offer_record_count (bin_offer_record_count),
        .bin_accept             (bin_accept),
        .bin_core               (bin_core),
        .core_reads_pending     (core_reads_pending)
    );

    // Choose a core for each bin
    tile_distributor u_distributor (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .flush                  (flush),
        .bin_offer              (bin_offer),
        .bin_offer_tile         (bin_offer_tile),
        .bin_offer_record_count (bin_offer_record_count),
        .bin_accept             (bin_accept),
        .bin_core               (bin_core),
        .cpl_valid              (intake_valid),
        .cpl_core               (cpl_core),
        .park_mask              (park_mask),
        .slice_idle             (slice_idle),
        .core_reads_pending     (core_reads_pending),
        .core_parked            (core_parked),
        .core_clock_enable      (core_clock_enable)
    );

    // Stage each core's segments
    for (genvar c = 0; c < 8; c++) begin : g_core
        segment_prefetcher u_prefetch (
            .clk               (clk),
            .reset             (reset),
            .scan_en           (scan_en),
            .core_clock_enable (core_clock_enable[c]),
            .flush             (flush),
            .bin_start         (bin_start[c]),
            .bin_tile          (bin_tile),
            .bin_segment_base  (bin_segment_base),
            .job_push          (job_push[c]),
            .job_seq           (job_seq),
            .job_tag           (job_tag),
            .job_draw          (job_draw),
            .job_word_count    (job_word_count),
            .job_word_offset   (job_word_offset),
            .seg_beat          (seg_beat[c]),
            .r_data            (r_data),
            .seg_grant         (seg_grant[c]),
            .issue             (issue[c]),
            .issue_hold        (issue_hold),
            .issue_hold_seq    (issue_hold_seq),
            .seg_request       (seg_request[c]),
            .seg_address       (seg_address[35*c +: 35]),
            .queue_free        (queue_free[5*c +: 5]),
            .beat_busy         (beat_busy[c]),
            .head_valid        (head_valid[c]),
            .head_tag          (head_tag[7*c +: 7]),
            .slice_idle        (slice_idle[c]),
            .slice_sending     (slice_sending[c]),
            .core_cmd_valid    (core_cmd_valid[c]),
            .core_cmd_ready    (core_cmd_ready[c]),
            .core_cmd_data     (core_cmd_data[64*c +: 64])
        );
    end

    // Track draw dependencies
    draw_scoreboard #(
        .SCOREBOARD_ENTRIES (SCOREBOARD_ENTRIES)
    ) u_scoreboard (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .pass_open         (pass_open),
        .pass_first_draw   (pass_first_draw),
        .pass_draw_count   (pass_draw_count),
        .pass_tag_base     (pass_tag_base),
        .desc_valid        (desc_valid),
        .desc_draw         (desc_draw),
        .desc_pair         (desc_pair),
        .r_data            (r_data),
        .parse_valid       (parse_valid),
        .parse_tag         (parse_tag),
        .pass_parsed       (pass_parsed),
        .flush             (flush),
        .cpl_valid         (intake_valid),
        .cpl_tag           (cpl_tag),
        .desc_ready        (desc_ready),
        .entry_free        (entry_free),
        .entry_ready       (entry_ready),
        .registered_passes (registered_passes),
        .count_error       (count_error),
        .count_error_draw  (count_error_draw),
        .idle              (scoreboard_idle)
    );

    // Issue every ready tile-job
    issue_arbiter #(
        .SCOREBOARD_ENTRIES (SCOREBOARD_ENTRIES)
    ) u_arbiter (
        .clk          (clk),
        .reset        (reset),
        .head_valid   (head_valid),
        .head_tag     (head_tag),
        .entry_ready  (entry_ready),
        .issue_enable (issue_enable),
        .issue        (issue),
        .issue_count  (issue_count)
    );

    // Return completions in API order
    completion_reorderer u_reorderer (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .flush           (flush),
        .core_cpl_valid  (core_cpl_valid),
        .core_cpl_ready  (core_cpl_ready),
        .core_cpl_data   (core_cpl_data),
        .intake_valid    (intake_valid),
        .cpl_tag         (cpl_tag),
        .cpl_core        (cpl_core),
        .record_released (record_released),
        .stream_hold     (stream_hold),
        .stream_idle     (stream_idle),
        .cpl_valid       (cpl_valid),
        .cpl_ready       (cpl_ready),
        .cpl_data        (cpl_data)
    );

endmodule
