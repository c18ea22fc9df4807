// Four-state reset testbench

`timescale 1ns/1ps

module reset_check_tb;

    localparam realtime CLK_PERIOD = 1.25;
    localparam realtime HCLK_PERIOD = 2.5;
    localparam realtime HCLK_PHASE = 0.37;
    localparam int      CLK_RESET_CYCLES = 4;
    localparam int      HCLK_RESET_CYCLES = 2;
    localparam int      LATER_RESET_CYCLES = 10;
    localparam int      CHECKED_CYCLES = 48;
    localparam int      REPORTED_CYCLES = 4;

    // Ports of the block, inputs at their idle values
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hclk = 1'b0;
    logic         hresetn = 1'b0;
    logic [7:0]   core_cmd_valid;
    logic [7:0]   core_cmd_ready = '1;
    logic [511:0] core_cmd_data;
    logic [7:0]   core_cpl_valid = '0;
    logic [7:0]   core_cpl_ready;
    logic [255:0] core_cpl_data = '0;
    logic         axi_arvalid;
    logic         axi_arready = 1'b1;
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
    logic         cpl_ready = 1'b1;
    logic [63:0]  cpl_data;
    logic         ahb_sel = 1'b0;
    logic [11:0]  ahb_addr = '0;
    logic [1:0]   ahb_trans = 2'b00;
    logic         ahb_write = 1'b0;
    logic [2:0]   ahb_size = 3'b010;
    logic [2:0]   ahb_burst = '0;
    logic [3:0]   ahb_prot = '0;
    logic [31:0]  ahb_wdata = '0;
    logic         ahb_ready = 1'b1;
    logic         ahb_readyout;
    logic [31:0]  ahb_rdata;
    logic         ahb_resp;
    logic         scan_en = 1'b0;
    logic [16:0]  scan_in = '0;
    logic [16:0]  scan_out;

    tile_replay_scheduler dut (.*);

    // Control outputs of each clock domain
    // Data buses are left out, since they may be unknown while their valid
    // is low, and so is scan_out, which shows the last flop of each chain.
    wire [18:0] core_controls = {core_cmd_valid, core_cpl_ready, axi_arvalid, axi_rready, cpl_valid};
    wire [1:0]  fabric_controls = {ahb_readyout, ahb_resp};

    // Free-running clocks, hclk offset from clk
    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #HCLK_PHASE;
        forever begin
            #(HCLK_PERIOD / 2.0) hclk = ~hclk;
        end
    end

    // Cycles checked and cycles with an unknown control
    int   core_checked = 0;
    int   fabric_checked = 0;
    int   core_unknown = 0;
    int   fabric_unknown = 0;
    logic core_done = 1'b0;
    logic fabric_done = 1'b0;

    // Check the core domain's controls in the middle of each clk cycle after rst_n rises
    always @(negedge clk) begin
        if (rst_n && !core_done) begin
            core_checked++;
            if ($isunknown(core_controls)) begin
                core_unknown++;
                if (core_unknown <= REPORTED_CYCLES) begin
                    $display("FAIL  clk cycle %0d after rst_n: core_cmd_valid %b core_cpl_ready %b axi_arvalid %b axi_rready %b cpl_valid %b",
                             core_checked, core_cmd_valid, core_cpl_ready, axi_arvalid, axi_rready, cpl_valid);
                end
            end
            if (core_checked == CHECKED_CYCLES) begin
                core_done = 1'b1;
            end
        end
    end

    // Check the register file's controls in the middle of each hclk cycle after hresetn rises
    always @(negedge hclk) begin
        if (hresetn && !fabric_done) begin
            fabric_checked++;
            if ($isunknown(fabric_controls)) begin
                fabric_unknown++;
                if (fabric_unknown <= REPORTED_CYCLES) begin
                    $display("FAIL  hclk cycle %0d after hresetn: ahb_readyout %b ahb_resp %b",
                             fabric_checked, ahb_readyout, ahb_resp);
                end
            end
            if (fabric_checked == CHECKED_CYCLES) begin
                fabric_done = 1'b1;
            end
        end
    end

    // Release rst_n between clk edges, after its shortest reset
    task automatic release_core_reset();
        repeat (CLK_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
        $display("      rst_n released at %.3f ns", $realtime);
    endtask

    // Release hresetn just after an hclk edge, as the fabric does, after its shortest reset
    task automatic release_fabric_reset();
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        #0.05;
        hresetn = 1'b1;
        $display("      hresetn released at %.3f ns", $realtime);
    endtask

    // Assert both resets from the start, then release them in the order asked
    // The later reset is held LATER_RESET_CYCLES cycles of its clock longer.
    initial begin
        string order;
        if (!$value$plusargs("order=%s", order) || !(order == "core_first" || order == "fabric_first")) begin
            $display("RESET RUN FAILED: give +order=core_first or +order=fabric_first");
            $fatal(1);
        end
        if (order == "core_first") begin
            $display("      both resets asserted from time 0, rst_n released first");
            release_core_reset();
            repeat (LATER_RESET_CYCLES) @(posedge hclk);
            release_fabric_reset();
        end else begin
            $display("      both resets asserted from time 0, hresetn released first");
            release_fabric_reset();
            repeat (LATER_RESET_CYCLES) @(posedge clk);
            release_core_reset();
        end
        wait (core_done && fabric_done);

        // Report the values seen at the end
        $display("      core_cmd_valid %b core_cpl_ready %b axi_arvalid %b axi_rready %b cpl_valid %b",
                 core_cmd_valid, core_cpl_ready, axi_arvalid, axi_rready, cpl_valid);
        $display("      ahb_readyout %b ahb_resp %b", ahb_readyout, ahb_resp);
        if (core_unknown || fabric_unknown) begin
            $display("RESET RUN FAILED: unknown controls in %0d of %0d clk and %0d of %0d hclk cycles",
                     core_unknown, core_checked, fabric_unknown, fabric_checked);
            $fatal(1);
        end
        $display("RESET RUN PASSED: no unknown control in %0d clk and %0d hclk cycles", core_checked, fabric_checked);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #2000;
        $display("RESET RUN FAILED: time-out at %.3f ns", $realtime);
        $fatal(1);
    end

endmodule
