// Verdict latency probe

module latency_probe;

    // Print the bench's largest verdict latency of the run, whichever run it is
    final begin
        $display("FIGURE verdict_latency_run_cycles %0d", fsync_tb.verdict_latency_max);
    end

endmodule
