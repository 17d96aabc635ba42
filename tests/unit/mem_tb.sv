// Hold buffer, tap engine and snapshot store unit testbench

`timescale 1ns/1ps

module mem_tb;

    // Clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;
    int   cyc = 0;

    always #0.5 clk = ~clk;

    // Stimulus
    logic [191:0] word = '0;
    logic         valid = 1'b0;
    logic         start = 1'b0;
    logic         last = 1'b0;
    logic         abort = 1'b0;
    logic [18:0]  sfc = '0;
    logic         sfc_valid = 1'b0;
    logic         vrd_valid = 1'b0;
    logic         vrd_clean = 1'b0;
    logic         lock_lost = 1'b0;
    logic [7:0]   run_length = '0;
    logic [5:0]   look_back = '0;
    logic         loss_hold = 1'b0;
    logic [255:0] tap_default = '0;
    logic [7:0]   tap_step = 8'd1;
    logic [2:0]   tap_ref = 3'd4;
    logic         rd_req = 1'b0;
    logic [5:0]   rd_entry = '0;
    logic [3:0]   rd_word = '0;
    logic         test_mode = 1'b0;

    // Units under test, connected as in the top level
    logic [191:0] rel_word;
    logic         rel_valid;
    logic         rel_first;
    logic         rel_last;
    logic [27:0]  rel_tag;
    logic         cancel;
    logic         restore_load;
    logic [255:0] restore_taps;
    logic         restored;
    logic [255:0] tap_coef;
    logic         tap_valid;
    logic         tap_restored;
    logic         publish;
    logic [27:0]  publish_tag;
    logic         rd_ack;
    logic [31:0]  rd_data;
    logic [6:0]   fill;
    logic [5:0]   wptr;

    hold_buffer u_hold (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .word      (word),
        .valid     (valid),
        .start     (start),
        .last      (last),
        .abort     (abort),
        .sfc       (sfc),
        .sfc_valid (sfc_valid),
        .vrd_valid (vrd_valid),
        .vrd_clean (vrd_clean),
        .cancel    (cancel),
        .rel_word  (rel_word),
        .rel_valid (rel_valid),
        .rel_first (rel_first),
        .rel_last  (rel_last),
        .rel_tag   (rel_tag)
    );

    tap_engine u_tap (
        .clk          (clk),
        .rst          (rst),
        .test_mode    (1'b0),
        .rel_word     (rel_word),
        .rel_valid    (rel_valid),
        .rel_first    (rel_first),
        .rel_last     (rel_last),
        .rel_tag      (rel_tag),
        .tap_step     (tap_step),
        .tap_ref      (tap_ref),
        .cancel       (cancel),
        .restore_load (restore_load),
        .restore_taps (restore_taps),
        .tap_coef     (tap_coef),
        .tap_valid    (tap_valid),
        .tap_restored (tap_restored),
        .publish      (publish),
        .publish_tag  (publish_tag)
    );

    snapshot_store u_snap (
        .clk          (clk),
        .rst          (rst),
        .test_mode    (test_mode),
        .vrd_valid    (vrd_valid),
        .vrd_clean    (vrd_clean),
        .lock_lost    (lock_lost),
        .run_length   (run_length),
        .look_back    (look_back),
        .loss_hold    (loss_hold),
        .tap_default  (tap_default),
        .publish      (publish),
        .publish_taps (tap_coef),
        .publish_tag  (publish_tag),
        .cancel       (cancel),
        .restore_load (restore_load),
        .restore_taps (restore_taps),
        .restored     (restored),
        .rd_req       (rd_req),
        .rd_entry     (rd_entry),
        .rd_word      (rd_word),
        .rd_ack       (rd_ack),
        .rd_data      (rd_data),
        .fill         (fill),
        .wptr         (wptr)
    );

    // Macro write strobes, by instance name
    logic [2:0] bank_write;
    logic [7:0] bank_addr [3][3];

    for (genvar b = 0; b < 3; b++) begin : g_probe
        logic [2:0] slice_write;
        for (genvar s = 0; s < 3; s++) begin : g_slice
            assign slice_write[s]  = u_hold.g_bank[b].g_slice[s].u_sram.u_macro.ce_in
                                   & u_hold.g_bank[b].g_slice[s].u_sram.u_macro.we_in;
            assign bank_addr[b][s] = u_hold.g_bank[b].g_slice[s].u_sram.u_macro.addr_in;
        end
        assign bank_write[b] = |slice_write;
    end

    // Gated clocks and their enables: the macros, the hold buffer slices first, then
    // four write data gates per bank and one read data gate per slice
    localparam int MACROS     = 11;
    localparam int WRITE_BASE = MACROS;
    localparam int READ_BASE  = WRITE_BASE + 12;
    localparam int GATES      = READ_BASE + 9;

    logic [GATES-1:0] gated_clk;
    logic [GATES-1:0] gate_enable;
    int               clock_edges [GATES];

    // Take the register gate enables from their sources, not from the gate pins,
    // so a gate wired to the wrong enable is caught
    for (genvar b = 0; b < 3; b++) begin : g_clock_probe
        for (genvar s = 0; s < 3; s++) begin : g_slice
            assign gated_clk[3*b+s]             = u_hold.g_bank[b].g_slice[s].u_sram.u_macro.clk;
            assign gate_enable[3*b+s]           = u_hold.g_bank[b].g_slice[s].u_sram.u_macro.ce_in;
            assign gated_clk[READ_BASE+3*b+s]   = u_hold.g_bank[b].g_slice[s].rd_clk;
            assign gate_enable[READ_BASE+3*b+s] = u_hold.g_bank[b].g_slice[s].read_q;
        end

        assign gated_clk[WRITE_BASE+4*b]     = u_hold.g_bank[b].g_slice[0].g_low.even_clk;
        assign gate_enable[WRITE_BASE+4*b]   = u_hold.g_bank[b].load_even;
        assign gated_clk[WRITE_BASE+4*b+1]   = u_hold.g_bank[b].g_slice[1].g_middle.even_clk;
        assign gate_enable[WRITE_BASE+4*b+1] = u_hold.g_bank[b].load_even;
        assign gated_clk[WRITE_BASE+4*b+2]   = u_hold.g_bank[b].g_slice[1].g_middle.odd_clk;
        assign gate_enable[WRITE_BASE+4*b+2] = u_hold.g_bank[b].load_odd;
        assign gated_clk[WRITE_BASE+4*b+3]   = u_hold.g_bank[b].g_slice[2].g_high.odd_clk;
        assign gate_enable[WRITE_BASE+4*b+3] = u_hold.g_bank[b].load_odd;
    end

    assign gated_clk[9]    = u_snap.u_taps_ram.u_macro.clk;
    assign gate_enable[9]  = u_snap.u_taps_ram.u_macro.ce_in;
    assign gated_clk[10]   = u_snap.u_tags_ram.u_macro.clk;
    assign gate_enable[10] = u_snap.u_tags_ram.u_macro.ce_in;

    for (genvar m = 0; m < GATES; m++) begin : g_edge
        always @(posedge gated_clk[m]) begin
            clock_edges[m]++;
        end
    end

    function automatic string gate_name(int m);
        string bank;
        if (m < 9) begin
            return $sformatf("u_hold.g_bank[%0d].g_slice[%0d].u_sram", m / 3, m % 3);
        end
        if (m < MACROS) begin
            return (m == 9) ? "u_snap.u_taps_ram" : "u_snap.u_tags_ram";
        end
        if (m >= READ_BASE) begin
            return $sformatf("u_hold.g_bank[%0d].g_slice[%0d].u_read_gate", (m - READ_BASE) / 3, (m - READ_BASE) % 3);
        end
        bank = $sformatf("u_hold.g_bank[%0d]", (m - WRITE_BASE) / 4);
        case ((m - WRITE_BASE) % 4)
            0:       return {bank, ".g_slice[0].g_low.u_even_gate"};
            1:       return {bank, ".g_slice[1].g_middle.u_even_gate"};
            2:       return {bank, ".g_slice[1].g_middle.u_odd_gate"};
            default: return {bank, ".g_slice[2].g_high.u_odd_gate"};
        endcase
    endfunction

    // Failures
    int errors = 0;
    string test_name = "release";
    int inject = 0;

    task automatic fail(string message);
        errors++;
        $display("mem_tb: ERROR at cycle %0d: %s", cyc, message);
        if (errors >= 10) begin
            $display("mem_tb: too many errors");
            $display("MEM FAIL");
            $fatal(1, "mem_tb: stopped");
        end
    endtask

    // Gated clock pulses against the enables
    bit gate_check_on = 1'b0;
    bit gate_sampled = 1'b0;
    bit test_due = 1'b0;
    bit enable_due [GATES];
    int edges_before [GATES];
    int gate_cycles = 0;
    int gate_edges [GATES];
    int gate_idle [GATES];

    // Sample a quarter cycle before each edge, so the enables and test mode have settled
    always @(negedge clk) begin
        int edges;
        #0.25;
        if (gate_check_on) begin
            if (gate_sampled) begin
                for (int m = 0; m < GATES; m++) begin
                    edges = clock_edges[m] - edges_before[m];
                    if (edges != int'(enable_due[m] | test_due)) begin
                        fail($sformatf("%s clock edge count %0d at the end of cycle %0d, with enable %0b and test mode %0b",
                                       gate_name(m), edges, cyc - 1, enable_due[m], test_due));
                    end
                    gate_edges[m] += edges;
                    if (edges == 0) begin
                        gate_idle[m]++;
                    end
                end
                gate_cycles++;
            end
            for (int m = 0; m < GATES; m++) begin
                enable_due[m]   = gate_enable[m];
                edges_before[m] = clock_edges[m];
            end
            test_due     = test_mode;
            gate_sampled = 1'b1;
        end else begin
            gate_sampled = 1'b0;
        end
    end

    // Codewords as driven
    typedef struct {
        int          first;
        int          length;
        logic [27:0] tag;
        int          last_cycle;
        bit          cut;
    } codeword_t;

    codeword_t    codewords [$];
    logic [191:0] word_store [$];
    int           word_codeword [int];
    int           word_index [int];
    logic [18:0]  frame_sfc = '0;
    int           frame_index = 0;

    // Events scheduled by cycle
    bit verdict_at [int];
    bit verdict_clean_at [int];
    bit lock_at [int];

    // Word patterns
    localparam int RANDOM    = 0;
    localparam int AGREE     = 1;
    localparam int DISAGREE  = 2;

    function automatic logic [191:0] make_word(int pattern);
        logic [191:0] data;
        for (int i = 0; i < 6; i++) begin
            data[32*i +: 32] = $urandom;
        end
        if (pattern == AGREE) begin
            data = {48{4'hf}};
        end else if (pattern == DISAGREE) begin
            data = {48{4'h8}};
        end
        return data;
    endfunction

    // Drive one input cycle
    task automatic drive(logic [191:0] data, bit v, bit s, bit l, bit a, bit sv);
        @(negedge clk);
        word      = data;
        valid     = v;
        start     = s;
        last      = l;
        abort     = a;
        sfc_valid = sv;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) drive('0, 0, 0, 0, 0, 0);
    endtask

    // Send the PSBd of a frame with its superframe count
    task automatic psbd(logic [18:0] count);
        for (int j = 0; j < 4; j++) begin
            drive(make_word(RANDOM), 1, 0, 0, 0, j == 2);
            if (j == 2) begin
                sfc         = count;
                frame_sfc   = count;
                frame_index = 0;
            end
        end
    endtask

    // Send a codeword and schedule its verdict
    task automatic send_codeword(int length, bit clean, int pattern = RANDOM, int delay = 5, int cut_at = 0);
        int id;
        int words;
        id = codewords.size();
        words = (cut_at > 0) ? cut_at : length;
        codewords.push_back('{first: word_store.size(), length: words,
                              tag: {frame_sfc, 9'(frame_index)}, last_cycle: 0, cut: cut_at > 0});
        frame_index++;
        for (int j = 0; j < words; j++) begin
            logic [191:0] data;
            data = make_word(pattern);
            word_store.push_back(data);
            drive(data, 1, j == 0, (j == length - 1) && (cut_at == 0), 0, 0);
            word_codeword[cyc] = id;
            word_index[cyc]    = j;
        end
        codewords[id].last_cycle = cyc;
        if (cut_at > 0) begin
            drive('0, 0, 0, 0, 1, 0);
            delay = 6;
        end
        verdict_at[cyc + delay]       = 1'b1;
        verdict_clean_at[cyc + delay] = clean & (cut_at == 0);
    endtask

    // Verdict and loss-of-lock pins
    always @(negedge clk) begin
        vrd_valid = verdict_at.exists(cyc);
        vrd_clean = verdict_at.exists(cyc) ? verdict_clean_at[cyc] : 1'b0;
        lock_lost = lock_at.exists(cyc);
    end

    // Counts for the summary
    int published = 0;
    int restore_count = 0;
    int cancelled = 0;
    int reads_checked = 0;
    int reads_zero = 0;
    int reads_during_write = 0;
    int zero_correlations = 0;
    int saturations = 0;
    int default_restores = 0;
    int oldest_restores = 0;

    // Reference of the tap rule, written directly from the formula
    function automatic logic [255:0] tap_rule(logic [255:0] taps, int first, int length, int step, int reference);
        int   b [16];
        bit   d [];
        bit   e [];
        int   c;
        int   n;
        logic [3:0] symbol;
        logic [255:0] result;
        d = new[48 * length];
        e = new[48 * length];
        for (int k = 0; k < 16; k++) begin
            b[k] = int'($signed(taps[16*k +: 16]));
        end
        for (int m = 0; m < 48 * length; m++) begin
            symbol = word_store[first + m / 48][4 * (m % 48) +: 4];
            d[m]   = symbol[3];
            e[m]   = symbol[3] ^ (int'(symbol[2:0]) < reference);
        end
        for (int w = 0; w < length; w++) begin
            for (int k = 1; k <= 16; k++) begin
                c = 0;
                for (int i = 0; i < 48; i++) begin
                    n = 48 * w + i;
                    if (n - k >= 0) begin
                        c += (e[n] == d[n - k]) ? 1 : -1;
                    end
                end
                if (c == 0) begin
                    zero_correlations++;
                end
                if (c > 0) begin
                    b[k-1] += step;
                end else if (c < 0) begin
                    b[k-1] -= step;
                end
                if (b[k-1] > 32767) begin
                    b[k-1] = 32767;
                    saturations++;
                end
                if (b[k-1] < -32768) begin
                    b[k-1] = -32768;
                    saturations++;
                end
            end
        end
        for (int k = 0; k < 16; k++) begin
            result[16*k +: 16] = 16'(b[k]);
        end
        return result;
    endfunction

    // Reference state
    typedef struct {
        int codeword;
        int verdict;
        int words;
        int last_seen;
        bit done;
    } release_t;

    release_t     releases [$];
    int           restores_due [$];
    logic [255:0] ref_taps = '0;
    logic [255:0] ref_store_taps [64];
    logic [27:0]  ref_store_tag [64];
    int           ref_wptr = 0;
    int           ref_fill = 0;
    int           ref_run = 0;
    int           next_verdict = 0;
    int           cancel_due = -1;
    int           last_release_end = -100;
    bit           restored_before = 1'b0;
    bit           bank_pending [3];
    int           pending_from [3];

    // Snapshot reads
    localparam int READ_IDLE = 0;
    localparam int READ_WAIT = 1;
    localparam int READ_SENT = 2;
    localparam int READ_DONE = 3;

    int          read_phase = READ_IDLE;
    int          read_due = 0;
    logic [31:0] read_expect;
    int          directed_cycle = -1;
    int          directed_entry = 0;
    bit          reads_on = 1'b1;
    int          read_accepted = -1;
    int          read_acked = -1;

    function automatic logic [31:0] ref_read(int entry, int word_number);
        if (entry >= ref_fill) begin
            return '0;
        end
        if (word_number == 8) begin
            return {4'b0, ref_store_tag[entry]};
        end
        return ref_store_taps[entry][32 * word_number +: 32];
    endfunction

    always @(negedge clk) begin
        if (read_phase == READ_DONE) begin
            rd_req     = 1'b0;
            read_phase = READ_IDLE;
        end else if (read_phase == READ_IDLE && !rst && reads_on) begin
            if (cyc == directed_cycle) begin
                rd_req     = 1'b1;
                rd_entry   = 6'(directed_entry);
                rd_word    = 4'($urandom_range(0, 8));
                read_phase = READ_WAIT;
                reads_during_write++;
            end else if ($urandom_range(0, 3) == 0) begin
                rd_req     = 1'b1;
                rd_entry   = $urandom_range(0, 1) ? 6'($urandom_range(0, 63)) : 6'($urandom_range(0, ref_fill));
                rd_word    = 4'($urandom_range(0, 8));
                read_phase = READ_WAIT;
            end
        end
    end

    // Restored set chosen by the look-back rule
    function automatic logic [255:0] ref_restore();
        int lb;
        lb = int'(look_back);
        if (ref_fill == 0) begin
            default_restores++;
            return tap_default;
        end
        if (lb < ref_fill) begin
            return ref_store_taps[(ref_wptr - 1 - lb + 128) % 64];
        end
        oldest_restores++;
        return ref_store_taps[(ref_wptr - ref_fill + 128) % 64];
    endfunction

    // Monitor and reference, one pass per cycle in the order of events within a cycle
    always @(posedge clk) begin
        if (!rst) begin
            check_banks();
            check_store();
            check_taps();
            check_release_words();
            check_cancel();
            check_verdict();
            check_reads();
        end
        cyc++;
    end

    // A bank is never written while its release or verdict is pending
    task automatic check_banks();
        int id;
        int b;
        for (b = 0; b < 3; b++) begin
            if (bank_write[b]) begin
                if (bank_pending[b] && cyc >= pending_from[b]) begin
                    fail($sformatf("bank %0d written while its release or verdict is pending", b));
                end
                if (!word_codeword.exists(cyc - 1)) begin
                    fail($sformatf("bank %0d written with no codeword word before it", b));
                end else begin
                    id = word_codeword[cyc - 1];
                    if (id % 3 != b) begin
                        fail($sformatf("codeword %0d written to bank %0d", id, b));
                    end
                    for (int s = 0; s < 3; s++) begin
                        if (bank_addr[b][s] != 8'(word_index[cyc - 1] / 2)) begin
                            fail($sformatf("bank %0d slice %0d written at line %0d", b, s, bank_addr[b][s]));
                        end
                    end
                end
            end
        end

        // Mark the bank pending from two cycles after the codeword's last word
        if (word_codeword.exists(cyc)) begin
            id = word_codeword[cyc];
            b  = id % 3;
            if (word_index[cyc] == 0 && bank_pending[b]) begin
                $display("mem_tb: codeword %0d starts in bank %0d before the bank is free", id, b);
            end
            if (codewords[id].last_cycle == cyc) begin
                bank_pending[b] = 1'b1;
                pending_from[b] = cyc + 2;
            end
        end
    endtask

    task automatic check_store();
        if (int'(fill) != ref_fill || int'(wptr) != ref_wptr) begin
            fail($sformatf("fill %0d wptr %0d, expected %0d and %0d", fill, wptr, ref_fill, ref_wptr));
        end
        if (restores_due.size() > 0 && cyc > restores_due[0] + 8) begin
            fail($sformatf("restore triggered in cycle %0d not loaded within 8 cycles", restores_due[0]));
            void'(restores_due.pop_front());
        end
        if (publish != (tap_valid & !tap_restored)) begin
            fail("publish differs from tap_valid without tap_restored");
        end
        if ((tap_valid & tap_restored) != restored_before) begin
            fail("restored pulse does not lead the restored set by one cycle");
        end
        restored_before = restored;
    endtask

    // Published and restored sets
    task automatic check_taps();
        logic [255:0] expect_taps;
        codeword_t    cw;
        if (tap_valid & tap_restored) begin
            if (restores_due.size() == 0) begin
                fail("restore with no trigger");
            end else begin
                expect_taps = ref_restore();
                if (tap_coef != expect_taps) begin
                    fail($sformatf("restored set %h, expected %h", tap_coef, expect_taps));
                end
                $display("mem_tb: cycle %0d restore %0d of trigger in cycle %0d, fill %0d, look-back %0d",
                         cyc, restore_count, restores_due[0], ref_fill, look_back);
                void'(restores_due.pop_front());
                ref_taps = expect_taps;
                restore_count++;
            end
        end

        if (tap_valid & !tap_restored) begin
            if (releases.size() == 0 || !releases[0].done) begin
                fail("set published with no finished release");
            end else begin
                cw = codewords[releases[0].codeword];
                expect_taps = tap_rule(ref_taps, cw.first, cw.length, int'(tap_step), int'(tap_ref));
                // Corrupt one expectation on request, to show that a mismatch fails the run
                if (inject != 0 && published == 3) begin
                    expect_taps[0] = !expect_taps[0];
                end
                if (tap_coef != expect_taps) begin
                    fail($sformatf("codeword %0d published %h, expected %h", releases[0].codeword, tap_coef, expect_taps));
                end
                if (publish_tag != cw.tag) begin
                    fail($sformatf("codeword %0d published tag %h, expected %h", releases[0].codeword, publish_tag, cw.tag));
                end
                if (cyc != releases[0].last_seen + 3) begin
                    fail($sformatf("codeword %0d published %0d cycles after its last word", releases[0].codeword,
                                   cyc - releases[0].last_seen));
                end
                ref_taps = expect_taps;
                ref_store_taps[ref_wptr] = expect_taps;
                ref_store_tag[ref_wptr]  = cw.tag;
                ref_wptr = (ref_wptr + 1) % 64;
                ref_fill = (ref_fill < 64) ? ref_fill + 1 : 64;
                void'(releases.pop_front());
                published++;
                if (published % 10 == 0) begin
                    $display("mem_tb: cycle %0d published %0d sets, fill %0d", cyc, published, ref_fill);
                end
            end
        end
    endtask

    // Released words against the codeword as written
    task automatic check_release_words();
        int        active;
        int        limit;
        codeword_t cw;
        if (!rel_valid || cancel) begin
            return;
        end
        active = -1;
        for (int i = 0; i < releases.size(); i++) begin
            if (!releases[i].done) begin
                active = i;
                break;
            end
        end
        if (active < 0) begin
            fail("released word with no release pending");
            return;
        end
        cw = codewords[releases[active].codeword];
        if (releases[active].words == 0) begin
            limit = releases[active].verdict + 6;
            if (last_release_end + 1 > limit) begin
                limit = last_release_end + 1;
            end
            if (cyc > limit) begin
                fail($sformatf("codeword %0d release starts %0d cycles after its verdict", releases[active].codeword,
                               cyc - releases[active].verdict));
            end
        end
        if (rel_word != word_store[cw.first + releases[active].words]) begin
            fail($sformatf("codeword %0d word %0d released wrong", releases[active].codeword, releases[active].words));
        end
        if (rel_first != (releases[active].words == 0) || rel_last != (releases[active].words == cw.length - 1)) begin
            fail($sformatf("codeword %0d word %0d first/last flags wrong", releases[active].codeword, releases[active].words));
        end
        releases[active].words++;
        if (releases[active].words == cw.length) begin
            if (rel_tag != cw.tag) begin
                fail($sformatf("codeword %0d released with tag %h, expected %h", releases[active].codeword, rel_tag, cw.tag));
            end
            releases[active].done      = 1'b1;
            releases[active].last_seen = cyc;
            last_release_end           = cyc;
            bank_pending[releases[active].codeword % 3] = 1'b0;
            directed_cycle = cyc + 2 + int'($urandom_range(0, 1));
            directed_entry = ref_wptr;
        end
    endtask

    // Each trigger cancels, in the next cycle, every release with an earlier verdict
    task automatic check_cancel();
        if (cancel != (cancel_due == cyc)) begin
            fail($sformatf("cancel is %0d, expected %0d", cancel, cancel_due == cyc));
        end
        if (cancel_due == cyc) begin
            while (releases.size() > 0 && releases[releases.size() - 1].verdict < cyc) begin
                bank_pending[releases[releases.size() - 1].codeword % 3] = 1'b0;
                void'(releases.pop_back());
                cancelled++;
            end
            if (releases.size() != 0) begin
                fail("release queue out of order at a cancel");
            end
        end
    endtask

    // Verdicts, run count and triggers
    task automatic check_verdict();
        bit trigger;
        trigger = lock_lost & !loss_hold;
        if (vrd_valid) begin
            if (next_verdict >= codewords.size()) begin
                fail("verdict with no codeword");
            end else if (vrd_clean) begin
                releases.push_back('{codeword: next_verdict, verdict: cyc, words: 0, last_seen: 0, done: 0});
                ref_run = 0;
            end else begin
                bank_pending[next_verdict % 3] = 1'b0;
                ref_run = (ref_run < 255) ? ref_run + 1 : 255;
                if (run_length != 0 && ref_run >= int'(run_length)) begin
                    trigger = 1'b1;
                end
            end
            next_verdict++;
        end
        if (lock_lost) begin
            ref_run = 0;
        end
        if (trigger) begin
            ref_run    = 0;
            cancel_due = cyc + 1;
            restores_due.push_back(cyc);
        end
    endtask

    // Snapshot reads: a read is served in the first cycle without a write or restore read
    task automatic check_reads();
        int entry;
        if (rd_ack) begin
            if (read_phase != READ_SENT || cyc != read_due) begin
                fail("snapshot read acknowledged out of turn");
            end else if (rd_data != read_expect) begin
                fail($sformatf("snapshot read entry %0d word %0d gave %h, expected %h", rd_entry, rd_word, rd_data, read_expect));
            end
            reads_checked++;
            read_acked = cyc;
            read_phase = READ_DONE;
        end else if (read_phase == READ_SENT && cyc > read_due) begin
            fail("snapshot read not acknowledged");
            read_phase = READ_DONE;
        end else if (read_phase == READ_WAIT && rd_req && !publish && !u_snap.issue) begin
            entry         = int'(rd_entry);
            read_expect   = ref_read(entry, int'(rd_word));
            read_due      = cyc + ((entry < ref_fill) ? 3 : 1);
            read_phase    = READ_SENT;
            read_accepted = cyc;
            if (entry >= ref_fill) begin
                reads_zero++;
            end
        end
    endtask

    // Snapshot macro accesses and restore loads, logged by cycle
    typedef struct {
        int           cycle;
        bit           write;
        int           entry;
        logic [255:0] taps;
        logic [27:0]  tag;
    } access_t;

    access_t      accesses [$];
    bit           access_log_on = 1'b0;
    int           load_cycle = -1;
    logic [255:0] load_taps;

    always @(negedge clk) begin
        if (access_log_on) begin
            if (u_snap.u_taps_ram.u_macro.ce_in) begin
                accesses.push_back('{cycle: cyc, write: u_snap.u_taps_ram.u_macro.we_in,
                                     entry: int'(u_snap.u_taps_ram.u_macro.addr_in),
                                     taps: u_snap.u_taps_ram.u_macro.wd_in, tag: u_snap.u_tags_ram.u_macro.wd_in});
            end
            if ({u_snap.u_tags_ram.u_macro.ce_in, u_snap.u_tags_ram.u_macro.we_in, u_snap.u_tags_ram.u_macro.addr_in}
                    != {u_snap.u_taps_ram.u_macro.ce_in, u_snap.u_taps_ram.u_macro.we_in, u_snap.u_taps_ram.u_macro.addr_in}) begin
                fail("snapshot taps and tags macros given different commands");
            end
            if (restore_load) begin
                load_cycle = cyc;
                load_taps  = restore_taps;
            end
        end
    end

    // First logged access of a kind to an entry from a cycle on, -1 if there is none
    function automatic int find_access(bit write, int entry, int from);
        foreach (accesses[i]) begin
            if (accesses[i].write == write && accesses[i].entry == entry && accesses[i].cycle >= from) begin
                return i;
            end
        end
        return -1;
    endfunction

    // Start a directed snapshot read in this cycle, with the random reads off
    task automatic start_read(int entry, int word_number);
        if (read_phase != READ_IDLE) begin
            fail("directed snapshot read while another is open");
        end
        rd_req        = 1'b1;
        rd_entry      = 6'(entry);
        rd_word       = 4'(word_number);
        read_phase    = READ_WAIT;
        read_accepted = -1;
        read_acked    = -1;
    endtask

    // Wait for the directed read to be acknowledged
    task automatic finish_read();
        int limit;
        limit = cyc + 20;
        while (read_phase != READ_IDLE && cyc < limit) begin
            idle(1);
        end
        if (read_phase != READ_IDLE) begin
            fail($sformatf("directed snapshot read of entry %0d not finished", rd_entry));
            rd_req     = 1'b0;
            read_phase = READ_IDLE;
        end
    endtask

    // Wait until every release and restore has finished
    task automatic settle();
        do begin
            idle(1);
        end while (releases.size() != 0 || restores_due.size() != 0 || next_verdict != codewords.size());
        idle(4);
    endtask

    // Schedule a loss of lock a number of cycles ahead
    task automatic lose_lock(int ahead);
        lock_at[cyc + ahead] = 1'b1;
    endtask

    // Send a frame: the PSBd, then one codeword per letter (C clean, E errored), the last one
    // shortened to short_length words when that is not 0
    task automatic frame(logic [18:0] count, string verdicts, int short_length = 0, int pattern = RANDOM);
        int length;
        psbd(count);
        for (int i = 0; i < verdicts.len(); i++) begin
            length = (i == verdicts.len() - 1 && short_length != 0) ? short_length : 360;
            send_codeword(length, verdicts[i] == "C", pattern);
        end
    endtask

    // Scenarios
    task automatic run_release();
        tap_step   = 8'd1;
        tap_ref    = 3'd4;
        run_length = 8'd0;

        $display("mem_tb: full, odd and short codewords, errored and chained releases");
        frame(19'h12345, "CEC", 57);
        frame(19'h12346, "CC", 56);
        frame(19'h12347, "CE", 59);
        frame(19'h12348, "ECC", 61);
        idle(20);

        $display("mem_tb: codeword cut short");
        psbd(19'h00abc);
        send_codeword(360, 1, RANDOM, 5, 40);
        idle(400);
        frame(19'h00abd, "CC", 64);
        settle();

        $display("mem_tb: saturation at both ends");
        tap_step = 8'd255;
        frame(19'h7ffff, "C", 0, AGREE);
        frame(19'h00000, "C", 0, DISAGREE);
        frame(19'h00001, "C", 200, AGREE);
        settle();

        $display("mem_tb: step 0 and other reference levels");
        tap_step = 8'd0;
        frame(19'h00002, "C", 60);
        settle();
        tap_step = 8'd7;
        tap_ref  = 3'd0;
        frame(19'h00003, "CC", 61);
        settle();
        tap_step = 8'd3;
        tap_ref  = 3'd7;
        frame(19'h00004, "CC", 100);
        settle();
    endtask

    task automatic run_restore();
        tap_step   = 8'd1;
        tap_ref    = 3'd4;
        run_length = 8'd2;
        look_back  = 6'd0;
        for (int i = 0; i < 8; i++) begin
            tap_default[32*i +: 32] = $urandom;
        end

        $display("mem_tb: restore from an empty store");
        lose_lock(3);
        idle(20);
        frame(19'h00100, "EE", 60);
        settle();

        $display("mem_tb: part-filled store");
        frame(19'h00101, "CC", 56);
        frame(19'h00102, "CCC", 57);
        settle();
        frame(19'h00103, "EE", 58);
        settle();
        look_back = 6'd2;
        lose_lock(2);
        idle(20);
        look_back = 6'd10;
        lose_lock(2);
        idle(20);

        $display("mem_tb: restore during a release and with a release waiting");
        look_back  = 6'd1;
        run_length = 8'd1;
        frame(19'h00104, "CE", 56);
        settle();
        frame(19'h00105, "CC", 56);
        lose_lock(40);
        settle();
        frame(19'h00106, "C");
        idle(100);
        lose_lock(1);
        settle();

        $display("mem_tb: two triggers, triggers in one cycle, clean verdict after a trigger");
        frame(19'h00107, "E");
        lose_lock(3);
        idle(1);
        lose_lock(4);
        settle();
        frame(19'h00108, "E");
        lose_lock(5);
        settle();
        frame(19'h00109, "C", 80);
        lose_lock(4);
        settle();

        $display("mem_tb: run length 3 and 0");
        run_length = 8'd3;
        frame(19'h0010a, "EECEE", 56);
        settle();
        frame(19'h0010b, "E", 56);
        settle();
        run_length = 8'd0;
        frame(19'h0010c, "EEEEE", 56);
        settle();
    endtask

    task automatic run_full();
        tap_step   = 8'd2;
        tap_ref    = 3'd3;
        run_length = 8'd0;
        for (int i = 0; i < 8; i++) begin
            tap_default[32*i +: 32] = $urandom;
        end

        $display("mem_tb: filling the store past 64 sets");
        for (int i = 0; i < 36; i++) begin
            frame(19'(i), "CC", 56 + (i % 9));
        end
        settle();

        $display("mem_tb: restores from the full store");
        look_back = 6'd0;
        lose_lock(1);
        idle(12);
        look_back = 6'd63;
        lose_lock(1);
        idle(12);
        look_back = 6'd40;
        lose_lock(1);
        idle(12);
        frame(19'h00100, "CC", 70);
        settle();
        look_back = 6'd63;
        lose_lock(1);
        settle();
    endtask

    // A verdict held back too long lets a codeword start in a busy bank, which must fail
    task automatic run_overrun();
        psbd(19'h00200);
        for (int i = 0; i < 4; i++) begin
            send_codeword(56, 1, RANDOM, 400);
        end
        idle(500);
    endtask

    // Macro and data register clocks follow the enables under release, restore and read traffic, and run freely in test mode
    task automatic run_gates();
        localparam int TEST_CYCLES = 24;
        int base [GATES];
        int write_gate;
        int read_gate;

        tap_step   = 8'd1;
        tap_ref    = 3'd4;
        run_length = 8'd2;
        look_back  = 6'd1;
        for (int i = 0; i < 8; i++) begin
            tap_default[32*i +: 32] = $urandom;
        end
        gate_check_on = 1'b1;

        $display("mem_tb: macro and data register clocks under releases, restores and snapshot reads");
        lose_lock(3);
        idle(20);
        frame(19'h00300, "CEC", 57);
        frame(19'h00301, "CC", 56);
        settle();
        frame(19'h00302, "EE", 58);
        settle();
        frame(19'h00303, "CC", 60);
        lose_lock(30);
        settle();
        frame(19'h00304, "ECC", 61);
        settle();
        idle(40);

        // Report and check the traffic part
        for (int b = 0; b < 3; b++) begin
            $display("mem_tb: bank %0d slices clocked %0d, %0d and %0d times in %0d cycles", b,
                     gate_edges[3*b], gate_edges[3*b+1], gate_edges[3*b+2], gate_cycles);
        end
        $display("mem_tb: snapshot taps and tags macros clocked %0d and %0d times in %0d cycles",
                 gate_edges[9], gate_edges[10], gate_cycles);
        for (int b = 0; b < 3; b++) begin
            write_gate = WRITE_BASE + 4 * b;
            read_gate  = READ_BASE + 3 * b;
            $display("mem_tb: bank %0d write data clocked %0d and %0d times on even words, %0d and %0d on odd words, read data %0d, %0d and %0d times",
                     b, gate_edges[write_gate], gate_edges[write_gate+1], gate_edges[write_gate+2], gate_edges[write_gate+3],
                     gate_edges[read_gate], gate_edges[read_gate+1], gate_edges[read_gate+2]);
        end
        for (int m = 0; m < GATES; m++) begin
            if (gate_edges[m] == 0) begin
                fail($sformatf("%s never clocked", gate_name(m)));
            end
            if (gate_idle[m] == 0) begin
                fail($sformatf("%s clocked in every cycle", gate_name(m)));
            end
        end

        // Hold test mode with no traffic
        $display("mem_tb: test mode for %0d cycles", TEST_CYCLES);
        reads_on = 1'b0;
        idle(10);
        base      = clock_edges;
        test_mode = 1'b1;
        idle(TEST_CYCLES);
        test_mode = 1'b0;
        for (int m = 0; m < GATES; m++) begin
            if (clock_edges[m] - base[m] != TEST_CYCLES) begin
                fail($sformatf("%s clocked %0d times in %0d test mode cycles", gate_name(m),
                               clock_edges[m] - base[m], TEST_CYCLES));
            end
        end
        idle(10);
        gate_check_on = 1'b0;
        $display("mem_tb: %0d macro and register clocks checked against their enables in %0d cycles", GATES, gate_cycles);
    endtask

    // Read the entry being published, asked for in the cycle of its write
    task automatic read_at_publish(logic [18:0] count, int word_number);
        int          due;
        int          entry;
        int          write_index;
        int          read_index;
        logic [31:0] written;

        frame(count, "C", 56);
        while (releases.size() == 0 || !releases[0].done) begin
            idle(1);
        end
        due = releases[0].last_seen + 3;
        while (cyc < due) begin
            idle(1);
        end
        entry = int'(wptr);
        if (!publish || entry != ref_wptr) begin
            fail($sformatf("entry %0d not published in cycle %0d", ref_wptr, due));
        end

        accesses.delete();
        access_log_on = 1'b1;
        start_read(entry, word_number);
        finish_read();
        access_log_on = 1'b0;

        // The write must reach the macro first and the read return its data
        if (read_accepted != due + 1) begin
            fail($sformatf("entry %0d: read accepted in cycle %0d, expected %0d", entry, read_accepted, due + 1));
        end
        write_index = find_access(1'b1, entry, due);
        read_index  = find_access(1'b0, entry, due);
        if (write_index < 0 || read_index < 0) begin
            fail($sformatf("entry %0d: no write or no read at the macro", entry));
            return;
        end
        if (accesses[write_index].cycle != due + 1 || accesses[read_index].cycle != due + 2) begin
            fail($sformatf("entry %0d: write at the macro in cycle %0d and read in %0d, expected %0d and %0d", entry,
                           accesses[write_index].cycle, accesses[read_index].cycle, due + 1, due + 2));
        end
        if (word_number == 8) begin
            written = {4'b0, accesses[write_index].tag};
        end else begin
            written = accesses[write_index].taps[32*word_number +: 32];
        end
        if (rd_data != written || written != ref_read(entry, word_number)) begin
            fail($sformatf("entry %0d word %0d: read %h, written %h, expected %h", entry, word_number, rd_data,
                           written, ref_read(entry, word_number)));
        end
        $display("mem_tb: entry %0d published in cycle %0d, read accepted in %0d, write at the macro in %0d, read in %0d, word %0d %h",
                 entry, due, read_accepted, accesses[write_index].cycle, accesses[read_index].cycle, word_number, rd_data);
        settle();
    endtask

    // Read a stored entry in the cancel cycle of a restore, triggered by a loss of lock or an errored verdict
    task automatic read_at_cancel(bit by_verdict, logic [18:0] count, int entry, int word_number);
        string        trigger_name;
        int           trigger_cycle;
        int           restore_entry;
        int           read_index;
        int           restore_index;
        logic [31:0]  read_expect_word;
        logic [255:0] restore_expect;

        // Take the restored entry from the look-back rule
        if (int'(look_back) < ref_fill) begin
            restore_entry = (ref_wptr - 1 - int'(look_back) + 128) % 64;
        end else begin
            restore_entry = (ref_wptr - ref_fill + 128) % 64;
        end
        restore_expect   = ref_store_taps[restore_entry];
        read_expect_word = ref_read(entry, word_number);
        if (entry >= ref_fill || entry == restore_entry
                || (word_number < 8 && read_expect_word == restore_expect[32*word_number +: 32])) begin
            fail($sformatf("entry %0d cannot be told apart from the restored entry %0d", entry, restore_entry));
        end

        accesses.delete();
        load_cycle    = -1;
        access_log_on = 1'b1;
        if (by_verdict) begin
            trigger_name = "errored verdict";
            frame(count, "E", 56);
            trigger_cycle = codewords[codewords.size() - 1].last_cycle + 5;
        end else begin
            trigger_name  = "loss of lock";
            trigger_cycle = cyc + 3;
            lose_lock(3);
        end
        while (cyc < trigger_cycle + 1) begin
            idle(1);
        end

        // Ask in the cancel cycle, before the restore read issues
        if (restores_due.size() == 0 || restores_due[restores_due.size() - 1] != trigger_cycle) begin
            fail($sformatf("no restore triggered in cycle %0d", trigger_cycle));
        end
        if (!cancel || u_snap.issue) begin
            fail($sformatf("cycle %0d: cancel %0b and issue %0b, expected 1 and 0", cyc, cancel, u_snap.issue));
        end
        start_read(entry, word_number);
        finish_read();
        settle();
        access_log_on = 1'b0;

        // The read goes to the macro one cycle ahead of the restore read, and both return their own entry
        if (read_accepted != trigger_cycle + 1) begin
            fail($sformatf("read accepted in cycle %0d, expected %0d", read_accepted, trigger_cycle + 1));
        end
        read_index    = find_access(1'b0, entry, trigger_cycle);
        restore_index = find_access(1'b0, restore_entry, trigger_cycle);
        if (read_index < 0 || restore_index < 0) begin
            fail($sformatf("no read of entry %0d or of restored entry %0d at the macro", entry, restore_entry));
            return;
        end
        if (accesses[read_index].cycle != trigger_cycle + 2 || accesses[restore_index].cycle != trigger_cycle + 3) begin
            fail($sformatf("read at the macro in cycle %0d and restore read in %0d, expected %0d and %0d",
                           accesses[read_index].cycle, accesses[restore_index].cycle, trigger_cycle + 2, trigger_cycle + 3));
        end
        if (load_cycle != trigger_cycle + 4 || load_taps != restore_expect) begin
            fail($sformatf("restore loaded in cycle %0d with %h, expected cycle %0d with entry %0d %h", load_cycle,
                           load_taps, trigger_cycle + 4, restore_entry, restore_expect));
        end
        if (read_acked != trigger_cycle + 4 || rd_data != read_expect_word) begin
            fail($sformatf("read acknowledged in cycle %0d with %h, expected cycle %0d with %h", read_acked, rd_data,
                           trigger_cycle + 4, read_expect_word));
        end
        $display("mem_tb: %s in cycle %0d, read of entry %0d accepted in %0d, at the macro in %0d, restore read of entry %0d in %0d",
                 trigger_name, trigger_cycle, entry, read_accepted,
                 accesses[read_index].cycle, restore_entry, accesses[restore_index].cycle);
        $display("mem_tb: restored set loaded in cycle %0d, read word %0d %h acknowledged in %0d", load_cycle,
                 word_number, rd_data, read_acked);
    endtask

    // Order of configuration reads against writes and restores at the snapshot macros
    task automatic run_snapread();
        tap_step   = 8'd5;
        tap_ref    = 3'd4;
        run_length = 8'd0;
        look_back  = 6'd0;
        reads_on   = 1'b0;
        for (int i = 0; i < 8; i++) begin
            tap_default[32*i +: 32] = $urandom;
        end
        idle(4);

        $display("mem_tb: reads asked for in the cycle that writes the entry");
        read_at_publish(19'h00400, 8);
        read_at_publish(19'h00401, 3);
        read_at_publish(19'h00402, 0);
        read_at_publish(19'h00403, 7);
        frame(19'h00404, "CC", 56);
        settle();

        $display("mem_tb: reads accepted in the cancel cycle of a restore");
        look_back = 6'd1;
        read_at_cancel(1'b0, 19'h0, 0, 2);
        look_back = 6'd4;
        read_at_cancel(1'b0, 19'h0, 2, 8);
        run_length = 8'd1;
        look_back  = 6'd0;
        read_at_cancel(1'b1, 19'h00405, 1, 5);
        look_back = 6'd10;
        read_at_cancel(1'b1, 19'h00406, 3, 8);
    endtask

    // Restore, publish and cancel pulses at the outputs, counted apart from the reference
    int restore_pulses = 0;
    int publish_pulses = 0;
    int cancel_pulses  = 0;
    int publish_cycles [$];

    always @(posedge clk) begin
        if (!rst) begin
            restore_pulses += int'(tap_valid & tap_restored);
            publish_pulses += int'(tap_valid & !tap_restored);
            cancel_pulses  += int'(cancel);
            if (tap_valid & !tap_restored) begin
                publish_cycles.push_back(cyc);
            end
        end
    end

    typedef struct {
        int restores;
        int publishes;
        int cancels;
    } pulses_t;

    function automatic pulses_t pulses_now();
        return '{restores: restore_pulses, publishes: publish_pulses, cancels: cancel_pulses};
    endfunction

    // Compare the pulses since a start with the numbers expected
    task automatic expect_pulses(string label, pulses_t start, int restores, int publishes, int cancels);
        pulses_t seen;
        idle(8);
        seen = '{restores: restore_pulses - start.restores, publishes: publish_pulses - start.publishes,
                 cancels: cancel_pulses - start.cancels};
        $display("mem_tb: %s: %0d restores, %0d publishes, %0d cancels", label, seen.restores, seen.publishes,
                 seen.cancels);
        if (seen.restores != restores || seen.publishes != publishes || seen.cancels != cancels) begin
            fail($sformatf("%s: expected %0d restores, %0d publishes and %0d cancels", label, restores, publishes,
                           cancels));
        end
    endtask

    // Send a clean and two errored codewords, with a loss of lock placed against the second errored
    // verdict: -1 a cycle before it, 0 in its cycle, 1 a cycle after it
    task automatic loss_at_verdict(logic [18:0] count, int placement);
        psbd(count);
        send_codeword(56, 1'b1);
        send_codeword(360, 1'b0);
        send_codeword(56, 1'b0);
        lose_lock(5 + placement);
        settle();
    endtask

    // LOSS_HOLD: losses that keep the releases and the working taps but end the run
    task automatic run_hold();
        pulses_t start;
        int      first_entry;

        tap_step   = 8'd3;
        tap_ref    = 3'd4;
        run_length = 8'd2;
        look_back  = 6'd0;
        for (int i = 0; i < 8; i++) begin
            tap_default[32*i +: 32] = $urandom;
        end
        frame(19'h00500, "CC", 56);
        settle();

        $display("mem_tb: LOSS_HOLD 1, loss with a release in progress and one waiting");
        loss_hold = 1'b1;
        start     = pulses_now();
        frame(19'h00501, "CC", 56);
        lose_lock(20);
        settle();
        expect_pulses("held loss", start, 0, 2, 0);

        $display("mem_tb: LOSS_HOLD 1, RUN_LENGTH - 1 errored codewords, a loss, one more errored codeword");
        start = pulses_now();
        frame(19'h00502, "E", 56);
        lose_lock(10);
        idle(20);
        frame(19'h00503, "E", 56);
        settle();
        expect_pulses("run ended by a held loss", start, 0, 0, 0);

        $display("mem_tb: LOSS_HOLD 1, loss a cycle before, in and a cycle after the cycle of a run trigger");
        for (int placement = -1; placement <= 1; placement++) begin
            start = pulses_now();
            loss_at_verdict(19'h00504 + 19'(placement + 1), placement);
            expect_pulses($sformatf("loss at %0d against the run trigger", placement), start,
                          (placement < 0) ? 0 : 1, 1, (placement < 0) ? 0 : 1);
        end

        $display("mem_tb: LOSS_HOLD 1, run trigger in the cycle of a loss cancels a release in progress");
        start = pulses_now();
        psbd(19'h00507);
        send_codeword(360, 1'b1);
        send_codeword(56, 1'b0);
        send_codeword(56, 1'b0);
        lose_lock(5);
        settle();
        expect_pulses("run restore at a held loss", start, 1, 0, 1);

        $display("mem_tb: LOSS_HOLD 0, run trigger in the cycle of a loss");
        loss_hold = 1'b0;
        start     = pulses_now();
        loss_at_verdict(19'h00508, 0);
        expect_pulses("loss and run trigger in one cycle", start, 1, 1, 1);

        // The next release here starts right after the late release's last word, closer than a
        // next lock allows, and both sets are written in release order
        $display("mem_tb: LOSS_HOLD 1, a late release met by the next release");
        loss_hold   = 1'b1;
        run_length  = 8'd0;
        reads_on    = 1'b0;
        start       = pulses_now();
        first_entry = ref_wptr;
        psbd(19'h00509);
        send_codeword(360, 1'b1);
        lose_lock(3);
        psbd(19'h0050a);
        send_codeword(56, 1'b1);
        settle();
        expect_pulses("late and next release", start, 0, 2, 0);
        $display("mem_tb: late release published in cycle %0d, the next one in cycle %0d",
                 publish_cycles[publish_cycles.size() - 2], publish_cycles[publish_cycles.size() - 1]);
        if (publish_cycles[publish_cycles.size() - 1] - publish_cycles[publish_cycles.size() - 2] != 56) begin
            fail("the next release did not follow the late one's last word at once");
        end
        for (int entry = first_entry; entry < first_entry + 2; entry++) begin
            for (int word_number = 0; word_number <= 8; word_number += 8) begin
                start_read(entry % 64, word_number);
                finish_read();
                $display("mem_tb: entry %0d word %0d reads %h", entry % 64, word_number, rd_data);
            end
        end
        reads_on  = 1'b1;
        loss_hold = 1'b0;
    endtask

    // Watchdog
    initial begin
        #200us;
        $display("mem_tb: watchdog expired");
        $display("MEM FAIL");
        $fatal(1, "mem_tb: watchdog");
    end

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("inject=%d", inject));
        void'($urandom(seed));
        $display("mem_tb: test %s, seed %0d", test_name, seed);

        repeat (4) @(negedge clk);
        rst = 1'b0;
        idle(4);

        case (test_name)
            "release":  run_release();
            "restore":  run_restore();
            "full":     run_full();
            "overrun":  run_overrun();
            "gates":    run_gates();
            "snapread": run_snapread();
            "hold":     run_hold();
            default:    fail($sformatf("unknown test %s", test_name));
        endcase

        reads_on = 1'b0;
        idle(10);

        if (releases.size() != 0 || restores_due.size() != 0 || next_verdict != codewords.size()) begin
            fail($sformatf("%0d releases, %0d restores and %0d verdicts left over", releases.size(),
                           restores_due.size(), codewords.size() - next_verdict));
        end
        if (read_phase != READ_IDLE) begin
            fail("snapshot read left open");
        end

        $display("mem_tb: %0d codewords, %0d sets published, %0d restores (%0d default, %0d oldest), %0d releases cancelled",
                 codewords.size(), published, restore_count, default_restores, oldest_restores, cancelled);
        $display("mem_tb: %0d snapshot reads (%0d above the fill count, %0d at a write), %0d zero correlations, %0d saturations",
                 reads_checked, reads_zero, reads_during_write, zero_correlations, saturations);
        if (errors != 0) begin
            $display("MEM FAIL");
            $fatal(1, "mem_tb: %0d errors", errors);
        end
        $display("MEM PASS");
        $finish;
    end

endmodule
