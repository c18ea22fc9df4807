// Activity window of one power run

module power_window;

    tile_replay_scheduler_tb bench ();

    string run_name;
    string activity_file;

    // Dump the design's activity over the first steady window of the run
    // The idle run has no record window, so its span with every core parked
    // and reads forbidden stands in for it.
    initial begin
        if (!$value$plusargs("test=%s", run_name)) begin
            run_name = "workload";
        end
        if (!$value$plusargs("saif=%s", activity_file)) begin
            $display("POWER no +saif file given");
            $finish;
        end

        if (run_name == "idle") begin
            wait (bench.forbid_reads);
        end else begin
            wait (bench.window_state >= 1);
        end
        $display("POWER window_start_ns %0.3f", $realtime);
        $dumpfile(activity_file);
        $dumpvars(0, bench.dut);

        if (run_name == "idle") begin
            wait (!bench.forbid_reads);
        end else begin
            wait (bench.window_state >= 2);
        end
        $display("POWER window_end_ns %0.3f", $realtime);
        $display("POWER bench_errors %0d", bench.errors + bench.l2_errors + bench.ahb_errors);
        $finish;
    end

endmodule
