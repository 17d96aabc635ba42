// Hunter differential testbench

`timescale 1ns/1ps

module hunter_diff_tb;

    parameter int SCORED_OFFSETS = 16;

    localparam int LANES       = 48;
    localparam int GROUPS      = (LANES + SCORED_OFFSETS - 1) / SCORED_OFFSETS;
    localparam int RING_WORDS  = 8;
    localparam int SEGMENT     = 20000;
    localparam int MAX_REPORTS = 10;
    localparam logic [63:0] SYNC_PATTERN = 64'hC5E51840FD59BB49;

    localparam logic [1:0] HUNT    = 2'd0;
    localparam logic [1:0] PRESYNC = 2'd1;
    localparam logic [1:0] SYNC    = 2'd2;

    // Inputs, shared by both hunters
    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         test_mode = 1'b0;
    logic [191:0] rx_soft = '0;
    logic         rx_valid = 1'b0;
    logic [8:0]   weak_level = 9'd48;
    logic [16:0]  frame_len = 17'd424;
    logic [9:0]   sync_threshold = 10'd32;
    logic [1:0]   lock_count = 2'd1;
    logic [2:0]   loss_count = 3'd2;
    logic         rehunt = 1'b0;

    logic [191:0] win_word0;
    logic [191:0] win_word1;
    logic [191:0] win_word2;
    logic         win_weak;
    logic         win_invalid0;
    logic         win_invalid1;

    rx_capture u_rx (
        .clk          (clk),
        .rst          (rst),
        .rx_soft      (rx_soft),
        .rx_valid     (rx_valid),
        .weak_offset  (10'd512 - {1'b0, weak_level}),
        .win_word0    (win_word0),
        .win_word1    (win_word1),
        .win_word2    (win_word2),
        .win_weak     (win_weak),
        .win_invalid0 (win_invalid0),
        .win_invalid1 (win_invalid1)
    );

    // Outputs of the reference and of the candidate, packed in port order
    localparam int OUT_BITS = 6 + 2 + 3 + 5 + 9;

    logic [OUT_BITS-1:0] ref_out;
    logic [OUT_BITS-1:0] new_out;

    sync_hunter_release #(
        .SCORED_OFFSETS (SCORED_OFFSETS)
    ) u_ref (
        .clk             (clk),
        .rst             (rst),
        .test_mode       (test_mode),
        .win_word0       (win_word0),
        .win_word1       (win_word1),
        .win_word2       (win_word2),
        .win_weak        (win_weak),
        .frame_len       (frame_len),
        .sync_threshold  (sync_threshold),
        .lock_count      (lock_count),
        .loss_count      (loss_count),
        .rehunt          (rehunt),
        .offset          (ref_out[24:19]),
        .state           (ref_out[18:17]),
        .locked          (ref_out[16]),
        .lock_lost       (ref_out[15]),
        .drop            (ref_out[14]),
        .tag_frame_start (ref_out[13]),
        .tag_cw_start    (ref_out[12]),
        .tag_cw_last     (ref_out[11]),
        .tag_cw_short    (ref_out[10]),
        .tag_sfc_word    (ref_out[9]),
        .tag_frame_r     (ref_out[8:0])
    );

    sync_hunter #(
        .SCORED_OFFSETS (SCORED_OFFSETS)
    ) u_new (
        .clk             (clk),
        .rst             (rst),
        .test_mode       (test_mode),
        .win_word0       (win_word0),
        .win_word1       (win_word1),
        .win_word2       (win_word2),
        .win_weak        (win_weak),
        .frame_len       (frame_len),
        .sync_threshold  (sync_threshold),
        .lock_count      (lock_count),
        .loss_count      (loss_count),
        .rehunt          (rehunt),
        .offset          (new_out[24:19]),
        .state           (new_out[18:17]),
        .locked          (new_out[16]),
        .lock_lost       (new_out[15]),
        .drop            (new_out[14]),
        .tag_frame_start (new_out[13]),
        .tag_cw_start    (new_out[12]),
        .tag_cw_last     (new_out[11]),
        .tag_cw_short    (new_out[10]),
        .tag_sfc_word    (new_out[9]),
        .tag_frame_r     (new_out[8:0])
    );

    always #0.482 clk = ~clk;

    // Random source
    logic [31:0] rand_state;

    function automatic int random_below(int n);
        rand_state = rand_state ^ (rand_state << 13);
        rand_state = rand_state ^ (rand_state >> 17);
        rand_state = rand_state ^ (rand_state << 5);
        return int'(rand_state % 32'(n));
    endfunction

    // Legal frame length: at least 364, and (L - 4) mod 360 is 0 or at least 56
    function automatic logic [16:0] random_frame_len();
        int length;
        do begin
            length = 364 + random_below(900);
        end while ((length - 4) % 360 != 0 && (length - 4) % 360 < 56);
        return 17'(length);
    endfunction

    // Line symbols, a ring of words ahead of the one at the pins
    logic [3:0] line [RING_WORDS * LANES];

    function automatic void fill_word(longint word);
        for (int lane = 0; lane < LANES; lane++) begin
            line[int'((word * LANES + lane) % (RING_WORDS * LANES))] = 4'(random_below(16));
        end
    endfunction

    // Write the sync pattern from lane offset of a word, with sign errors
    function automatic void plant(longint word, int offset, int error_per_mille);
        for (int i = 0; i < 64; i++) begin
            logic sign;
            sign = SYNC_PATTERN[63-i];
            if (random_below(1000) < error_per_mille) begin
                sign = !sign;
            end
            line[int'((word * LANES + offset + i) % (RING_WORDS * LANES))] = {sign, 3'(random_below(8))};
        end
    endfunction

    // Scenario of one segment
    int pattern_offset;
    int pattern_phase;
    int pattern_per_mille;
    int error_per_mille;
    int invalid_per_mille;
    int rehunt_per_100k;

    function automatic void new_segment();
        // Mostly thresholds that only a planted pattern meets, rarely one that every window meets
        case (random_below(16))
            11, 12, 13: sync_threshold = 10'(64 + random_below(128));
            14:         sync_threshold = 10'(random_below(1024));
            15:         sync_threshold = 10'd1023;
            default:    sync_threshold = 10'(16 + random_below(48));
        endcase
        lock_count        = 2'(1 + random_below(3));
        loss_count        = 3'(1 + random_below(7));
        weak_level        = 9'(random_below(4) == 0 ? random_below(512) : random_below(160));
        frame_len         = random_frame_len();
        pattern_offset    = random_below(LANES);
        pattern_phase     = random_below(int'(frame_len));
        pattern_per_mille = random_below(3) == 0 ? random_below(1000) : 1000;
        error_per_mille   = random_below(60);
        invalid_per_mille = random_below(3) == 0 ? random_below(20) : 0;
        rehunt_per_100k   = random_below(3) == 0 ? random_below(20) : 0;
        test_mode         = random_below(8) == 0;
    endfunction

    // Coverage of the hunt
    int founds [GROUPS];
    int locks;
    int losses;
    int rehunts;
    int rotations;
    int mismatches;

    always @(posedge clk) begin
        if (!rst && u_ref.state_q == HUNT && u_ref.found) begin
            for (int g = 0; g < GROUPS; g++) begin
                if (u_ref.group2_q[g]) founds[g]++;
            end
        end
        if (!rst && u_ref.lock) locks++;
        if (!rst && u_ref.miss_loss) losses++;
        if (!rst && rehunt) rehunts++;
        if (!rst && GROUPS > 1 && u_ref.group_q != u_ref.group1_q) rotations++;
    end

    // Compare every output in every cycle, after the edge
    longint cycle;

    always @(negedge clk) begin
        if (ref_out !== new_out) begin
            mismatches++;
            if (mismatches <= MAX_REPORTS) begin
                $display("MISMATCH cycle %0d: reference %h, candidate %h (offset %0d/%0d, state %0d/%0d)",
                         cycle, ref_out, new_out, ref_out[24:19], new_out[24:19], ref_out[18:17], new_out[18:17]);
            end
        end
    end

    longint cycles;
    int     seed;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        rand_state = 32'h9E3779B9 ^ 32'(seed * 7919);
        for (int word = 0; word < 3; word++) fill_word(word);
        new_segment();
        $display("hunter_diff_tb: SCORED_OFFSETS %0d, seed %0d, %0d cycles", SCORED_OFFSETS, seed, cycles);

        for (cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #0.1;

            // Reset at the start and now and then
            rst <= (cycle < 20) || (random_below(200000) == 0);
            if (cycle % SEGMENT == 0) new_segment();

            // Line word at the pins, the pattern once a frame
            fill_word(cycle + 2);
            if ((cycle % longint'(frame_len)) == longint'(pattern_phase) && random_below(1000) < pattern_per_mille) begin
                plant(cycle, pattern_offset, error_per_mille);
            end
            for (int lane = 0; lane < LANES; lane++) begin
                rx_soft[4*lane +: 4] <= line[int'((cycle * LANES + lane) % (RING_WORDS * LANES))];
            end
            rx_valid <= random_below(1000) >= invalid_per_mille;
            rehunt   <= random_below(100000) < rehunt_per_100k;

            if (cycle % 500000 == 0 && cycle > 0) begin
                $display("hunter_diff_tb: %0d cycles, %0d mismatches", cycle, mismatches);
            end
        end
        @(posedge clk);
        #0.2;

        $display("hunter_diff_tb: %0d cycles compared, %0d mismatches", cycles, mismatches);
        for (int g = 0; g < GROUPS; g++) begin
            $display("hunter_diff_tb: group %0d: %0d patterns found", g, founds[g]);
        end
        $display("hunter_diff_tb: %0d group changes, %0d locks, %0d losses by misses, %0d rehunts",
                 rotations, locks, losses, rehunts);

        // The run must have reached every group and every state change it checks
        if (mismatches != 0) begin
            $display("DIFF FAIL: %0d cycles with different outputs", mismatches);
        end else if (locks == 0 || losses == 0 || rehunts == 0 || (GROUPS > 1 && rotations == 0)) begin
            $display("DIFF FAIL: the stimulus missed a lock, a loss, a rehunt or a group change");
        end else begin
            automatic bit all_found = 1'b1;
            for (int g = 0; g < GROUPS; g++) begin
                if (founds[g] == 0) all_found = 1'b0;
            end
            if (all_found) $display("DIFF PASS");
            else $display("DIFF FAIL: a group never found the pattern");
        end
        $finish;
    end

endmodule
