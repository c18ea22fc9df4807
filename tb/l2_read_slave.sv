// L2 AXI4 read slave model

module l2_read_slave (
    input  logic         rst_n,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [39:0]  axi_araddr,
    input  logic [7:0]   axi_arlen,
    input  logic [2:0]   axi_arsize,
    input  logic [1:0]   axi_arburst,
    input  logic [5:0]   axi_arid,
    input  logic [3:0]   axi_arcache,
    input  logic [2:0]   axi_arprot,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [255:0] axi_rdata,
    output logic [5:0]   axi_rid,
    output logic [1:0]   axi_rresp,
    output logic         axi_rlast,
    output int           error_count
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [39:0] L2_BASE = 40'h80_0000_0000;
    localparam int BEATS = 1 << 18;
    localparam int IDS = 4;
    localparam int MAX_OUTSTANDING = 64;

    typedef struct {
        longint      due;
        logic [39:0] address;
        logic [1:0]  response;
    } read_t;

    // Memory image, one 256-bit beat a word
    logic [255:0] memory [0:BEATS-1];

    // Settings that the test changes between phases
    int          latency = 32;
    int          id_latency [IDS];
    int          arready_percent = 100;
    int          stall_percent = 0;
    int          pause_percent = 0;
    int          pause_cycles = 0;
    longint      pause_until = 0;
    bit          random_order = 1'b0;
    bit          descriptor_pairs = 1'b0;
    int          pair_wait = 16;
    int          pair_rest = 8;
    bit          inject_armed = 1'b0;
    logic [39:0] inject_address;
    logic [1:0]  inject_response;
    bit          inject_done = 1'b0;
    bit          error_beats [logic [39:0]];

    // Traffic counters
    longint      cycle = 0;
    longint      reads_accepted = 0;
    longint      beats_accepted = 0;
    longint      pairs_sent = 0;
    int          reads_by_id [IDS];
    int          outstanding = 0;
    int          most_outstanding = 0;

    read_t       queue [IDS][$];
    read_t       accepted [$];
    logic [5:0]  accepted_id [$];
    logic        beat_taken = 1'b0;
    logic [39:0] beat_address;
    bit          pair_second = 1'b0;
    longint      pair_rest_until = 0;
    logic        ar_waiting = 1'b0;
    logic [39:0] ar_waiting_address;
    logic [5:0]  ar_waiting_id;

    initial begin
        axi_arready = 1'b1;
        axi_rvalid = 1'b0;
        axi_rdata = '0;
        axi_rid = '0;
        axi_rresp = '0;
        axi_rlast = 1'b1;
        error_count = 0;
        foreach (reads_by_id[i]) begin
            reads_by_id[i] = 0;
            id_latency[i] = -1;
        end
    end

    function automatic void report(string message);
        error_count++;
        $display("ERROR at %0.3f ns, l2: %s", $realtime, message);
    endfunction

    // Clear the image and load a case's memory file
    task automatic load(input string path);
        integer file;
        for (int i = 0; i < BEATS; i++) begin
            memory[i] = '0;
        end
        error_beats.delete();
        file = $fopen(path, "r");
        if (file == 0) begin
            report($sformatf("cannot open %s", path));
            return;
        end
        $fclose(file);
        $readmemh(path, memory);
    endtask

    function automatic bit in_range(logic [39:0] address);
        return address >= L2_BASE && address < L2_BASE + 40'(BEATS) * 40'd32;
    endfunction

    function automatic logic [255:0] beat_at(logic [39:0] address);
        logic [39:0] offset;
        if (!in_range(address)) begin
            return '0;
        end
        offset = (address - L2_BASE) >> 5;
        return memory[offset[17:0]];
    endfunction

    function automatic logic [63:0] word_at(logic [39:0] address);
        logic [255:0] beat;
        beat = beat_at(address);
        return beat[64 * address[4:3] +: 64];
    endfunction

    // Check one accepted read address
    function automatic void check_read(logic [39:0] address, logic [5:0] id);
        if (axi_arlen != 8'd0 || axi_arsize != 3'd5 || axi_arburst != 2'd1) begin
            report($sformatf("read at %h is not one 256-bit INCR beat (len %0d size %0d burst %0d)",
                             address, axi_arlen, axi_arsize, axi_arburst));
        end
        if (axi_arcache != 4'b0011 || axi_arprot != 3'b000) begin
            report($sformatf("read at %h has arcache %b arprot %b", address, axi_arcache, axi_arprot));
        end
        if (id >= IDS) begin
            report($sformatf("read at %h has ID %0d", address, id));
        end
        if (address[4:0] != 5'd0) begin
            report($sformatf("read at %h is not beat aligned", address));
        end
        if (!in_range(address)) begin
            report($sformatf("read at %h lies outside L2", address));
        end
    endfunction

    // Pick the next beat: oldest due, or a random due ID
    function automatic int pick_id(int skipped = -1);
        int candidates [$];
        int oldest;
        oldest = -1;
        for (int id = 0; id < IDS; id++) begin
            if (id != skipped && queue[id].size() > 0 && queue[id][0].due <= cycle) begin
                candidates.push_back(id);
                if (oldest < 0 || queue[id][0].due < queue[oldest][0].due) begin
                    oldest = id;
                end
            end
        end
        if (candidates.size() == 0) begin
            return -1;
        end
        if (random_order) begin
            return candidates[$urandom_range(candidates.size() - 1)];
        end
        return oldest;
    endfunction

    // Send descriptor beats two at a time, back to back, then rest
    // A descriptor beat waits for the next one while other IDs go ahead of it,
    // but no longer than pair_wait cycles, because a pass's last descriptor
    // beat may have no partner.
    function automatic int pick_paired();
        if (pair_second) begin
            pair_second = 1'b0;
            pair_rest_until = cycle + 1 + longint'(pair_rest);
            return 1;
        end
        if (cycle < pair_rest_until) begin
            return -1;
        end
        if (queue[1].size() >= 2 && queue[1][0].due <= cycle && queue[1][1].due <= cycle) begin
            pair_second = 1'b1;
            pairs_sent++;
            return 1;
        end
        if (queue[1].size() > 0 && queue[1][0].due + longint'(pair_wait) <= cycle) begin
            return 1;
        end
        return pick_id(1);
    endfunction

    // One step a clk cycle, called at the falling edge before the rising edge it drives
    function automatic void step(longint now);
        int    id;
        read_t read;
        cycle = now;

        // Drop every read under reset
        if (!rst_n) begin
            for (int i = 0; i < IDS; i++) begin
                queue[i].delete();
            end
            outstanding = 0;
            pair_second = 1'b0;
            pair_rest_until = 0;
            ar_waiting = 1'b0;
            beat_taken = 1'b0;
            axi_rvalid = 1'b0;
            axi_arready = 1'b1;
            return;
        end

        // Withdraw the beat taken at the last edge
        if (beat_taken) begin
            axi_rvalid = 1'b0;
        end

        // Hold a read address until it is taken
        if (ar_waiting && (!axi_arvalid || axi_araddr != ar_waiting_address || axi_arid != ar_waiting_id)) begin
            report($sformatf("read at %h ID %0d withdrawn or changed before arready", ar_waiting_address, ar_waiting_id));
        end

        // Accept a read address at the coming edge
        axi_arready = arready_percent >= 100 || $urandom_range(99) < arready_percent;
        ar_waiting = axi_arvalid && !axi_arready;
        ar_waiting_address = axi_araddr;
        ar_waiting_id = axi_arid;
        if (axi_arvalid && axi_arready) begin
            check_read(axi_araddr, axi_arid);
            read.due = cycle + longint'(id_latency[int'(axi_arid) % IDS] >= 0 ? id_latency[int'(axi_arid) % IDS] : latency);
            read.address = axi_araddr;
            read.response = 2'b00;
            if (inject_armed && axi_araddr == inject_address) begin
                read.response = inject_response;
                inject_armed = 1'b0;
                error_beats[axi_araddr] = 1'b1;
            end
            queue[int'(axi_arid) % IDS].push_back(read);
            accepted.push_back(read);
            accepted_id.push_back(axi_arid);
            reads_accepted++;
            reads_by_id[int'(axi_arid) % IDS]++;
            outstanding++;
            if (outstanding > most_outstanding) begin
                most_outstanding = outstanding;
            end
            if (outstanding > MAX_OUTSTANDING) begin
                report($sformatf("%0d reads outstanding", outstanding));
            end
        end

        // Now and then hold every beat back for a while, so that they pour out back to back
        if (pause_percent > 0 && cycle >= pause_until && $urandom_range(999) < pause_percent) begin
            pause_until = cycle + longint'($urandom_range(pause_cycles, 1));
        end

        // Present a beat until it is taken, then the next one
        if (!axi_rvalid) begin
            id = descriptor_pairs ? pick_paired() : pick_id();
            if (id >= 0 && (cycle < pause_until || (stall_percent > 0 && $urandom_range(99) < stall_percent))) begin
                id = -1;
            end
            if (id >= 0) begin
                read = queue[id].pop_front();
                axi_rvalid = 1'b1;
                axi_rid = 6'(id);
                axi_rresp = read.response;
                axi_rlast = 1'b1;
                beat_address = read.address;
                if (read.response == 2'b00) begin
                    axi_rdata = beat_at(read.address);
                end else begin
                    axi_rdata = {8{$urandom()}};
                    inject_done = 1'b1;
                end
            end
        end
        if (axi_rvalid && axi_rready) begin
            beats_accepted++;
            outstanding--;
            beat_taken = 1'b1;
        end else begin
            beat_taken = 1'b0;
        end
    endfunction

endmodule
