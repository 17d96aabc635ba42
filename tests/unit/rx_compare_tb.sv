// Input capture against release 2.0

`timescale 1ns/1ps

module rx_compare_tb;

    parameter longint CYCLES = 4000000;
    parameter int     SEED   = 1;

    localparam int LANES      = 48;
    localparam int MAX_ERRORS = 10;

    // Both captures on one set of inputs, the new one given 512 - weak_level
    // as cfg_regs keeps it
    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [191:0] rx_soft = '0;
    logic         rx_valid = 1'b0;
    logic [8:0]   weak_level = 9'd48;

    logic [191:0] new_word0, new_word1, new_word2;
    logic         new_weak, new_invalid0, new_invalid1;
    logic [191:0] old_word0, old_word1, old_word2;
    logic         old_weak, old_invalid0, old_invalid1;

    rx_capture u_new (
        .clk          (clk),
        .rst          (rst),
        .rx_soft      (rx_soft),
        .rx_valid     (rx_valid),
        .weak_offset  (10'd512 - {1'b0, weak_level}),
        .win_word0    (new_word0),
        .win_word1    (new_word1),
        .win_word2    (new_word2),
        .win_weak     (new_weak),
        .win_invalid0 (new_invalid0),
        .win_invalid1 (new_invalid1)
    );

    rx_capture_reference u_old (
        .clk          (clk),
        .rst          (rst),
        .rx_soft      (rx_soft),
        .rx_valid     (rx_valid),
        .weak_level   (weak_level),
        .win_word0    (old_word0),
        .win_word1    (old_word1),
        .win_word2    (old_word2),
        .win_weak     (old_weak),
        .win_invalid0 (old_invalid0),
        .win_invalid1 (old_invalid1)
    );

    // Stimulus state
    int unsigned state;
    int          last_level;
    longint      errors;
    longint      weak_cycles;
    longint      edge_cycles;

    function automatic int unsigned draw();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    // A word whose magnitudes add up to target, signs drawn
    function automatic logic [191:0] word_of_level(int target);
        logic [191:0] word;
        int           left;
        int           order [LANES];
        int unsigned  sign;
        word = '0;
        left = target;
        for (int lane = 0; lane < LANES; lane++) begin
            order[lane] = lane;
        end
        for (int lane = LANES - 1; lane > 0; lane--) begin
            int other;
            int held;
            other        = int'(draw() % (lane + 1));
            held         = order[lane];
            order[lane]  = order[other];
            order[other] = held;
        end
        for (int index = 0; index < LANES; index++) begin
            int magnitude;
            magnitude = left > 7 ? 7 : left;
            if (index < LANES - 1 && magnitude > 0 && left <= 7 * (LANES - 1 - index)) begin
                magnitude = int'(draw() % (magnitude + 1));
            end
            sign = draw();
            word[4*order[index] +: 3] = 3'(magnitude);
            word[4*order[index] + 3]  = sign[0];
            left -= magnitude;
        end
        return word;
    endfunction

    function automatic int level_of(logic [191:0] word);
        int sum;
        sum = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            sum += int'(word[4*lane +: 3]);
        end
        return sum;
    endfunction

    // Draw one cycle of inputs
    // The weak flag of a cycle compares the level of the word taken one edge
    // earlier with the weak_level of the cycle itself, so weak_level is often
    // set within two of that level to hit both sides of the compare.
    task automatic drive();
        int unsigned choice;
        int          level;
        choice = draw() % 100;
        if (choice < 40) begin
            rx_soft = {draw(), draw(), draw(), draw(), draw(), draw()};
        end else if (choice < 90) begin
            rx_soft = word_of_level(int'(draw() % 337));
        end else if (choice < 95) begin
            rx_soft = word_of_level(choice < 93 ? 0 : 336);
        end else begin
            rx_soft = {6{draw()}};
        end
        rx_valid = (draw() % 16) != 0;
        rst      = (draw() % 4096) == 0;

        choice = draw() % 100;
        if (choice < 60) begin
            level = last_level + int'(draw() % 4) - 2;
            weak_level = level < 0 ? 9'd0 : 9'(level);
        end else if (choice < 65) begin
            weak_level = (draw() % 2) != 0 ? 9'd0 : 9'd511;
        end else if (choice < 80) begin
            weak_level = 9'(draw() % 337);
        end else if (choice < 90) begin
            weak_level = 9'(draw());
        end
        last_level = level_of(rx_soft);
    endtask

    task automatic compare(longint cycle);
        string words;
        if ({new_word0, new_word1, new_word2, new_weak, new_invalid0, new_invalid1}
            !== {old_word0, old_word1, old_word2, old_weak, old_invalid0, old_invalid1}) begin
            errors++;
            words = {new_word0, new_word1, new_word2} === {old_word0, old_word1, old_word2} ? "equal" : "differ";
            if (errors <= MAX_ERRORS) begin
                $display("MISMATCH cycle %0d: weak %b/%b invalid %b%b/%b%b words %s, weak_level %0d",
                         cycle, new_weak, old_weak, new_invalid0, new_invalid1, old_invalid0, old_invalid1,
                         words, weak_level);
            end
        end
    endtask

    initial begin
        state       = 32'h9E37_79B9 ^ SEED;
        last_level  = 0;
        errors      = 0;
        weak_cycles = 0;
        edge_cycles = 0;
        $display("rx_compare_tb: %0d cycles, seed %0d", CYCLES, SEED);

        for (longint cycle = 0; cycle < CYCLES; cycle++) begin
            #1;
            compare(cycle);
            if (old_weak) weak_cycles++;
            if (!u_old.invalid0_q && (u_old.level == weak_level || u_old.level + 1 == weak_level)) begin
                edge_cycles++;
            end
            #1;
            clk = 1'b1;
            #1;
            if (cycle > 0) drive();
            else rst = 1'b1;
            #1;
            clk = 1'b0;
            if (cycle % 1000000 == 999999) begin
                $display("rx_compare_tb: %0d cycles, %0d mismatches", cycle + 1, errors);
            end
        end

        $display("rx_compare_tb: weak in %0d cycles, level at weak_level or one below it in %0d cycles",
                 weak_cycles, edge_cycles);
        if (errors != 0) begin
            $display("BENCH FAIL: %0d mismatching cycles", errors);
        end else if (edge_cycles < CYCLES / 10) begin
            $display("BENCH FAIL: the compare edge was hit in %0d cycles only", edge_cycles);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
