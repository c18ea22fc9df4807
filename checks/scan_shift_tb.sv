// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 17;
    localparam int PATTERN_BITS = 64;
    localparam realtime HALF_PERIOD = 5.0;

    // Ports of the block
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         hclk = 1'b0;
    logic         hresetn = 1'b1;
    logic [7:0]   core_cmd_valid;
    logic [7:0]   core_cmd_ready = '0;
    logic [511:0] core_cmd_data;
    logic [7:0]   core_cpl_valid = '0;
    logic [7:0]   core_cpl_ready;
    logic [255:0] core_cpl_data = '0;
    logic         axi_arvalid;
    logic         axi_arready = 1'b0;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic [5:0]   axi_arid;
    logic [3:0]   axi_arcache;
    logic [2:0]   axi_arprot;
    logic         axi_rvalid = 1'b0;
    logic         axi_rready;
    logic [255:0] axi_rdata = '0;
    logic [5:0]   axi_rid = '0;
    logic [1:0]   axi_rresp = '0;
    logic         axi_rlast = 1'b0;
    logic         cpl_valid;
    logic         cpl_ready = 1'b0;
    logic [63:0]  cpl_data;
    logic         ahb_sel = 1'b0;
    logic [11:0]  ahb_addr = '0;
    logic [1:0]   ahb_trans = '0;
    logic         ahb_write = 1'b0;
    logic [2:0]   ahb_size = '0;
    logic [2:0]   ahb_burst = '0;
    logic [3:0]   ahb_prot = '0;
    logic [31:0]  ahb_wdata = '0;
    logic         ahb_ready = 1'b1;
    logic         ahb_readyout;
    logic [31:0]  ahb_rdata;
    logic         ahb_resp;
    logic         scan_en = 1'b1;
    logic [16:0]  scan_in = '0;
    logic [16:0]  scan_out;

    tile_replay_scheduler dut (.*);

    // Chain table from the database
    int          chain_length [CHAINS];
    logic        chain_inverting [CHAINS];
    logic        chain_on_hclk [CHAINS];
    logic [63:0] pattern [CHAINS];
    int          wrong_bits [CHAINS];
    int          moves [CHAINS];
    int          failures = 0;

    // Read the chain table that the trace of the database wrote
    task automatic read_table();
        string path;
        string line;
        string clock_name;
        int    file;
        int    chain;
        int    length;
        int    inverting;
        int    rows = 0;
        for (int index = 0; index < CHAINS; index++) begin
            chain_length[index] = 0;
        end
        if (!$value$plusargs("table=%s", path)) begin
            $fatal(1, "SCAN SHIFT FAILED: no +table=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "SCAN SHIFT FAILED: cannot open %s", path);
        end
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            if ($sscanf(line, "%d %s %d %d", chain, clock_name, length, inverting) != 4
                    || chain < 0 || chain >= CHAINS || chain_length[chain] != 0 || length < 1) begin
                $fatal(1, "SCAN SHIFT FAILED: unreadable or repeated table line: %s", line);
            end
            chain_length[chain] = length;
            chain_inverting[chain] = inverting[0];
            chain_on_hclk[chain] = (clock_name == "hclk");
            rows++;
        end
        $fclose(file);
        if (rows != CHAINS) begin
            $fatal(1, "SCAN SHIFT FAILED: %0d chains in %s, %0d expected", rows, path, CHAINS);
        end
    endtask

    // Give each chain its own pattern
    // A xorshift sequence seeded by the chain number differs from chain to
    // chain and from itself shifted by one bit, so a swapped chain or one
    // of the wrong length returns the wrong bits.
    function automatic logic [63:0] chain_pattern(int chain);
        logic [63:0] state = 64'h9e3779b97f4a7c15 * (chain + 1);
        for (int step = 0; step < 8; step++) begin
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
        end
        return state;
    endfunction

    // Shift every chain of one clock, PATTERN_BITS past its length
    // Each chain returns its pattern, inverted if the chain inverts, from the
    // edge that equals its length on. The chains of the other clock must
    // hold still.
    task automatic shift_chains(logic on_hclk);
        int          longest = 0;
        logic [16:0] still_before = scan_out;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_on_hclk[chain] == on_hclk && chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        for (int edges = 1; edges <= longest + PATTERN_BITS; edges++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (chain_on_hclk[chain] == on_hclk) begin
                    scan_in[chain] = edges <= PATTERN_BITS ? pattern[chain][edges - 1] : 1'b0;
                end
            end
            #HALF_PERIOD;
            if (on_hclk) begin
                hclk = 1'b1;
            end else begin
                clk = 1'b1;
            end
            #HALF_PERIOD;
            hclk = 1'b0;
            clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int bit_index = edges - chain_length[chain];
                if (chain_on_hclk[chain] != on_hclk) begin
                    if (scan_out[chain] !== still_before[chain]) begin
                        if (moves[chain] == 0) begin
                            $display("FAIL  chain %0d moved at edge %0d of the other clock", chain, edges);
                        end
                        moves[chain]++;
                    end
                end else if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
                    if (scan_out[chain] !== (pattern[chain][bit_index] ^ chain_inverting[chain])) begin
                        if (wrong_bits[chain] == 0) begin
                            $display("FAIL  chain %0d returned %b for pattern bit %0d at edge %0d, expected %b",
                                     chain, scan_out[chain], bit_index, edges,
                                     pattern[chain][bit_index] ^ chain_inverting[chain]);
                        end
                        wrong_bits[chain]++;
                    end
                end
            end
            if (edges % 500 == 0) begin
                $display("      %s edge %0d of %0d", on_hclk ? "hclk" : "clk", edges, longest + PATTERN_BITS);
            end
        end
    endtask

    // Shift the chains on clk, then the chain on hclk
    initial begin
        read_table();
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = chain_pattern(chain);
            wrong_bits[chain] = 0;
            moves[chain] = 0;
        end

        // Make sure that no pattern equals another or itself shifted by one bit
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (pattern[chain][63:1] == pattern[chain][62:0]) begin
                $fatal(1, "SCAN SHIFT FAILED: pattern of chain %0d has no transition", chain);
            end
            for (int other = 0; other < chain; other++) begin
                if (pattern[chain] == pattern[other]) begin
                    $fatal(1, "SCAN SHIFT FAILED: chains %0d and %0d share a pattern", other, chain);
                end
            end
        end

        // Shift with one clock at a time
        #HALF_PERIOD;
        shift_chains(1'b0);
        shift_chains(1'b1);

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%s  chain %2d: %4d flops on %-5s %2d of %0d bits wrong, moved at %0d edges of the other clock",
                     wrong_bits[chain] || moves[chain] ? "FAIL" : "PASS", chain, chain_length[chain],
                     chain_on_hclk[chain] ? "hclk," : "clk,", wrong_bits[chain], PATTERN_BITS, moves[chain]);
            if (wrong_bits[chain] || moves[chain]) begin
                failures++;
            end
        end
        if (failures) begin
            $display("SCAN SHIFT FAILED: %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASSED");
        $finish;
    end

endmodule
