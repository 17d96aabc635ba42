// Hunter and shifter unit testbench

`timescale 1ns/1ps

module hunter_tb;

    parameter int SCORED_OFFSETS = 32;
    parameter int SEED = 1;

    localparam int LANES        = 48;
    localparam int GROUPS       = (LANES + SCORED_OFFSETS - 1) / SCORED_OFFSETS;
    localparam int MAX_WORDS    = 65536;
    localparam int MAX_SYMBOLS  = MAX_WORDS * LANES;
    localparam int DRAIN        = 64;
    localparam int MAX_CYCLES   = MAX_WORDS + DRAIN;
    localparam int RESET_CYCLES = 20;
    localparam int MAX_EVENTS   = 256;
    localparam int MAX_ERRORS   = 20;
    localparam logic [63:0] SYNC_PATTERN = 64'hC5E51840FD59BB49;

    localparam logic [1:0] HUNT    = 2'd0;
    localparam logic [1:0] PRESYNC = 2'd1;
    localparam logic [1:0] SYNC    = 2'd2;

    localparam int EV_FOUND        = 0;
    localparam int EV_LOCK         = 1;
    localparam int EV_PRESYNC_FAIL = 2;
    localparam int EV_LOSS         = 3;
    localparam int EV_REHUNT_SYNC  = 4;
    localparam int EV_REHUNT       = 5;

    // Device under test: capture, hunter and shifter as in the top level
    logic         clk = 1'b0;
    logic         rst = 1'b1;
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
    logic [5:0]   hunt_offset;
    logic [1:0]   hunt_state;
    logic         hunt_locked;
    logic         hunt_lock_lost;
    logic         hunt_drop;
    logic         tag_frame_start;
    logic         tag_cw_start;
    logic         tag_cw_last;
    logic         tag_cw_short;
    logic         tag_sfc_word;
    logic [8:0]   tag_frame_r;
    logic [191:0] dec_soft;
    logic         dec_valid;
    logic         dec_start;
    logic         dec_frame;
    logic         al_cw_last;
    logic         al_cw_short;
    logic [8:0]   al_frame_r;
    logic         al_invalid;
    logic         al_abort;
    logic [18:0]  al_sfc;
    logic         al_sfc_valid;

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

    sync_hunter #(
        .SCORED_OFFSETS (SCORED_OFFSETS)
    ) u_hunt (
        .clk             (clk),
        .rst             (rst),
        .test_mode       (1'b0),
        .win_word0       (win_word0),
        .win_word1       (win_word1),
        .win_word2       (win_word2),
        .win_weak        (win_weak),
        .frame_len       (frame_len),
        .sync_threshold  (sync_threshold),
        .lock_count      (lock_count),
        .loss_count      (loss_count),
        .rehunt          (rehunt),
        .offset          (hunt_offset),
        .state           (hunt_state),
        .locked          (hunt_locked),
        .lock_lost       (hunt_lock_lost),
        .drop            (hunt_drop),
        .tag_frame_start (tag_frame_start),
        .tag_cw_start    (tag_cw_start),
        .tag_cw_last     (tag_cw_last),
        .tag_cw_short    (tag_cw_short),
        .tag_sfc_word    (tag_sfc_word),
        .tag_frame_r     (tag_frame_r)
    );

    word_aligner u_align (
        .clk             (clk),
        .rst             (rst),
        .prev_word       (win_word0),
        .cur_word        (win_word1),
        .prev_invalid    (win_invalid0),
        .cur_invalid     (win_invalid1),
        .offset          (hunt_offset),
        .state           (hunt_state),
        .drop            (hunt_drop),
        .tag_frame_start (tag_frame_start),
        .tag_cw_start    (tag_cw_start),
        .tag_cw_last     (tag_cw_last),
        .tag_cw_short    (tag_cw_short),
        .tag_sfc_word    (tag_sfc_word),
        .tag_frame_r     (tag_frame_r),
        .dec_soft        (dec_soft),
        .dec_valid       (dec_valid),
        .dec_start       (dec_start),
        .dec_frame       (dec_frame),
        .al_cw_last      (al_cw_last),
        .al_cw_short     (al_cw_short),
        .al_frame_r      (al_frame_r),
        .al_invalid      (al_invalid),
        .al_abort        (al_abort),
        .al_sfc          (al_sfc),
        .al_sfc_valid    (al_sfc_valid)
    );

    always #0.482 clk = ~clk;

    // Line and per-cycle settings
    logic [3:0]  line_sym [MAX_SYMBOLS];
    bit          word_valid [MAX_WORDS];
    int          cursor;
    int          n_words;
    int          n_cycles;
    logic [31:0] rand_state;

    logic [16:0] frame_len_at [MAX_CYCLES];
    logic [9:0]  threshold_at [MAX_CYCLES];
    logic [1:0]  lock_at      [MAX_CYCLES];
    logic [2:0]  loss_at      [MAX_CYCLES];
    logic [8:0]  weak_at      [MAX_CYCLES];
    bit          rehunt_at    [MAX_CYCLES];

    // Events the scenario intends, and events the reference saw
    int want_kind   [MAX_EVENTS];
    int want_offset [MAX_EVENTS];
    int n_want;
    int got_kind    [MAX_EVENTS];
    int got_offset  [MAX_EVENTS];
    int got_cycle   [MAX_EVENTS];
    int n_got;

    // Windows with two matching offsets, and matches only a scorer past offset 47 would see
    int double_matches;
    int masked_matches;

    // Hunt schedule as the scenario plans it
    int hunt_entry;
    int hunt_len;

    function automatic int random_below(int n);
        rand_state = rand_state ^ (rand_state << 13);
        rand_state = rand_state ^ (rand_state >> 17);
        rand_state = rand_state ^ (rand_state << 5);
        return int'(rand_state % 32'(n));
    endfunction

    function automatic bit pattern_bit(int i);
        return SYNC_PATTERN[63-i];
    endfunction

    function automatic string event_name(int kind);
        case (kind)
            EV_FOUND:        return "found";
            EV_LOCK:         return "lock";
            EV_PRESYNC_FAIL: return "presync-fail";
            EV_LOSS:         return "loss";
            EV_REHUNT_SYNC:  return "rehunt-in-sync";
            default:         return "rehunt";
        endcase
    endfunction

    // Scenario building blocks
    task automatic put_symbol(logic [3:0] value);
        if (cursor >= MAX_SYMBOLS) begin
            $display("BENCH FAIL line longer than %0d words", MAX_WORDS);
            $fatal(1);
        end
        line_sym[cursor] = value;
        cursor++;
    endtask

    task automatic noise(int symbols);
        for (int i = 0; i < symbols; i++) begin
            put_symbol({1'(random_below(2)), 3'(3 + random_below(5))});
        end
    endtask

    task automatic noise_until(int word);
        if (cursor < word * LANES) noise(word * LANES - cursor);
    endtask

    task automatic pad_to_offset(int offset, int words);
        noise(words * LANES + (offset - cursor % LANES + LANES) % LANES);
    endtask

    // Write the sync pattern at a symbol position with mismatches of a given total weight
    task automatic write_pattern(int at, int error_weight);
        int rest;
        int i;
        for (int k = 0; k < 64; k++) begin
            line_sym[at + k] = {pattern_bit(k), 3'(3 + random_below(5))};
        end
        rest = error_weight;
        i = 3;
        while (rest > 0) begin
            int cost;
            cost = (rest > 8) ? 8 : rest;
            line_sym[at + i] = {!pattern_bit(i), 3'(cost - 1)};
            rest -= cost;
            i = (i + 7) % 64;
        end
    endtask

    // Two overlapping copies of the pattern in one window. Where the copies disagree the
    // symbol follows each copy in turn with magnitude 0, so both scores stay near 16.
    task automatic write_pattern_pair(int at, int shift);
        int turn;
        turn = 0;
        for (int k = 0; k < 64 + shift; k++) begin
            bit first;
            bit second;
            first  = (k < 64) ? pattern_bit(k) : 1'b0;
            second = (k >= shift) ? pattern_bit(k - shift) : 1'b0;
            if (k < shift) begin
                line_sym[at + k] = {first, 3'(3 + random_below(5))};
            end else if (k >= 64) begin
                line_sym[at + k] = {second, 3'(3 + random_below(5))};
            end else if (first == second) begin
                line_sym[at + k] = {first, 3'(3 + random_below(5))};
            end else begin
                line_sym[at + k] = {(turn == 0) ? first : second, 3'd0};
                turn = 1 - turn;
            end
        end
    endtask

    task automatic frame(int len, int error_weight, output int start);
        int at;
        start = cursor / LANES;
        at = cursor;
        for (int k = 0; k < 192; k++) begin
            put_symbol({1'(random_below(2)), 3'(3 + random_below(5))});
        end
        write_pattern(at, error_weight);
        noise(LANES * (len - 4));
    endtask

    task automatic set_level(int w, int sum);
        for (int lane = 0; lane < LANES; lane++) begin
            line_sym[w * LANES + lane][2:0] = 3'(sum / LANES + ((lane < sum % LANES) ? 1 : 0));
        end
    endtask

    task automatic want(int kind, int offset);
        want_kind[n_want]   = kind;
        want_offset[n_want] = offset;
        n_want++;
    endtask

    task automatic set_frame_len(int cycle, int value);
        for (int c = cycle; c < MAX_CYCLES; c++) frame_len_at[c] = 17'(value);
    endtask

    task automatic set_threshold(int cycle, int value);
        for (int c = cycle; c < MAX_CYCLES; c++) threshold_at[c] = 10'(value);
    endtask

    task automatic set_counts(int cycle, int lock, int loss);
        for (int c = cycle; c < MAX_CYCLES; c++) begin
            lock_at[c] = 2'(lock);
            loss_at[c] = 3'(loss);
        end
    endtask

    task automatic set_weak_level(int cycle, int value);
        for (int c = cycle; c < MAX_CYCLES; c++) weak_at[c] = 9'(value);
    endtask

    // Record where hunting restarts, so that later frames can be placed in the searched group
    task automatic hunt_from(int entry_window);
        hunt_entry = entry_window;
    endtask

    function automatic int group_of_window(int m);
        return ((m - hunt_entry - 3) / hunt_len) % GROUPS;
    endfunction

    // Send frames at the cursor offset until one lands in the group being searched
    task automatic frames_until_found(int len, int error_weight, output int start);
        int offset;
        offset = cursor % LANES;
        forever begin
            if (cursor / LANES >= hunt_entry + 3 && group_of_window(cursor / LANES) == offset / SCORED_OFFSETS) break;
            frame(len, 0, start);
        end
        frame(len, error_weight, start);
        want(EV_FOUND, offset);
    endtask

    task automatic build_scenario();
        int f;

        for (int w = 0; w < MAX_WORDS; w++) word_valid[w] = 1'b1;
        for (int c = 0; c < MAX_CYCLES; c++) rehunt_at[c] = 1'b0;
        set_frame_len(0, 424);
        set_threshold(0, 32);
        set_counts(0, 1, 2);
        set_weak_level(0, 48);
        hunt_len = 424;
        hunt_from(-6);

        noise(60 * LANES);

        // Offset 0: lock, misses by a weak and an invalid window word, loss
        $display("hunter_tb: offset 0, lock and loss");
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        want(EV_LOCK, 0);
        frame(424, 0, f);
        frame(424, 0, f);
        word_valid[f + 3]   = 1'b0;
        word_valid[f + 100] = 1'b0;
        word_valid[f + 101] = 1'b0;
        frame(424, 0, f);
        set_level(f + 1, 47);
        frame(424, 0, f);
        word_valid[f + 2] = 1'b0;
        want(EV_LOSS, 0);
        hunt_from(f);

        // False patterns in the hunt: one just above the threshold, one at it
        write_pattern((f + 40) * LANES + 3, 33);
        write_pattern((f + 80) * LANES + 5, 32);
        want(EV_FOUND, 5);
        want(EV_PRESYNC_FAIL, 5);
        noise(200 * LANES);
        hunt_from(f + 80 + 424);

        // Offset 15: lock count 2, rehunt in sync, in presync and in hunt
        $display("hunter_tb: offset 15, rehunt");
        set_counts(cursor / LANES, 2, 2);
        pad_to_offset(15, 10);
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        frame(424, 0, f);
        want(EV_LOCK, 15);
        frame(424, 0, f);
        rehunt_at[f + 200] = 1'b1;
        want(EV_REHUNT_SYNC, 15);
        hunt_from(f + 195);
        frames_until_found(424, 0, f);
        rehunt_at[f + 100] = 1'b1;
        want(EV_REHUNT, 15);
        hunt_from(f + 95);
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        frame(424, 0, f);
        want(EV_LOCK, 15);
        frame(424, 33, f);
        frame(424, 200, f);
        want(EV_LOSS, 15);
        hunt_from(f);

        // A rehunt while a matching window is in the score pipeline drops that window
        frame(424, 0, f);
        rehunt_at[f + 4] = 1'b1;
        want(EV_REHUNT, 15);
        hunt_from(f - 1);
        frames_until_found(424, 0, f);
        want(EV_PRESYNC_FAIL, 15);
        hunt_from(f + 424);

        // Offset 16: loss count 3, scores and weak words at their limits
        $display("hunter_tb: offset 16, limits in sync");
        set_counts(cursor / LANES, 1, 3);
        pad_to_offset(16, 10);
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        want(EV_LOCK, 16);
        frame(424, 33, f);
        frame(424, 0, f);
        set_level(f + 2, 47);
        frame(424, 32, f);
        frame(424, 0, f);
        set_level(f + 1, 48);
        frame(424, 200, f);
        frame(424, 200, f);
        frame(424, 0, f);
        word_valid[f] = 1'b0;
        want(EV_LOSS, 16);
        hunt_from(f);

        // Two matching offsets in one window: the lower one is taken
        write_pattern_pair((f + 60) * LANES + 4, 5);
        want(EV_FOUND, 4);
        want(EV_PRESYNC_FAIL, 4);
        hunt_from(f + 60 + 424);

        // Offset 31: frame length changes at the next frame start
        $display("hunter_tb: offset 31, frame length changes");
        set_counts(cursor / LANES, 1, 1);
        pad_to_offset(31, 10);
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        want(EV_LOCK, 31);
        frame(424, 0, f);
        set_frame_len(f + 100, 364);
        frame(364, 0, f);
        frame(364, 0, f);
        set_frame_len(f + 100, 780);
        frame(780, 0, f);
        set_frame_len(f + 100, 720);
        frame(720, 0, f);
        frame(720, 200, f);
        want(EV_LOSS, 31);
        set_frame_len(f + 3, 424);
        hunt_from(f);
        noise(500 * LANES);

        // Offset 32: lock count 3, presync failure after two matches, rehunt in the PSBd
        $display("hunter_tb: offset 32, presync failure");
        set_counts(cursor / LANES, 3, 2);
        pad_to_offset(32, 10);
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        frame(424, 0, f);
        frame(424, 200, f);
        want(EV_PRESYNC_FAIL, 32);
        hunt_from(f);
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        frame(424, 0, f);
        frame(424, 0, f);
        want(EV_LOCK, 32);
        frame(424, 0, f);
        rehunt_at[f + 4] = 1'b1;
        want(EV_REHUNT_SYNC, 32);
        hunt_from(f - 1);

        // Offset 33: a higher threshold
        $display("hunter_tb: offset 33, threshold 60");
        set_threshold(cursor / LANES, 60);
        set_counts(cursor / LANES, 1, 2);
        pad_to_offset(33, 10);
        frames_until_found(424, 60, f);
        frame(424, 61, f);
        want(EV_PRESYNC_FAIL, 33);
        hunt_from(f);
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        want(EV_LOCK, 33);
        frame(424, 61, f);
        frame(424, 60, f);
        frame(424, 61, f);
        frame(424, 61, f);
        want(EV_LOSS, 33);
        hunt_from(f);
        set_threshold(f + 10, 32);

        // Offset 47: invalid words in codewords and in the PSBd
        $display("hunter_tb: offset 47, invalid words");
        pad_to_offset(47, 10);
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        want(EV_LOCK, 47);
        frame(424, 0, f);
        word_valid[f + 3]   = 1'b0;
        word_valid[f + 200] = 1'b0;
        word_valid[f + 364] = 1'b0;
        frame(424, 0, f);
        word_valid[f] = 1'b0;
        frame(424, 0, f);
        frame(424, 0, f);
        rehunt_at[f + 300] = 1'b1;
        want(EV_REHUNT_SYNC, 47);
        hunt_from(f + 295);

        // Offset 1: a high weak level
        $display("hunter_tb: offset 1, weak level 200");
        set_weak_level(cursor / LANES, 200);
        pad_to_offset(1, 10);
        frames_until_found(424, 0, f);
        frame(424, 0, f);
        want(EV_LOCK, 1);
        frame(424, 0, f);
        set_level(f + 2, 199);
        frame(424, 0, f);
        set_level(f + 2, 200);
        frame(424, 200, f);
        frame(424, 200, f);
        want(EV_LOSS, 1);
        hunt_from(f);

        if (GROUPS > 1) begin
            int at;

            // Group boundaries: the last window of group 0 and the first of group 1
            at = hunt_entry + 3 + hunt_len - 1;
            noise_until(at + 10);
            write_pattern(at * LANES + 7, 0);
            want(EV_FOUND, 7);
            want(EV_PRESYNC_FAIL, 7);
            hunt_from(at + hunt_len);
            at = hunt_entry + 3 + hunt_len;
            noise_until(at + 10);
            write_pattern(at * LANES + SCORED_OFFSETS + 1, 0);
            want(EV_FOUND, SCORED_OFFSETS + 1);
            want(EV_PRESYNC_FAIL, SCORED_OFFSETS + 1);
            hunt_from(at + hunt_len);

            // While the last group is searched, a pattern at offset 2 of the next word
            // must not be taken as offset 50 by the scorers past offset 47
            at = hunt_entry + 3 + (GROUPS - 1) * hunt_len + 50;
            noise_until(at + 10);
            write_pattern(at * LANES + 2, 0);
        end

        noise(100 * LANES + (LANES - cursor % LANES) % LANES);
        n_words  = cursor / LANES;
        n_cycles = n_words + DRAIN;
    endtask

    // Reference: the specification's rules, evaluated per window from the line itself
    logic [1:0]   exp_state     [MAX_CYCLES];
    logic [5:0]   exp_offset    [MAX_CYCLES];
    bit           exp_lock_lost [MAX_CYCLES];
    bit           exp_valid     [MAX_CYCLES];
    bit           exp_start     [MAX_CYCLES];
    bit           exp_frame     [MAX_CYCLES];
    bit           exp_last      [MAX_CYCLES];
    bit           exp_short     [MAX_CYCLES];
    logic [8:0]   exp_r         [MAX_CYCLES];
    bit           exp_invalid   [MAX_CYCLES];
    bit           exp_abort     [MAX_CYCLES];
    bit           exp_sfc_valid [MAX_CYCLES];
    logic [18:0]  exp_sfc       [MAX_CYCLES];
    logic [191:0] exp_soft      [MAX_CYCLES];

    bit           fed_tracking  [MAX_CYCLES];
    int           fed_pos       [MAX_CYCLES];
    int           fed_group     [MAX_CYCLES];
    bit           weak_word     [MAX_CYCLES];

    function automatic bit invalid_word(int w);
        return (w < 0 || w >= n_words || !word_valid[w]);
    endfunction

    function automatic logic [3:0] symbol(int w, int lane);
        return invalid_word(w) ? 4'h0 : line_sym[w * LANES + lane];
    endfunction

    function automatic int score(int m, int offset);
        int total;
        total = 0;
        for (int i = 0; i < 64; i++) begin
            logic [3:0] s;
            s = symbol(m + (offset + i) / LANES, (offset + i) % LANES);
            if (s[3] != pattern_bit(i)) total += int'(s[2:0]) + 1;
        end
        return total;
    endfunction

    function automatic bit window_weak(int m);
        bit any_weak;
        any_weak = 1'b0;
        for (int w = m; w < m + 3; w++) begin
            any_weak |= (w < 0) ? 1'b1 : weak_word[w];
        end
        return any_weak;
    endfunction

    function automatic bit candidate_matches(int m, int offset);
        return !window_weak(m) && score(m, offset) <= int'(threshold_at[m + 4]);
    endfunction

    function automatic logic [191:0] aligned(int w, int offset);
        logic [191:0] word;
        for (int i = 0; i < LANES; i++) begin
            word[4*i +: 4] = symbol(w + (offset + i) / LANES, (offset + i) % LANES);
        end
        return word;
    endfunction

    task automatic note_event(int kind, int offset, int cycle);
        got_kind[n_got]   = kind;
        got_offset[n_got] = offset;
        got_cycle[n_got]  = cycle;
        n_got++;
    endtask

    task automatic run_reference();
        logic [1:0]  st;
        int          off;
        int          count;
        int          group;
        int          dwell;
        int          pos;
        int          len;
        int          rest;
        bit          have_frame;
        int          search_from;
        bit          dv;
        bit          open;
        bit          drop;
        bit          lock_lost;
        bit          miss_loss_last;
        logic [18:0] sfc;

        for (int w = 0; w < n_cycles; w++) begin
            int sum;
            sum = 0;
            for (int lane = 0; lane < LANES; lane++) sum += int'(3'(symbol(w, lane)));
            weak_word[w] = invalid_word(w) || (sum < int'(weak_at[(w + 1 < MAX_CYCLES) ? w + 1 : w]));
        end

        st = HUNT;
        off = 0;
        count = 0;
        group = 0;
        dwell = 0;
        pos = 0;
        len = 0;
        rest = 0;
        have_frame = 1'b0;
        search_from = -3;
        dv = 1'b0;
        open = 1'b0;
        drop = 1'b0;
        lock_lost = 1'b0;
        miss_loss_last = 1'b0;
        sfc = '0;
        exp_valid[0] = 1'b0;

        for (int c = 0; c < n_cycles; c++) begin
            bit          tracking;
            bit          t_frame;
            bit          t_sfc;
            bit          t_start;
            bit          t_last;
            bit          t_short;
            bit          valid_next;
            int          d;
            bit          found;
            bit          enter;
            bit          miss_loss;
            bit          latch;
            int          found_offset;
            logic [1:0]  st_next;
            int          offset_next;
            int          count_next;

            exp_state[c]     = st;
            exp_offset[c]    = 6'(off);
            exp_lock_lost[c] = lock_lost;

            tracking         = (st != HUNT);
            fed_tracking[c]  = tracking;
            fed_pos[c]       = pos;
            fed_group[c]     = group;

            // Tags of window c - 3
            t_frame = tracking && pos == 0;
            t_sfc   = tracking && pos == 2;
            t_start = tracking && pos >= 4 && (pos - 4) % 360 == 0;
            t_last  = tracking && pos >= 4 && ((pos - 4) % 360 == 359 || pos == len - 1);
            t_short = tracking && rest != 0 && pos >= len - rest;

            // Shifter output, visible in the next cycle
            valid_next = drop ? 1'b0 : (t_start ? (st == SYNC) : dv);
            if (c + 1 < n_cycles) begin
                exp_valid[c + 1]     = valid_next;
                exp_start[c + 1]     = valid_next & t_start;
                exp_frame[c + 1]     = valid_next & t_frame;
                exp_last[c + 1]      = valid_next & t_last;
                exp_short[c + 1]     = valid_next & t_short;
                exp_r[c + 1]         = 9'(rest);
                exp_invalid[c + 1]   = invalid_word(c - 3) | ((off != 0) & invalid_word(c - 2));
                exp_abort[c + 1]     = drop & open;
                exp_sfc_valid[c + 1] = t_sfc;
                exp_soft[c + 1]      = valid_next ? aligned(c - 3, off) : '0;
                if (t_sfc) begin
                    logic [191:0] a;
                    a = aligned(c - 3, off);
                    for (int i = 0; i < 19; i++) sfc[18-i] = a[4*i+3];
                end
                exp_sfc[c + 1] = sfc;
            end
            open = valid_next & (t_start | open) & !t_last;
            dv = valid_next;

            // Decision for window c - 5
            d = c - 5;
            found = 1'b0;
            enter = 1'b0;
            miss_loss = 1'b0;
            found_offset = 0;
            st_next = st;
            offset_next = off;
            count_next = count;

            if (rehunt_at[c]) begin
                note_event((st == SYNC) ? EV_REHUNT_SYNC : EV_REHUNT, off, c);
                enter = 1'b1;
            end else if (st == HUNT && d >= search_from) begin
                int g;
                g = fed_group[c - 2];
                for (int j = 0; j < SCORED_OFFSETS; j++) begin
                    int o;
                    o = g * SCORED_OFFSETS + j;
                    if (o >= LANES) begin
                        if (candidate_matches(d + 1, o - LANES)) masked_matches++;
                    end else if (candidate_matches(d, o)) begin
                        if (found) begin
                            double_matches++;
                        end else begin
                            found = 1'b1;
                            found_offset = o;
                        end
                    end
                end
                if (found) begin
                    note_event(EV_FOUND, found_offset, c);
                    st_next = PRESYNC;
                    offset_next = found_offset;
                    count_next = 0;
                end
            end else if (st != HUNT && c >= 2 && fed_tracking[c - 2] && fed_pos[c - 2] == 0) begin
                bit hit;
                hit = candidate_matches(d, off);
                if (st == PRESYNC) begin
                    if (!hit) begin
                        note_event(EV_PRESYNC_FAIL, off, c);
                        enter = 1'b1;
                    end else if (count + 1 >= int'(lock_at[c])) begin
                        note_event(EV_LOCK, off, c);
                        st_next = SYNC;
                        count_next = 0;
                    end else begin
                        count_next = count + 1;
                    end
                end else begin
                    if (hit) begin
                        count_next = 0;
                    end else if (count + 1 >= int'(loss_at[c])) begin
                        note_event(EV_LOSS, off, c);
                        enter = 1'b1;
                        miss_loss = 1'b1;
                    end else begin
                        count_next = count + 1;
                    end
                end
            end

            // Registers for the next cycle
            lock_lost = miss_loss | (rehunt_at[c] & (st == SYNC));
            drop = miss_loss_last | (rehunt_at[c] & (st == SYNC));
            miss_loss_last = miss_loss;

            latch = found || (tracking && have_frame && pos == len - 1);
            if (found) begin
                pos = 3;
            end else if (tracking) begin
                pos = (pos == len - 1) ? 0 : pos + 1;
            end
            if (latch) begin
                for (int k = c - 25; k < c; k++) begin
                    if (k < 0 || frame_len_at[k] != frame_len_at[c]) begin
                        $display("BENCH FAIL scenario changes FRAME_LEN within 25 cycles of a frame start (cycle %0d)", c);
                        $fatal(1);
                    end
                end
                len = int'(frame_len_at[c]);
                rest = (len - 4) % 360;
                have_frame = 1'b1;
            end

            if (enter) begin
                st_next = HUNT;
                search_from = c - 2;
                group = 0;
                dwell = 0;
            end else if (found) begin
                group = fed_group[c - 2];
            end else if (st == HUNT && GROUPS > 1) begin
                if (dwell >= int'(frame_len_at[c]) - 1) begin
                    dwell = 0;
                    group = (group + 1) % GROUPS;
                end else begin
                    dwell++;
                end
            end

            st = st_next;
            off = offset_next;
            count = count_next;
        end
    endtask

    // Compare the intended events with the reference
    task automatic check_scenario();
        bit ok;
        $display("reference: %0d windows with two matching offsets, %0d masked matches past offset 47",
                 double_matches, masked_matches);
        if (double_matches == 0 || (GROUPS * SCORED_OFFSETS > LANES && masked_matches == 0)) begin
            $display("BENCH FAIL scenario misses the double match or the masked offsets");
            $fatal(1);
        end
        ok = (n_got == n_want);
        for (int i = 0; i < n_got; i++) begin
            $display("reference: cycle %6d  %-15s offset %0d", got_cycle[i], event_name(got_kind[i]), got_offset[i]);
            if (i < n_want && (got_kind[i] != want_kind[i] || got_offset[i] != want_offset[i])) ok = 1'b0;
        end
        if (!ok) begin
            for (int i = 0; i < n_want; i++) begin
                $display("scenario:  %-15s offset %0d", event_name(want_kind[i]), want_offset[i]);
            end
            $display("BENCH FAIL reference events differ from the scenario (%0d seen, %0d planned)", n_got, n_want);
            $fatal(1);
        end
    endtask

    // Cycle by cycle comparison
    int errors;
    int dec_words;
    int dec_starts;
    int dec_frames;
    int aborts;
    int sfc_words;

    task automatic compare(int c, string name, logic [191:0] got, logic [191:0] expected);
        if (got !== expected) begin
            errors++;
            if (errors <= MAX_ERRORS) begin
                $display("MISMATCH cycle %0d %s: got %h expected %h", c, name, got, expected);
            end
        end
    endtask

    task automatic check_cycle(int c);
        compare(c, "state", 192'(hunt_state), 192'(exp_state[c]));
        compare(c, "offset", 192'(hunt_offset), 192'(exp_offset[c]));
        compare(c, "locked", 192'(hunt_locked), 192'(exp_state[c] == SYNC));
        compare(c, "lock_lost", 192'(hunt_lock_lost), 192'(exp_lock_lost[c]));
        compare(c, "dec_valid", 192'(dec_valid), 192'(exp_valid[c]));
        compare(c, "dec_start", 192'(dec_start), 192'(exp_start[c]));
        compare(c, "dec_frame", 192'(dec_frame), 192'(exp_frame[c]));
        compare(c, "dec_soft", dec_soft, exp_soft[c]);
        compare(c, "al_cw_last", 192'(al_cw_last), 192'(exp_last[c]));
        compare(c, "al_cw_short", 192'(al_cw_short), 192'(exp_short[c]));
        compare(c, "al_invalid", 192'(al_invalid), 192'(exp_invalid[c]));
        compare(c, "al_abort", 192'(al_abort), 192'(exp_abort[c]));
        compare(c, "al_sfc_valid", 192'(al_sfc_valid), 192'(exp_sfc_valid[c]));
        compare(c, "al_sfc", 192'(al_sfc), 192'(exp_sfc[c]));
        if (exp_valid[c]) begin
            compare(c, "al_frame_r", 192'(al_frame_r), 192'(exp_r[c]));
        end
        dec_words  += int'(dec_valid);
        dec_starts += int'(dec_start);
        dec_frames += int'(dec_frame);
        aborts     += int'(al_abort);
        sfc_words  += int'(al_sfc_valid);
    endtask

    initial begin
        rand_state = 32'h9E3779B9 ^ 32'(SEED);
        n_want = 0;
        n_got = 0;
        double_matches = 0;
        masked_matches = 0;
        errors = 0;
        dec_words = 0;
        dec_starts = 0;
        dec_frames = 0;
        aborts = 0;
        sfc_words = 0;

        $display("hunter_tb: SCORED_OFFSETS %0d, %0d groups, seed %0d", SCORED_OFFSETS, GROUPS, SEED);
        build_scenario();
        $display("hunter_tb: %0d words, running the reference", n_words);
        run_reference();
        check_scenario();

        // Reset
        repeat (RESET_CYCLES) begin
            @(posedge clk);
            #0.1;
            rx_soft  = {6{$urandom}};
            rx_valid = 1'(random_below(2));
        end
        @(posedge clk);

        // Stimulus word c in cycle c, outputs compared in the middle of each cycle
        for (int c = 0; c < n_cycles; c++) begin
            logic [191:0] word;
            for (int lane = 0; lane < LANES; lane++) begin
                word[4*lane +: 4] = (c < n_words) ? line_sym[c * LANES + lane] : 4'h0;
            end
            if (invalid_word(c)) begin
                word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            end
            #0.1;
            rst            = 1'b0;
            rx_soft        = word;
            rx_valid       = !invalid_word(c);
            frame_len      = frame_len_at[c];
            sync_threshold = threshold_at[c];
            lock_count     = lock_at[c];
            loss_count     = loss_at[c];
            weak_level     = weak_at[c];
            rehunt         = rehunt_at[c];

            @(negedge clk);
            if (c >= 1) check_cycle(c);
            if (c > 0 && exp_state[c] != exp_state[c - 1]) begin
                $display("cycle %6d: state %0d offset %0d", c, hunt_state, hunt_offset);
            end
            if (errors > MAX_ERRORS) begin
                $display("BENCH FAIL too many mismatches");
                $fatal(1);
            end
            @(posedge clk);
        end

        $display("hunter_tb: %0d cycles, %0d aligned words, %0d codeword starts, %0d frame starts, %0d aborts, %0d superframe counts",
                 n_cycles, dec_words, dec_starts, dec_frames, aborts, sfc_words);
        if (errors != 0 || dec_words == 0 || aborts == 0) begin
            $display("BENCH FAIL %0d mismatches", errors);
            $fatal(1);
        end
        $display("BENCH PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(1.0 * (MAX_CYCLES + 1000));
        $display("BENCH FAIL watchdog");
        $fatal(1);
    end

endmodule
