// Syndrome checker unit testbench

`timescale 1ns / 1ps

module syndrome_check_tb;

    localparam int MAX_VERDICTS = 256;
    localparam int DRAIN        = 40;
    localparam int LATENCY      = 5;
    localparam int ABORT_LIMIT  = 12;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [191:0] word = '0;
    logic         valid = 1'b0;
    logic         start = 1'b0;
    logic         last = 1'b0;
    logic         short_cw = 1'b0;
    logic [8:0]   frame_r = '0;
    logic         invalid = 1'b0;
    logic         abort = 1'b0;
    logic [11:0]  check_limit = 12'd64;
    logic [8:0]   weak_level = 9'd48;
    logic [8:0]   weak_limit = 9'd8;
    logic         vrd_valid;
    logic         vrd_clean;

    syndrome_check dut (
        .clk         (clk),
        .rst         (rst),
        .test_mode   (1'b0),
        .word        (word),
        .valid       (valid),
        .start       (start),
        .last        (last),
        .short_cw    (short_cw),
        .frame_r     (frame_r),
        .invalid     (invalid),
        .abort       (abort),
        .check_limit (check_limit),
        .weak_level  (weak_level),
        .weak_limit  (weak_limit),
        .vrd_valid   (vrd_valid),
        .vrd_clean   (vrd_clean)
    );

    always #0.48225 clk = !clk;

    // Expected verdicts
    int    expect_cycle [MAX_VERDICTS];
    bit    expect_abort [MAX_VERDICTS];
    bit    expect_clean [MAX_VERDICTS];
    int    expect_failing [MAX_VERDICTS];
    string expect_label [MAX_VERDICTS];
    int    expected;
    int    seen;
    int    errors;
    int    passed;
    int    cycle;
    int    latency_min;
    int    latency_max;
    int    abort_latency_max;

    task automatic fail(input string message);
        $display("FAIL  cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // Label of an expect line, after its six fields
    function automatic int label_start(input string line);
        int fields;
        fields = 0;
        for (int i = 0; i < line.len(); i++) begin
            if (line[i] == " ") begin
                fields++;
                if (fields == 6) begin
                    return i + 1;
                end
            end
        end
        return 0;
    endfunction

    task automatic read_expect(input string path);
        int    handle;
        int    fields;
        string line;
        string kind;
        int    end_cycle;
        int    clean;
        int    failing;
        int    weak_words;
        int    limit;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        expected = 0;
        while ($fgets(line, handle) != 0) begin
            if (line.len() < 2 || line[0] == "#") begin
                continue;
            end
            fields = $sscanf(line, "%d %s %d %d %d %d", end_cycle, kind, clean, failing, weak_words, limit);
            if (fields != 6 || (kind != "last" && kind != "abort") || expected == MAX_VERDICTS) begin
                $fatal(1, "bad line in %s: %s", path, line);
            end
            expect_cycle[expected]   = end_cycle;
            expect_abort[expected]   = kind == "abort";
            expect_clean[expected]   = clean[0];
            expect_failing[expected] = failing;
            expect_label[expected]   = line.substr(label_start(line), line.len() - 2);
            expected++;
        end
        $fclose(handle);
        if (expected == 0) begin
            $fatal(1, "no verdicts in %s", path);
        end
        $display("read %0d expected verdicts from %s", expected, path);
    endtask

    // Compare every verdict with the next expected one
    task automatic check_outputs();
        int latency;
        int errors_before;
        errors_before = errors;
        if (vrd_clean && !vrd_valid) begin
            fail("vrd_clean without vrd_valid");
        end
        if (!vrd_valid) begin
            return;
        end
        if (seen == expected) begin
            fail("verdict with none expected");
            return;
        end
        latency = cycle - expect_cycle[seen];
        if (vrd_clean != expect_clean[seen]) begin
            fail($sformatf("verdict %0d is %s, expected %s (%s)", seen, vrd_clean ? "clean" : "errored",
                           expect_clean[seen] ? "clean" : "errored", expect_label[seen]));
        end
        if (expect_abort[seen]) begin
            if (latency < 1 || latency > ABORT_LIMIT) begin
                fail($sformatf("verdict %0d after an abort came %0d cycles late", seen, latency));
            end
            abort_latency_max = latency > abort_latency_max ? latency : abort_latency_max;
        end else begin
            if (latency != LATENCY) begin
                fail($sformatf("verdict %0d came %0d cycles after the last word, expected %0d",
                               seen, latency, LATENCY));
            end
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
        end
        if (errors == errors_before) begin
            passed++;
        end
        $display("verdict %2d  %-7s  latency %0d  F %4d  %s", seen, vrd_clean ? "clean" : "errored", latency,
                 expect_failing[seen], expect_label[seen]);
        seen++;
    endtask

    initial begin
        string stim_path;
        string expect_path;
        int    handle;
        int    fields;
        string line;
        int    v, s, l, sh, r, inv, ab, cl, wlev, wlim;
        logic [191:0] value;

        if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("expect=%s", expect_path)) begin
            $fatal(1, "give +stim=FILE and +expect=FILE");
        end
        read_expect(expect_path);
        handle = $fopen(stim_path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", stim_path);
        end

        seen = 0;
        errors = 0;
        passed = 0;
        latency_min = 1000;
        latency_max = 0;
        abort_latency_max = 0;

        // Reset
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Drive one stimulus line per cycle
        cycle = 0;
        while ($fgets(line, handle) != 0) begin
            if (line.len() < 2 || line[0] == "#") begin
                continue;
            end
            @(negedge clk);
            check_outputs();
            fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %h",
                             v, s, l, sh, r, inv, ab, cl, wlev, wlim, value);
            if (fields != 11) begin
                $fatal(1, "bad stimulus line %0d: %s", cycle, line);
            end
            valid       = v[0];
            start       = s[0];
            last        = l[0];
            short_cw    = sh[0];
            frame_r     = r[8:0];
            invalid     = inv[0];
            abort       = ab[0];
            check_limit = cl[11:0];
            weak_level  = wlev[8:0];
            weak_limit  = wlim[8:0];
            word        = value;
            if (cycle % 2000 == 0) begin
                $display("cycle %0d, %0d verdicts so far", cycle, seen);
            end
            cycle++;
        end
        $fclose(handle);

        // Drain
        valid = 1'b0;
        start = 1'b0;
        last  = 1'b0;
        abort = 1'b0;
        word  = '0;
        repeat (DRAIN) begin
            @(negedge clk);
            check_outputs();
            cycle++;
        end

        if (seen != expected) begin
            fail($sformatf("%0d verdicts seen, %0d expected", seen, expected));
        end
        $display("verdict latency: %0d to %0d cycles after the last word, at most %0d after an abort",
                 latency_min, latency_max, abort_latency_max);
        $display("%0d passed, %0d failed", passed, errors);
        if (errors != 0) begin
            $fatal(1, "syndrome_check_tb FAILED");
        end
        $display("syndrome_check_tb PASSED");
        $finish;
    end

    // Watchdog
    initial begin
        #1ms;
        $fatal(1, "watchdog: simulation did not finish");
    end

endmodule
