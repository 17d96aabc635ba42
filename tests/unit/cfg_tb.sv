// Configuration path unit testbench

`timescale 1ps / 10fs

module cfg_tb;

    // Clocks
    logic wclk = 1'b0;
    logic fclk = 1'b0;
    logic sclk = 1'b0;

    always #482.25 wclk = !wclk;

    initial begin
        #317.0;
        forever #625.0 fclk = !fclk;
    end

    // Resets and test mode
    logic wrst_n    = 1'b0;
    logic frst_n    = 1'b0;
    logic test_mode = 1'b0;

    // Clock roots and reset synchronizers, wired as in the top level
    logic wclk_root;
    logic fclk_root;

    clock_mux u_wclk_mux (
        .clk_func (wclk),
        .clk_test (sclk),
        .sel_test (test_mode),
        .clk_out  (wclk_root)
    );

    clock_mux u_fclk_mux (
        .clk_func (fclk),
        .clk_test (sclk),
        .sel_test (test_mode),
        .clk_out  (fclk_root)
    );

    logic wrst_in_w;
    logic frst_in_w;
    logic frst_in_f;
    logic wrst_in_f;

    reset_sync u_wrst_sync_w (.clk(wclk_root), .rst_n_in(wrst_n), .test_mode(test_mode), .rst_out(wrst_in_w));
    reset_sync u_frst_sync_w (.clk(wclk_root), .rst_n_in(frst_n), .test_mode(test_mode), .rst_out(frst_in_w));
    reset_sync u_frst_sync_f (.clk(fclk_root), .rst_n_in(frst_n), .test_mode(test_mode), .rst_out(frst_in_f));
    reset_sync u_wrst_sync_f (.clk(fclk_root), .rst_n_in(wrst_n), .test_mode(test_mode), .rst_out(wrst_in_f));

    // Bypass check synchronizer, always in test mode
    logic bypass_rst;

    reset_sync u_bypass_sync (.clk(wclk_root), .rst_n_in(wrst_n), .test_mode(1'b1), .rst_out(bypass_rst));

    // Fabric streams
    logic [31:0] cfg_in_data = '0;
    logic        cfg_in_valid = 1'b0;
    logic        cfg_in_ready;
    logic [31:0] cfg_out_data;
    logic        cfg_out_valid;
    logic        cfg_out_ready = 1'b0;

    // Datapath stubs
    logic [1:0]   stub_hunt_state   = '0;
    logic [5:0]   stub_hunt_offset  = '0;
    logic         stub_hunt_locked  = 1'b0;
    logic         stub_lock_lost    = 1'b0;
    logic         stub_vrd_valid    = 1'b0;
    logic         stub_vrd_clean    = 1'b0;
    logic         stub_restored     = 1'b0;
    logic [18:0]  stub_sfc          = '0;
    logic         stub_sfc_valid    = 1'b0;
    logic [255:0] stub_tap_current  = '0;
    logic [6:0]   stub_snap_fill    = '0;
    logic [5:0]   stub_snap_wptr    = '0;

    // Collisions with the decoder's execute cycle
    bit collide_vrd      = 1'b0;
    bit collide_restored = 1'b0;

    logic vrd_valid_in;
    logic vrd_clean_in;
    logic restored_in;

    assign vrd_valid_in = stub_vrd_valid || (collide_vrd && u_cfgr.exec);
    assign vrd_clean_in = stub_vrd_clean || (collide_vrd && u_cfgr.exec);
    assign restored_in  = stub_restored || (collide_restored && u_cfgr.exec);

    // Losses of lock in the execute cycle of a request, or in the cycle after it
    bit   collide_loss      = 1'b0;
    bit   collide_loss_next = 1'b0;
    logic exec_before       = 1'b0;
    logic lock_lost_in;

    always @(posedge wclk_root) exec_before <= u_cfgr.exec;

    assign lock_lost_in = stub_lock_lost || (collide_loss && u_cfgr.exec) || (collide_loss_next && exec_before);

    // Configuration path under test
    logic        req_wr_valid;
    logic        req_wr_ready;
    logic [45:0] req_wr_data;
    logic        req_rd_valid;
    logic        req_rd_ready;
    logic [45:0] req_rd_data;
    logic        rsp_wr_valid;
    logic        rsp_wr_ready;
    logic [48:0] rsp_wr_data;
    logic        rsp_rd_valid;
    logic        rsp_rd_ready;
    logic [48:0] rsp_rd_data;
    logic        cfg_stop_f;
    logic        cfg_clear_f;
    logic        cfg_stop_w;
    logic        cfg_clear_w;

    cfg_port u_cfgp (
        .clk           (fclk_root),
        .frst          (frst_in_f),
        .wrst          (wrst_in_f),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (cfg_out_ready),
        .cfg_stop      (cfg_stop_f),
        .cfg_clear     (cfg_clear_f),
        .req_valid     (req_wr_valid),
        .req_ready     (req_wr_ready),
        .req_data      (req_wr_data),
        .rsp_valid     (rsp_rd_valid),
        .rsp_ready     (rsp_rd_ready),
        .rsp_data      (rsp_rd_data)
    );

    cfg_fifo #(.WIDTH(46)) u_req_fifo (
        .wr_clk   (fclk_root),
        .wr_stop  (cfg_stop_f),
        .wr_clear (cfg_clear_f),
        .wr_valid (req_wr_valid),
        .wr_ready (req_wr_ready),
        .wr_data  (req_wr_data),
        .rd_clk   (wclk_root),
        .rd_stop  (cfg_stop_w),
        .rd_clear (cfg_clear_w),
        .rd_valid (req_rd_valid),
        .rd_ready (req_rd_ready),
        .rd_data  (req_rd_data)
    );

    cfg_fifo #(.WIDTH(49)) u_rsp_fifo (
        .wr_clk   (wclk_root),
        .wr_stop  (cfg_stop_w),
        .wr_clear (cfg_clear_w),
        .wr_valid (rsp_wr_valid),
        .wr_ready (rsp_wr_ready),
        .wr_data  (rsp_wr_data),
        .rd_clk   (fclk_root),
        .rd_stop  (cfg_stop_f),
        .rd_clear (cfg_clear_f),
        .rd_valid (rsp_rd_valid),
        .rd_ready (rsp_rd_ready),
        .rd_data  (rsp_rd_data)
    );

    logic [16:0]  frame_len;
    logic [9:0]   sync_threshold;
    logic [1:0]   lock_count;
    logic [2:0]   loss_count;
    logic [11:0]  check_limit;
    logic [8:0]   weak_level;
    logic [9:0]   weak_offset;
    logic [8:0]   weak_limit;
    logic [7:0]   run_length;
    logic [5:0]   look_back;
    logic         loss_hold;
    logic [7:0]   tap_step;
    logic [2:0]   tap_ref;
    logic [255:0] tap_default;
    logic         rehunt;
    logic         snap_rd_req;
    logic [5:0]   snap_rd_entry;
    logic [3:0]   snap_rd_word;
    logic         snap_rd_ack = 1'b0;
    logic [31:0]  snap_rd_data = '0;

    cfg_regs u_cfgr (
        .clk            (wclk_root),
        .rst            (wrst_in_w),
        .frst           (frst_in_w),
        .test_mode      (test_mode),
        .cfg_stop       (cfg_stop_w),
        .cfg_clear      (cfg_clear_w),
        .req_valid      (req_rd_valid),
        .req_ready      (req_rd_ready),
        .req_data       (req_rd_data),
        .rsp_valid      (rsp_wr_valid),
        .rsp_ready      (rsp_wr_ready),
        .rsp_data       (rsp_wr_data),
        .frame_len      (frame_len),
        .sync_threshold (sync_threshold),
        .lock_count     (lock_count),
        .loss_count     (loss_count),
        .check_limit    (check_limit),
        .weak_level     (weak_level),
        .weak_offset    (weak_offset),
        .weak_limit     (weak_limit),
        .run_length     (run_length),
        .look_back      (look_back),
        .loss_hold      (loss_hold),
        .tap_step       (tap_step),
        .tap_ref        (tap_ref),
        .tap_default    (tap_default),
        .rehunt         (rehunt),
        .hunt_state     (stub_hunt_state),
        .hunt_offset    (stub_hunt_offset),
        .hunt_locked    (stub_hunt_locked),
        .lock_lost      (lock_lost_in),
        .vrd_valid      (vrd_valid_in),
        .vrd_clean      (vrd_clean_in),
        .restored       (restored_in),
        .sfc            (stub_sfc),
        .sfc_valid      (stub_sfc_valid),
        .tap_current    (stub_tap_current),
        .snap_fill      (stub_snap_fill),
        .snap_wptr      (stub_snap_wptr),
        .snap_rd_req    (snap_rd_req),
        .snap_rd_entry  (snap_rd_entry),
        .snap_rd_word   (snap_rd_word),
        .snap_rd_ack    (snap_rd_ack),
        .snap_rd_data   (snap_rd_data)
    );

    // Snapshot store on the register outputs, so a loss of lock restores or not as LOSS_HOLD says
    logic         store_cancel;
    logic         store_load;
    logic [255:0] store_taps;
    logic         store_restored;
    logic         store_rd_ack;
    logic [31:0]  store_rd_data;
    logic [6:0]   store_fill;
    logic [5:0]   store_wptr;
    int           store_restores = 0;

    snapshot_store u_store (
        .clk          (wclk_root),
        .rst          (wrst_in_w),
        .test_mode    (test_mode),
        .vrd_valid    (1'b0),
        .vrd_clean    (1'b0),
        .lock_lost    (lock_lost_in),
        .run_length   (run_length),
        .look_back    (look_back),
        .loss_hold    (loss_hold),
        .tap_default  (tap_default),
        .publish      (1'b0),
        .publish_taps ('0),
        .publish_tag  ('0),
        .cancel       (store_cancel),
        .restore_load (store_load),
        .restore_taps (store_taps),
        .restored     (store_restored),
        .rd_req       (1'b0),
        .rd_entry     ('0),
        .rd_word      ('0),
        .rd_ack       (store_rd_ack),
        .rd_data      (store_rd_data),
        .fill         (store_fill),
        .wptr         (store_wptr)
    );

    always @(posedge wclk_root) begin
        if (!wrst_in_w && store_restored) store_restores++;
    end

    // The weak compare's offset is 512 - WEAK_LEVEL in every cycle once reset
    logic weak_reset_seen = 1'b0;
    int   weak_offset_cycles = 0;
    int   weak_offset_moved = 0;

    always @(posedge wclk_root) begin
        if (wrst_in_w) begin
            weak_reset_seen <= 1'b1;
        end else if (weak_reset_seen) begin
            weak_offset_cycles++;
            if (weak_level != 9'd48) weak_offset_moved++;
            if (weak_offset !== 10'd512 - {1'b0, weak_level}) begin
                fail($sformatf("weak_offset %0d with WEAK_LEVEL %0d", weak_offset, weak_level));
            end
        end
    end

    // Status codes and register addresses
    localparam logic [3:0] OK          = 4'd0;
    localparam logic [3:0] BAD_ADDRESS = 4'd1;
    localparam logic [3:0] REFUSED     = 4'd2;
    localparam logic [3:0] ABORTED     = 4'd3;

    localparam logic [11:0] A_ID          = 12'h000;
    localparam logic [11:0] A_CTRL        = 12'h001;
    localparam logic [11:0] A_FRAME_LEN   = 12'h002;
    localparam logic [11:0] A_SYNC_CFG    = 12'h003;
    localparam logic [11:0] A_CHECK_CFG   = 12'h004;
    localparam logic [11:0] A_WEAK_CFG    = 12'h005;
    localparam logic [11:0] A_RESTORE_CFG = 12'h006;
    localparam logic [11:0] A_TAP_CFG     = 12'h007;
    localparam logic [11:0] A_TAP_DEFAULT = 12'h010;
    localparam logic [11:0] A_TAP_CURRENT = 12'h018;
    localparam logic [11:0] A_STATUS      = 12'h020;
    localparam logic [11:0] A_EVENTS      = 12'h021;
    localparam logic [11:0] A_CNT_CLEAN   = 12'h022;
    localparam logic [11:0] A_SUPERFRAME  = 12'h026;
    localparam logic [11:0] A_SNAPSHOT    = 12'h400;

    // Error reporting
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR at %t: %s", $realtime, message);
        if (errors >= 20) begin
            $fatal(1, "cfg_tb: too many errors");
        end
    endfunction

    // Reference register model, written from the interface document
    logic [31:0] model_word [0:4095];
    logic [31:0] model_alternatives [int][$];
    logic [15:0] model_counter [4];
    logic [2:0]  model_events;
    logic [18:0] model_superframe;
    int          model_epoch;
    int          expected_rehunts;

    function automatic logic [31:0] write_mask(input logic [11:0] address);
        unique case (address)
            A_FRAME_LEN:   return 32'h0001_FFFF;
            A_SYNC_CFG:    return 32'h0007_33FF;
            A_CHECK_CFG:   return 32'h0000_0FFF;
            A_WEAK_CFG:    return 32'h01FF_01FF;
            A_RESTORE_CFG: return 32'h0000_7FFF;
            A_TAP_CFG:     return 32'h0000_07FF;
            default:       return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic bit is_config(input logic [11:0] address);
        return (address >= A_FRAME_LEN && address <= A_TAP_CFG)
               || (address >= A_TAP_DEFAULT && address < A_TAP_CURRENT);
    endfunction

    function automatic bit frame_len_ok(input logic [31:0] value);
        int length;
        length = int'(value[16:0]);
        return length >= 364 && (((length - 4) % 360) == 0 || ((length - 4) % 360) >= 56);
    endfunction

    function automatic bit sync_cfg_ok(input logic [31:0] value);
        return value[13:12] != 0 && value[18:16] != 0;
    endfunction

    function automatic bit value_ok(input logic [11:0] address, input logic [31:0] value);
        if (address == A_FRAME_LEN) return frame_len_ok(value);
        if (address == A_SYNC_CFG)  return sync_cfg_ok(value);
        return 1'b1;
    endfunction

    function automatic void model_reset();
        for (int index = 0; index < 4096; index++) model_word[index] = '0;
        model_word[A_FRAME_LEN]   = 32'd129600;
        model_word[A_SYNC_CFG]    = (32'd2 << 16) | (32'd1 << 12) | 32'd32;
        model_word[A_CHECK_CFG]   = 32'd64;
        model_word[A_WEAK_CFG]    = (32'd8 << 16) | 32'd48;
        model_word[A_RESTORE_CFG] = 32'd4;
        model_word[A_TAP_CFG]     = (32'd4 << 8) | 32'd1;
        model_alternatives.delete();
        for (int index = 0; index < 4; index++) model_counter[index] = '0;
        model_events     = '0;
        model_superframe = '0;
    endfunction

    function automatic logic [31:0] snapshot_value(input logic [5:0] entry, input logic [3:0] word);
        if ({1'b0, entry} >= stub_snap_fill) return '0;
        return {entry, word, 22'(int'(entry) * 977 + int'(word) * 131 + 5)};
    endfunction

    function automatic logic [31:0] status_value();
        return {10'd0, stub_snap_wptr, stub_snap_fill, stub_hunt_offset, stub_hunt_state, stub_hunt_locked};
    endfunction

    // Work out the expected response of a request and apply it to the model
    typedef struct packed {
        logic        write;
        logic [18:0] reserved;
        logic [11:0] address;
        logic [31:0] data;
    } request_t;

    function automatic void model_execute(input request_t request, output logic [3:0] status,
                                          output logic [31:0] data, output bit uncertain);
        logic [11:0] address;
        address   = request.address;
        status    = OK;
        data      = '0;
        uncertain = 1'b0;
        if (request.reserved != '0) begin
            status = BAD_ADDRESS;
        end else if (address[11:10] == 2'b01) begin
            if (address[3:0] > 4'd8 || request.write) status = BAD_ADDRESS;
            else data = snapshot_value(address[9:4], address[3:0]);
        end else if (address == A_ID) begin
            if (request.write) status = BAD_ADDRESS;
            else data = 32'h4653_0002;
        end else if (address == A_CTRL) begin
            if (request.write && request.data[0]) expected_rehunts++;
        end else if (is_config(address)) begin
            if (request.write) begin
                if (!value_ok(address, request.data)) begin
                    status = REFUSED;
                    if (address == A_FRAME_LEN) model_events[0] = 1'b1;
                end else begin
                    model_word[address] = request.data & write_mask(address);
                    model_alternatives.delete(int'(address));
                end
            end else begin
                data      = model_word[address];
                uncertain = model_alternatives.exists(int'(address));
            end
        end else if (address >= A_TAP_CURRENT && address < A_STATUS) begin
            if (request.write) status = BAD_ADDRESS;
            else data = stub_tap_current[32 * address[2:0] +: 32];
        end else if (address == A_STATUS) begin
            if (request.write) status = BAD_ADDRESS;
            else data = status_value();
        end else if (address == A_EVENTS) begin
            if (request.write) model_events = model_events & ~request.data[2:0];
            else data = {29'd0, model_events};
        end else if (address >= A_CNT_CLEAN && address < A_SUPERFRAME) begin
            if (request.write) model_counter[2'(address - A_CNT_CLEAN)] = '0;
            else data = {16'd0, model_counter[2'(address - A_CNT_CLEAN)]};
        end else if (address == A_SUPERFRAME) begin
            if (request.write) status = BAD_ADDRESS;
            else data = {13'd0, model_superframe};
        end else begin
            status = BAD_ADDRESS;
        end
    endfunction

    // A write lost in an fclk reset may or may not have been done
    function automatic void add_uncertain(input request_t request);
        if (!request.write) return;
        if (request.reserved != '0) return;
        if (is_config(request.address)) begin
            if (value_ok(request.address, request.data)) begin
                model_alternatives[int'(request.address)].push_back(request.data & write_mask(request.address));
            end
        end else if (request.address == A_CTRL || request.address == A_EVENTS
                     || (request.address >= A_CNT_CLEAN && request.address < A_SUPERFRAME)) begin
            $fatal(1, "cfg_tb: a write with side effects was in flight at an fclk reset");
        end
    endfunction

    // Fabric model: sender, receiver and path reset bookkeeping
    typedef struct {
        request_t request;
        int       epoch;
    } sent_t;

    request_t send_queue [$];
    sent_t    sent_queue [$];
    request_t current;
    bit       have_current = 1'b0;
    int       in_word = 0;
    int       out_word = 0;
    logic [31:0] out_first;
    int       in_gap_percent = 0;
    int       out_stall_percent = 0;
    bit       hold_word1 = 1'b0;
    bit       hold_out_word1 = 1'b0;

    int       path_resets = 0;
    bit       stop_seen = 1'b0;
    bit       wrst_seen = 1'b0;
    bit       wrst_in_epoch [int];
    bit       aborted_in_epoch [int];
    int       responses = 0;
    int       aborted_responses = 0;
    int       fabric_cycle = 0;
    int       fabric_reset_delay = 0;
    int       frst_low_edges = 100;

    function automatic void model_advance(input int epoch);
        for (int index = model_epoch + 1; index <= epoch; index++) begin
            if (wrst_in_epoch.exists(index) && wrst_in_epoch[index]) model_reset();
        end
        if (epoch > model_epoch) model_epoch = epoch;
    endfunction

    function automatic void check_response(input logic [31:0] word0, input logic [31:0] word1);
        sent_t       sent;
        logic [3:0]  status;
        logic [31:0] data;
        bit          uncertain;
        bit          matched;
        logic [31:0] alternatives [$];

        responses++;
        if (word1[27:13] != '0) fail($sformatf("response word 1 %h has nonzero bits 27:13", word1));
        if (sent_queue.size() == 0) begin
            fail($sformatf("response %h %h without a request", word0, word1));
            return;
        end
        sent = sent_queue.pop_front();

        if (word1[31:28] == ABORTED) begin
            aborted_responses++;
            if (word0 != '0 || word1[12:0] != '0) fail($sformatf("ABORTED response %h %h is not all zero", word0, word1));
            if (sent.epoch >= path_resets) fail("ABORTED response to a request sent after the last path reset");
            aborted_in_epoch[sent.epoch] = 1'b1;
            return;
        end

        if (aborted_in_epoch.exists(sent.epoch)) fail("normal response after an ABORTED one from the same reset");
        model_advance(sent.epoch);
        model_execute(sent.request, status, data, uncertain);

        if (word1[12] != sent.request.write || word1[11:0] != sent.request.address) begin
            fail($sformatf("response header %h does not echo request %h", word1, sent.request));
        end
        if (word1[31:28] != status) begin
            fail($sformatf("request %h: status %0d, expected %0d", sent.request, word1[31:28], status));
        end else if (uncertain) begin
            alternatives = model_alternatives[int'(sent.request.address)];
            matched = (word0 == data);
            foreach (alternatives[index]) begin
                if (word0 == alternatives[index]) matched = 1'b1;
            end
            if (!matched) fail($sformatf("request %h: read %h, neither old nor written value", sent.request, word0));
            model_word[sent.request.address] = word0;
            model_alternatives.delete(int'(sent.request.address));
        end else if (word0 != data) begin
            fail($sformatf("request %h: read %h, expected %h", sent.request, word0, data));
        end
    endfunction

    always @(posedge fclk_root) begin
        bit fire;
        bit present;

        fabric_cycle++;

        // Count path resets when the fabric side leaves stop
        if (stop_seen && !cfg_stop_f) begin
            path_resets++;
            wrst_in_epoch[path_resets] = wrst_seen;
            wrst_seen = 1'b0;
        end
        stop_seen = cfg_stop_f;

        // The fabric enters its own reset up to 3 cycles after frst_n falls
        if (frst_n) begin
            frst_low_edges = 0;
        end else begin
            if (frst_low_edges == 0) fabric_reset_delay = $urandom_range(3, 0);
            frst_low_edges++;
        end

        if (!frst_n && frst_low_edges > fabric_reset_delay) begin
            // The fabric is reset with frst_n and forgets its requests
            if (have_current) add_uncertain(current);
            foreach (sent_queue[index]) add_uncertain(sent_queue[index].request);
            sent_queue.delete();
            have_current = 1'b0;
            in_word      = 0;
            out_word     = 0;
            cfg_in_valid  <= 1'b0;
            cfg_out_ready <= 1'b0;
        end else begin
            // Request stream
            fire    = cfg_in_valid && cfg_in_ready;
            present = cfg_in_valid && !fire;
            if (fire) begin
                if (in_word == 1) begin
                    sent_queue.push_back('{request: current, epoch: path_resets});
                    have_current = 1'b0;
                    in_word      = 0;
                end else begin
                    in_word = 1;
                end
            end
            if (!present) begin
                if (!have_current && send_queue.size() != 0) begin
                    current      = send_queue.pop_front();
                    have_current = 1'b1;
                end
                present = have_current && !(in_word == 1 && hold_word1)
                          && ($urandom_range(99, 0) >= in_gap_percent);
            end
            cfg_in_valid <= present;
            cfg_in_data  <= (in_word == 0) ? {current.write, current.reserved, current.address} : current.data;

            // Response stream
            if (cfg_out_valid && cfg_out_ready) begin
                if (out_word == 0) begin
                    out_first = cfg_out_data;
                    out_word  = 1;
                end else begin
                    check_response(out_first, cfg_out_data);
                    out_word = 0;
                end
            end
            cfg_out_ready <= !(out_word == 1 && hold_out_word1) && ($urandom_range(99, 0) >= out_stall_percent);
        end
    end

    always @(negedge wrst_n) wrst_seen = 1'b1;

    // Snapshot store stand-in
    int snap_delay_max = 4;
    int snap_wait = -1;
    int snap_reads = 0;

    always @(posedge wclk_root) begin
        snap_rd_ack <= 1'b0;
        if (wrst_in_w) begin
            snap_wait = -1;
        end else if (snap_rd_req && !snap_rd_ack) begin
            if (snap_wait < 0) snap_wait = $urandom_range(snap_delay_max, 1);
            snap_wait--;
            if (snap_wait == 0) begin
                snap_rd_ack  <= 1'b1;
                snap_rd_data <= snapshot_value(snap_rd_entry, snap_rd_word);
                snap_wait = -1;
                snap_reads++;
            end
        end
    end

    // Stub events counted into the model
    int rehunts = 0;

    always @(posedge wclk_root) begin
        if (!wrst_in_w) begin
            if (vrd_valid_in && vrd_clean_in)  model_counter[0]++;
            if (vrd_valid_in && !vrd_clean_in) model_counter[1]++;
            if (restored_in)    model_counter[2]++;
            if (lock_lost_in)   model_counter[3]++;
            if (restored_in)    model_events[2] = 1'b1;
            if (lock_lost_in)   model_events[1] = 1'b1;
            if (stub_sfc_valid) model_superframe = stub_sfc;
            if (rehunt) rehunts++;
        end
    end

    // Interface monitors
    logic        snap_req_last = 1'b0;
    logic        snap_ack_last = 1'b0;
    logic [9:0]  snap_addr_last;

    always @(posedge wclk_root) begin
        if (!wrst_in_w) begin
            if (snap_req_last && !snap_ack_last && !snap_rd_req) fail("snapshot request dropped before its acknowledge");
            if (snap_req_last && !snap_ack_last && {snap_rd_entry, snap_rd_word} != snap_addr_last) fail("snapshot request changed before its acknowledge");
            if (snap_rd_req && snap_rd_word > 4'd8) fail("snapshot word above 8 requested");
            if (snap_rd_ack && !snap_req_last) fail("stand-in error: acknowledge without request");
        end
        snap_req_last  <= snap_rd_req;
        snap_ack_last  <= snap_rd_ack;
        snap_addr_last <= {snap_rd_entry, snap_rd_word};
        if (rehunt && (wrst_in_w || frst_in_w)) fail("rehunt pulse during reset");
    end

    // Pushes and pops never happen while either domain clears
    always @(posedge fclk_root) begin
        if ((cfg_clear_f || cfg_clear_w) && ((req_wr_valid && req_wr_ready) || (rsp_rd_valid && rsp_rd_ready))) begin
            fail("fclk transfer while a FIFO side clears");
        end
        if (cfg_clear_f && !cfg_stop_w) fail("fclk clears while wclk has not stopped");
    end

    always @(posedge wclk_root) begin
        if ((cfg_clear_f || cfg_clear_w) && ((req_rd_valid && req_rd_ready) || (rsp_wr_valid && rsp_wr_ready))) begin
            fail("wclk transfer while a FIFO side clears");
        end
        if (cfg_clear_w && !cfg_stop_f) fail("wclk clears while fclk has not stopped");
    end

    // FIFO scoreboards: every pop returns the oldest live push, never a stale entry
    logic [45:0] req_live [$];
    logic [48:0] rsp_live [$];

    always @(posedge fclk_root) begin
        if (cfg_clear_f || cfg_clear_w) req_live.delete();
        else if (req_wr_valid && req_wr_ready) req_live.push_back(req_wr_data);
        if (cfg_clear_f || cfg_clear_w) begin
            rsp_live.delete();
        end else if (rsp_rd_valid && rsp_rd_ready) begin
            if (rsp_live.size() == 0) fail("response FIFO popped with nothing live in it");
            else if (rsp_live.pop_front() != rsp_rd_data) fail("response FIFO popped the wrong entry");
        end
    end

    always @(posedge wclk_root) begin
        if (cfg_clear_f || cfg_clear_w) rsp_live.delete();
        else if (rsp_wr_valid && rsp_wr_ready) rsp_live.push_back(rsp_wr_data);
        if (cfg_clear_f || cfg_clear_w) begin
            req_live.delete();
        end else if (req_rd_valid && req_rd_ready) begin
            if (req_live.size() == 0) fail("request FIFO popped with nothing live in it");
            else if (req_live.pop_front() != req_rd_data) fail("request FIFO popped the wrong entry");
        end
    end

    // Response data holds while it waits for ready
    logic        out_wait = 1'b0;
    logic [31:0] out_wait_data;

    always @(posedge fclk_root) begin
        if (frst_n && out_wait && cfg_out_valid && cfg_out_data != out_wait_data) fail("cfg_out_data changed while waiting");
        out_wait      <= cfg_out_valid && !cfg_out_ready;
        out_wait_data <= cfg_out_data;
        if (cfg_out_valid && cfg_stop_f) fail("cfg_out_valid during stop");
        if (cfg_in_ready && cfg_stop_f) fail("cfg_in_ready during stop");
    end

    // Reset timing at the ports
    int since_fall_f = 0;
    int since_rise_f = 1000;
    int since_rise_w = 1000;
    int stop_rise_max = 0;
    int stop_fall_max = 0;
    int wrst_fall_max = 0;
    bit stop_f_last = 1'b0;
    bit wrst_in_w_last = 1'b0;

    always @(posedge fclk_root) begin
        if (!wrst_n || !frst_n) begin
            since_rise_f = 0;
            since_fall_f++;
        end else begin
            since_rise_f++;
            since_fall_f = 0;
        end
        if (since_fall_f >= 3 && (cfg_in_ready || cfg_out_valid)) fail("configuration port active 3 fclk cycles into a reset");
        if (cfg_stop_f && !stop_f_last && (!wrst_n || !frst_n)) begin
            if (since_fall_f > stop_rise_max) stop_rise_max = since_fall_f;
        end
        if (!cfg_stop_f && stop_f_last) begin
            if (since_rise_f > stop_fall_max) stop_fall_max = since_rise_f;
            if (since_rise_f > 12) fail($sformatf("fclk stop ended %0d cycles after the resets rose", since_rise_f));
        end
        stop_f_last = cfg_stop_f;
    end

    always @(posedge wclk_root) begin
        if (!wrst_n) since_rise_w = 0;
        else since_rise_w++;
        if (!wrst_in_w && wrst_in_w_last) begin
            if (since_rise_w > wrst_fall_max) wrst_fall_max = since_rise_w;
            if (since_rise_w > 5) fail($sformatf("wclk reset ended %0d cycles after wrst_n rose", since_rise_w));
        end
        wrst_in_w_last = wrst_in_w;
    end

    // Each synchronizer output follows its pin two clock edges later
    logic [1:0] wrst_pin_w = '0;
    logic [1:0] frst_pin_w = '0;
    logic [1:0] wrst_pin_f = '0;
    logic [1:0] frst_pin_f = '0;

    always @(posedge wclk_root) begin
        if (fabric_cycle > 4) begin
            if (wrst_in_w != wrst_pin_w[1]) fail("wclk copy of wrst_n is not two wclk edges behind the pin");
            if (frst_in_w != frst_pin_w[1]) fail("wclk copy of frst_n is not two wclk edges behind the pin");
        end
        wrst_pin_w = {wrst_pin_w[0], !wrst_n};
        frst_pin_w = {frst_pin_w[0], !frst_n};
    end

    always @(posedge fclk_root) begin
        if (fabric_cycle > 4) begin
            if (wrst_in_f != wrst_pin_f[1]) fail("fclk copy of wrst_n is not two fclk edges behind the pin");
            if (frst_in_f != frst_pin_f[1]) fail("fclk copy of frst_n is not two fclk edges behind the pin");
        end
        wrst_pin_f = {wrst_pin_f[0], !wrst_n};
        frst_pin_f = {frst_pin_f[0], !frst_n};
    end

    // Test mode bypasses the synchronizer
    always @(wrst_n or bypass_rst) begin
        #1;
        if (bypass_rst != !wrst_n) fail("reset synchronizer not bypassed in test mode");
    end

    // Coverage of the path state when a reset stops each domain
    int coverage_hits [string];

    function automatic void cover_hit(input string name, input bit condition);
        if (!coverage_hits.exists(name)) coverage_hits[name] = 0;
        if (condition) coverage_hits[name]++;
    endfunction

    function automatic logic [2:0] req_wr_stage1();
        return {u_req_fifo.g_sync[2].u_wr_ptr_sync.stage1, u_req_fifo.g_sync[1].u_wr_ptr_sync.stage1,
                u_req_fifo.g_sync[0].u_wr_ptr_sync.stage1};
    endfunction

    function automatic logic [2:0] req_rd_stage1();
        return {u_req_fifo.g_sync[2].u_rd_ptr_sync.stage1, u_req_fifo.g_sync[1].u_rd_ptr_sync.stage1,
                u_req_fifo.g_sync[0].u_rd_ptr_sync.stage1};
    endfunction

    function automatic logic [2:0] rsp_wr_stage1();
        return {u_rsp_fifo.g_sync[2].u_wr_ptr_sync.stage1, u_rsp_fifo.g_sync[1].u_wr_ptr_sync.stage1,
                u_rsp_fifo.g_sync[0].u_wr_ptr_sync.stage1};
    endfunction

    function automatic logic [2:0] rsp_rd_stage1();
        return {u_rsp_fifo.g_sync[2].u_rd_ptr_sync.stage1, u_rsp_fifo.g_sync[1].u_rd_ptr_sync.stage1,
                u_rsp_fifo.g_sync[0].u_rd_ptr_sync.stage1};
    endfunction

    string reset_kind = "";

    // An fclk pointer is always in the wclk first stage by the next fclk
    // edge, so its "before sync" state is only seen from wclk.
    function automatic void cover_fifos(input string domain);
        string prefix;
        prefix = {reset_kind, " ", domain, " "};
        if (domain == "wclk") begin
            cover_hit({prefix, "req push before sync"}, u_req_fifo.wr_gray != req_wr_stage1());
            cover_hit({prefix, "rsp pop before sync"},  u_rsp_fifo.rd_gray != rsp_rd_stage1());
        end
        cover_hit({prefix, "req push in sync"},     req_wr_stage1() != u_req_fifo.wr_gray_sync);
        cover_hit({prefix, "req entry unpopped"},   u_req_fifo.wr_gray_sync != u_req_fifo.rd_gray);
        cover_hit({prefix, "req pop before sync"},  u_req_fifo.rd_gray != req_rd_stage1());
        cover_hit({prefix, "req pop in sync"},      req_rd_stage1() != u_req_fifo.rd_gray_sync);
        cover_hit({prefix, "rsp push before sync"}, u_rsp_fifo.wr_gray != rsp_wr_stage1());
        cover_hit({prefix, "rsp push in sync"},     rsp_wr_stage1() != u_rsp_fifo.wr_gray_sync);
        cover_hit({prefix, "rsp entry unpopped"},   u_rsp_fifo.wr_gray_sync != u_rsp_fifo.rd_gray);
        cover_hit({prefix, "rsp pop in sync"},      rsp_rd_stage1() != u_rsp_fifo.rd_gray_sync);
    endfunction

    bit stop_w_cover_last = 1'b0;
    bit stop_f_cover_last = 1'b0;

    always @(posedge wclk_root) begin
        if (reset_kind != "" && cfg_stop_w && !stop_w_cover_last) begin
            cover_fifos("wclk");
            cover_hit({reset_kind, " decoder busy"},         u_cfgr.state != 0);
            cover_hit({reset_kind, " decoder executing"},    u_cfgr.state == 3);
            cover_hit({reset_kind, " decoder in snapshot"},  u_cfgr.state == 4);
            cover_hit({reset_kind, " decoder checking length"}, u_cfgr.state == 2);
        end
        stop_w_cover_last = cfg_stop_w;
    end

    always @(posedge fclk_root) begin
        if (reset_kind != "" && cfg_stop_f && !stop_f_cover_last) begin
            cover_fifos("fclk");
            cover_hit({reset_kind, " request half received"}, u_cfgp.in_second);
            cover_hit({reset_kind, " response half sent"},    u_cfgp.out_full && u_cfgp.out_second);
        end
        stop_f_cover_last = cfg_stop_f;
    end

    // Sequence tasks
    task automatic send(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [18:0] reserved = '0);
        send_queue.push_back('{write: write, reserved: reserved, address: address, data: data});
    endtask

    task automatic drain(input string label);
        int cycles;
        cycles = 0;
        while (send_queue.size() != 0 || have_current || sent_queue.size() != 0 || out_word != 0) begin
            @(posedge fclk_root);
            cycles++;
            if (cycles > 20000) begin
                fail($sformatf("%s: traffic did not drain (%0d to send, %0d waiting)", label, send_queue.size(), sent_queue.size()));
                $fatal(1, "cfg_tb: stalled");
            end
        end
        repeat (4) @(posedge wclk_root);
    endtask

    // Write RESTORE_CFG with a loss of lock in the write's execute cycle or in the cycle after it
    task automatic loss_at_write(input logic [31:0] value, input bit next_cycle, input int restores,
                                 input string label);
        int restores_before;
        drain({label, ", before the write"});
        restores_before   = store_restores;
        collide_loss      = !next_cycle;
        collide_loss_next = next_cycle;
        send(1'b1, A_RESTORE_CFG, value);
        drain(label);
        collide_loss      = 1'b0;
        collide_loss_next = 1'b0;
        repeat (12) @(posedge wclk_root);
        $display("cfg_tb: %s: %0d restores", label, store_restores - restores_before);
        if (store_restores - restores_before != restores) begin
            fail($sformatf("%s: %0d restores, expected %0d", label, store_restores - restores_before, restores));
        end
    endtask

    task automatic check_fields(input string label);
        logic [31:0] word;
        word = model_word[A_FRAME_LEN];
        if (frame_len != word[16:0]) fail($sformatf("%s: frame_len %0d, expected %0d", label, frame_len, word[16:0]));
        word = model_word[A_SYNC_CFG];
        if ({loss_count, lock_count, sync_threshold} != {word[18:16], word[13:12], word[9:0]}) fail({label, ": SYNC_CFG fields"});
        word = model_word[A_CHECK_CFG];
        if (check_limit != word[11:0]) fail({label, ": check_limit"});
        word = model_word[A_WEAK_CFG];
        if ({weak_limit, weak_level} != {word[24:16], word[8:0]}) fail({label, ": WEAK_CFG fields"});
        word = model_word[A_RESTORE_CFG];
        if ({loss_hold, look_back, run_length} != word[14:0]) fail({label, ": RESTORE_CFG fields"});
        word = model_word[A_TAP_CFG];
        if ({tap_ref, tap_step} != word[10:0]) fail({label, ": TAP_CFG fields"});
        for (int index = 0; index < 8; index++) begin
            if (tap_default[32 * index +: 32] != model_word[int'(A_TAP_DEFAULT) + index]) fail($sformatf("%s: tap_default word %0d", label, index));
        end
        if (rehunts != expected_rehunts) fail($sformatf("%s: %0d rehunt pulses, expected %0d", label, rehunts, expected_rehunts));
    endtask

    task automatic read_all_config();
        for (int address = A_FRAME_LEN; address <= A_TAP_CFG; address++) send(1'b0, 12'(address), '0);
        for (int index = 0; index < 8; index++) send(1'b0, A_TAP_DEFAULT + 12'(index), '0);
    endtask

    function automatic logic [31:0] random_value(input logic [11:0] address);
        int length;
        logic [31:0] value;
        value = $urandom();
        if (address == A_FRAME_LEN) begin
            length = 364 + 360 * $urandom_range(300, 0) + (($urandom_range(1, 0) == 1) ? 0 : $urandom_range(359, 56));
            if (length > 131071) length = 364;
            value = {15'($urandom_range(32767, 0)), 17'(length)};
        end else if (address == A_SYNC_CFG) begin
            value[13:12] = 2'($urandom_range(3, 1));
            value[18:16] = 3'($urandom_range(7, 1));
        end
        return value;
    endfunction

    // Requests whose outcome is known even if an fclk reset loses them
    task automatic send_safe_random();
        int choice;
        logic [11:0] address;
        choice = $urandom_range(99, 0);
        if (choice < 35) begin
            address = A_TAP_DEFAULT + 12'($urandom_range(7, 0));
            send(1'b1, address, $urandom());
        end else if (choice < 50) begin
            address = 12'($urandom_range(int'(A_TAP_CFG), int'(A_FRAME_LEN)));
            send(1'b1, address, random_value(address));
        end else if (choice < 55) begin
            send(1'b1, A_SYNC_CFG, $urandom() & ~32'h0000_3000);
        end else if (choice < 70) begin
            address = 12'($urandom_range(int'(A_TAP_CFG), int'(A_ID)));
            if (address == A_CTRL) address = A_ID;
            send(1'b0, address, '0);
        end else if (choice < 78) begin
            send(1'b0, A_TAP_DEFAULT + 12'($urandom_range(15, 0)), '0);
        end else if (choice < 86) begin
            send(1'b0, A_SNAPSHOT + {2'b00, 6'($urandom_range(63, 0)), 4'($urandom_range(8, 0))}, '0);
        end else if (choice < 92) begin
            send(1'b0, A_STATUS + 12'($urandom_range(6, 0)), '0);
        end else if (choice < 96) begin
            send($urandom_range(1, 0) == 1, 12'($urandom_range(4095, 39)), $urandom());
        end else begin
            send(1'b1, A_TAP_DEFAULT, $urandom(), 19'($urandom_range(524287, 1)));
        end
    endtask

    // Drive the reset pins; edges fall between clock edges
    task automatic pulse_resets(input string kind, input int length_ps);
        if (kind == "wrst") begin
            wrst_n = 1'b0;
            #(length_ps);
            wrst_n = 1'b1;
        end else if (kind == "frst") begin
            frst_n = 1'b0;
            #(length_ps);
            frst_n = 1'b1;
        end else begin
            wrst_n = 1'b0;
            frst_n = 1'b0;
            #(length_ps);
            wrst_n = 1'b1;
            frst_n = 1'b1;
        end
    endtask

    task automatic wait_first_accept(input string label, output int cycles);
        int start;
        start = fabric_cycle;
        while (in_word != 1 && sent_queue.size() == 0) begin
            @(posedge fclk_root);
            if (fabric_cycle - start > 1000) begin
                fail({label, ": first request never accepted"});
                $fatal(1, "cfg_tb: stalled");
            end
        end
        cycles = fabric_cycle - start;
    endtask

    task automatic wait_path_ready();
        int cycles;
        cycles = 0;
        do begin
            @(posedge fclk_root);
            cycles++;
        end while ((cfg_stop_f || cfg_stop_w) && cycles < 100);
        if (cycles >= 100) fail("configuration path stayed in reset");
    endtask

    // Reset sweep: a reset of each kind, at the minimum length, at every
    // offset from a burst of traffic on a grid finer than both clocks
    task automatic reset_sweep(input string kind, input int count, input int step_ps);
        for (int iteration = 0; iteration < count; iteration++) begin
            in_gap_percent    = $urandom_range(40, 0);
            out_stall_percent = (iteration % 3 == 0) ? 85 : $urandom_range(50, 0);
            snap_delay_max    = (iteration % 4 == 0) ? 30 : 4;
            repeat (10) send_safe_random();
            #(5000 + iteration * step_ps + 0.37);
            reset_kind = kind;
            pulse_resets(kind, (iteration % 5 == 0) ? 20000 + $urandom_range(20000, 0) : 20000);
            wait_path_ready();
            reset_kind = "";
            out_stall_percent = 10;
            drain({kind, " sweep"});
            read_all_config();
            send(1'b0, A_ID, '0);
            drain({kind, " sweep readback"});
            check_fields({kind, " sweep"});
        end
    endtask

    // Test sequence
    int first_access_cycles;
    int refused_count;

    initial begin
        $timeformat(-9, 3, " ns", 12);
        model_reset();
        model_epoch      = 0;
        expected_rehunts = 0;

        // Power-on: both resets low, a request waiting for the first ready cycle
        $display("cfg_tb: power-on reset");
        send(1'b0, A_ID, '0);
        #(30000.13);
        wrst_n = 1'b1;
        frst_n = 1'b1;
        wait_first_accept("power-on", first_access_cycles);
        if (first_access_cycles > 12) fail("first request after power-on accepted late");
        drain("power-on");
        if (frame_len != 17'd129600 || sync_threshold != 10'd32 || lock_count != 2'd1 || loss_count != 3'd2
            || check_limit != 12'd64 || weak_level != 9'd48 || weak_limit != 9'd8 || run_length != 8'd4
            || look_back != 6'd0 || loss_hold || tap_step != 8'd1 || tap_ref != 3'd4 || tap_default != '0 || rehunt) begin
            fail("register fields are not at their reset values");
        end
        $display("cfg_tb: first request accepted %0d fclk cycles after the resets rose", first_access_cycles);

        // Every listed register at its reset value
        $display("cfg_tb: reset values");
        stub_tap_current = {8{$urandom()}};
        stub_hunt_state  = 2'd2;
        stub_hunt_offset = 6'd37;
        stub_hunt_locked = 1'b1;
        stub_snap_fill   = 7'd23;
        stub_snap_wptr   = 6'd23;
        for (int address = 0; address <= 12'h026; address++) send(1'b0, 12'(address), '0);
        drain("reset values");
        check_fields("reset values");

        // Write and read back every writable register
        $display("cfg_tb: register writes");
        for (int pass = 0; pass < 4; pass++) begin
            for (int address = A_FRAME_LEN; address <= A_TAP_CFG; address++) begin
                send(1'b1, 12'(address), random_value(12'(address)));
                send(1'b0, 12'(address), '0);
            end
            for (int index = 0; index < 8; index++) begin
                send(1'b1, A_TAP_DEFAULT + 12'(index), $urandom());
                send(1'b0, A_TAP_DEFAULT + 12'(index), '0);
            end
            drain("register writes");
            check_fields("register writes");
        end

        // Refused values
        $display("cfg_tb: refused values");
        begin
            int lengths [] = '{0, 3, 4, 363, 364, 365, 419, 420, 723, 724, 725, 779, 780, 129600, 129601,
                               131044, 131045, 131071, 131064, 131063, 131043};
            refused_count = 0;
            foreach (lengths[index]) begin
                send(1'b1, A_FRAME_LEN, 32'(lengths[index]));
                send(1'b0, A_FRAME_LEN, '0);
                send(1'b0, A_EVENTS, '0);
                send(1'b1, A_EVENTS, 32'h1);
                if (!frame_len_ok(32'(lengths[index]))) refused_count++;
            end
            for (int index = 0; index < 300; index++) begin
                send(1'b1, A_FRAME_LEN, $urandom() & ((index % 2 == 0) ? 32'hFFFF_FFFF : 32'h0000_0FFF));
                if (index % 10 == 0) send(1'b0, A_EVENTS, '0);
            end
            send(1'b0, A_FRAME_LEN, '0);
            send(1'b0, A_EVENTS, '0);
            send(1'b1, A_EVENTS, 32'h7);
            send(1'b0, A_EVENTS, '0);
            for (int lock = 0; lock < 4; lock++) begin
                for (int loss = 0; loss < 8; loss++) begin
                    send(1'b1, A_SYNC_CFG, 32'($urandom_range(1023, 0)) | (32'(lock) << 12) | (32'(loss) << 16) | 32'hFFF8_CC00);
                    send(1'b0, A_SYNC_CFG, '0);
                end
            end
            send(1'b0, A_EVENTS, '0);
            drain("refused values");
            check_fields("refused values");
            $display("cfg_tb: %0d of %0d listed frame lengths refused", refused_count, lengths.size());
        end

        // Bad addresses, read-only registers and reserved header bits
        $display("cfg_tb: bad addresses");
        for (int address = 12'h008; address < 12'h010; address++) begin
            send(1'b0, 12'(address), '0);
            send(1'b1, 12'(address), $urandom());
        end
        for (int address = 12'h027; address < 12'h400; address += 7) begin
            send(1'b0, 12'(address), '0);
            send(1'b1, 12'(address), $urandom());
        end
        for (int address = 12'h800; address <= 12'hFFF; address += 61) send(1'b0, 12'(address), '0);
        send(1'b0, 12'hFFF, '0);
        for (int word = 9; word < 16; word++) send(1'b0, A_SNAPSHOT + 12'(word), '0);
        send(1'b0, 12'h7F9, '0);
        begin
            logic [11:0] read_only [] = '{A_ID, A_STATUS, A_SUPERFRAME, A_TAP_CURRENT, A_TAP_CURRENT + 12'd7,
                                          A_SNAPSHOT, 12'h7F8};
            foreach (read_only[index]) begin
                send(1'b1, read_only[index], $urandom());
                send(1'b0, read_only[index], '0);
            end
        end
        for (int bit_index = 12; bit_index < 31; bit_index++) begin
            send(1'b1, A_TAP_DEFAULT + 12'(bit_index % 8), $urandom(), 19'(1 << (bit_index - 12)));
            send(1'b0, A_TAP_DEFAULT + 12'(bit_index % 8), '0, 19'(1 << (bit_index - 12)));
        end
        send(1'b1, A_CTRL, 32'h1, 19'h40000);
        send(1'b1, A_FRAME_LEN, 32'd5, 19'h00001);
        read_all_config();
        send(1'b0, A_EVENTS, '0);
        drain("bad addresses");
        check_fields("bad addresses");

        // Rehunt pulses
        $display("cfg_tb: CTRL");
        send(1'b1, A_CTRL, 32'h1);
        send(1'b1, A_CTRL, 32'h0);
        send(1'b1, A_CTRL, 32'hFFFF_FFFE);
        send(1'b0, A_CTRL, '0);
        send(1'b1, A_CTRL, 32'hFFFF_FFFF);
        send(1'b1, A_CTRL, 32'h1);
        drain("CTRL");
        check_fields("CTRL");

        // Status, working taps, superframe and snapshot window. Stubs change
        // on the falling edge, away from the gated clocks of the registers.
        $display("cfg_tb: status and snapshot reads");
        for (int pass = 0; pass < 3; pass++) begin
            @(negedge wclk_root);
            stub_tap_current = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
            stub_hunt_state  = 2'($urandom_range(2, 0));
            stub_hunt_offset = 6'($urandom_range(47, 0));
            stub_hunt_locked = 1'($urandom_range(1, 0));
            stub_snap_fill   = 7'((pass == 2) ? 64 : $urandom_range(64, 0));
            stub_snap_wptr   = 6'($urandom());
            stub_sfc         = 19'($urandom());
            stub_sfc_valid   = 1'b1;
            @(negedge wclk_root);
            stub_sfc_valid   = 1'b0;
            stub_sfc         = 19'($urandom());
            @(negedge wclk_root);
            for (int index = 0; index < 8; index++) send(1'b0, A_TAP_CURRENT + 12'(index), '0);
            send(1'b0, A_STATUS, '0);
            send(1'b0, A_SUPERFRAME, '0);
            for (int index = 0; index < 40; index++) begin
                send(1'b0, A_SNAPSHOT + {2'b00, 6'($urandom_range(63, 0)), 4'($urandom_range(8, 0))}, '0);
            end
            for (int word = 0; word <= 8; word++) send(1'b0, A_SNAPSHOT + {2'b00, 6'd0, 4'(word)}, '0);
            for (int word = 0; word <= 8; word++) send(1'b0, A_SNAPSHOT + {2'b00, 6'd63, 4'(word)}, '0);
            drain("status reads");
        end

        // Counters and events
        $display("cfg_tb: counters and events");
        for (int index = 0; index < 400; index++) begin
            @(negedge wclk_root);
            stub_vrd_valid = 1'($urandom_range(1, 0));
            stub_vrd_clean = 1'($urandom_range(1, 0));
            stub_restored  = ($urandom_range(9, 0) == 0);
            stub_lock_lost = ($urandom_range(12, 0) == 0);
        end
        @(negedge wclk_root);
        stub_vrd_valid = 1'b0;
        stub_restored  = 1'b0;
        stub_lock_lost = 1'b0;
        repeat (2) @(negedge wclk_root);
        for (int index = 0; index < 4; index++) send(1'b0, A_CNT_CLEAN + 12'(index), '0);
        send(1'b0, A_EVENTS, '0);
        send(1'b1, A_EVENTS, 32'h2);
        send(1'b0, A_EVENTS, '0);
        send(1'b1, A_EVENTS, 32'hFFFF_FFF8);
        send(1'b0, A_EVENTS, '0);
        send(1'b1, A_EVENTS, 32'h4);
        send(1'b0, A_EVENTS, '0);
        for (int index = 0; index < 4; index++) begin
            send(1'b1, A_CNT_CLEAN + 12'(index), $urandom());
            send(1'b0, A_CNT_CLEAN + 12'(index), '0);
        end
        drain("counters");

        // Counter wrap at 16 bits
        @(negedge wclk_root);
        stub_vrd_valid = 1'b1;
        stub_vrd_clean = 1'b1;
        repeat (65536 + 3) @(negedge wclk_root);
        stub_vrd_valid = 1'b0;
        repeat (2) @(negedge wclk_root);
        send(1'b0, A_CNT_CLEAN, '0);
        drain("counter wrap");
        if (model_counter[0] != 16'd3) fail("counter wrap model");

        // A write in the cycle of an increment wins, an event wins over a clearing write
        @(negedge wclk_root);
        stub_vrd_valid = 1'b1;
        stub_vrd_clean = 1'b1;
        repeat (5) @(negedge wclk_root);
        stub_vrd_valid = 1'b0;
        collide_vrd = 1'b1;
        send(1'b1, A_CNT_CLEAN, 32'h1234);
        drain("counter collision");
        collide_vrd = 1'b0;
        send(1'b0, A_CNT_CLEAN, '0);
        drain("counter collision read");
        if (model_counter[0] != 0) fail("counter collision model");
        collide_restored = 1'b1;
        send(1'b1, A_EVENTS, 32'h4);
        drain("event collision");
        collide_restored = 1'b0;
        model_events[2] = 1'b1;
        send(1'b0, A_EVENTS, '0);
        drain("event collision read");

        // A loss of lock in the execute cycle of a LOSS_HOLD write sees the old value
        $display("cfg_tb: losses in the cycle of a LOSS_HOLD write");
        send(1'b1, A_RESTORE_CFG, 32'h0000_0000);
        loss_at_write(32'h0000_4000, 1'b0, 1, "LOSS_HOLD set, loss in the write's cycle");
        send(1'b1, A_RESTORE_CFG, 32'h0000_0000);
        loss_at_write(32'h0000_4000, 1'b1, 0, "LOSS_HOLD set, loss in the next cycle");
        loss_at_write(32'h0000_0000, 1'b0, 0, "LOSS_HOLD cleared, loss in the write's cycle");
        send(1'b1, A_RESTORE_CFG, 32'h0000_4000);
        loss_at_write(32'h0000_0000, 1'b1, 1, "LOSS_HOLD cleared, loss in the next cycle");
        send(1'b0, A_RESTORE_CFG, '0);
        send(1'b0, A_CNT_CLEAN + 12'd3, '0);
        send(1'b0, A_EVENTS, '0);
        drain("LOSS_HOLD writes");
        check_fields("LOSS_HOLD writes");

        // Backpressure on both streams
        $display("cfg_tb: backpressure");
        for (int phase = 0; phase < 4; phase++) begin
            in_gap_percent    = (phase == 0) ? 0 : 30 * phase;
            out_stall_percent = (phase == 3) ? 0 : 30 * (phase + 1);
            for (int index = 0; index < 150; index++) send_safe_random();
            drain("backpressure");
        end
        in_gap_percent    = 0;
        out_stall_percent = 95;
        for (int index = 0; index < 60; index++) send_safe_random();
        drain("heavy backpressure");
        out_stall_percent = 0;
        check_fields("backpressure");

        // Half packets across a wclk reset complete normally
        $display("cfg_tb: packets cut by resets");
        hold_word1 = 1'b1;
        send(1'b1, A_TAP_DEFAULT + 12'd3, 32'hCAFE_0003);
        wait (in_word == 1);
        repeat (3) @(posedge fclk_root);
        reset_kind = "wrst";
        pulse_resets("wrst", 20000);
        reset_kind = "";
        repeat (20) @(posedge fclk_root);
        hold_word1 = 1'b0;
        send(1'b0, A_TAP_DEFAULT + 12'd3, '0);
        drain("half request over wrst");

        hold_out_word1 = 1'b1;
        send(1'b0, A_ID, '0);
        send(1'b1, A_CHECK_CFG, 32'd77);
        send(1'b0, A_CHECK_CFG, '0);
        wait (out_word == 1);
        repeat (8) @(posedge fclk_root);
        reset_kind = "wrst";
        pulse_resets("wrst", 20000);
        reset_kind = "";
        repeat (20) @(posedge fclk_root);
        hold_out_word1 = 1'b0;
        drain("half response over wrst");
        read_all_config();
        drain("readback after wrst");
        check_fields("half packets over wrst");

        hold_word1 = 1'b1;
        send(1'b1, A_TAP_DEFAULT + 12'd5, 32'hCAFE_0005);
        wait (in_word == 1);
        reset_kind = "frst";
        pulse_resets("frst", 20000);
        reset_kind = "";
        hold_word1 = 1'b0;
        read_all_config();
        drain("half request over frst");

        hold_out_word1 = 1'b1;
        send(1'b0, A_ID, '0);
        send(1'b1, A_TAP_DEFAULT + 12'd6, 32'hCAFE_0006);
        wait (out_word == 1);
        repeat (8) @(posedge fclk_root);
        reset_kind = "frst";
        pulse_resets("frst", 20000);
        reset_kind = "";
        hold_out_word1 = 1'b0;
        read_all_config();
        drain("half response over frst");
        check_fields("half packets over frst");

        // Stale entries: fill both FIFOs behind a slow snapshot read, then reset one domain
        $display("cfg_tb: stale entries after a one-domain reset");
        for (int pass = 0; pass < 8; pass++) begin
            string kind;
            kind = (pass % 2 == 0) ? "wrst" : "frst";
            snap_delay_max = 60;
            out_stall_percent = (pass < 4) ? 0 : 100;
            in_gap_percent = 0;
            send(1'b0, A_SNAPSHOT + 12'h015, '0);
            for (int index = 0; index < 12; index++) send(1'b1, A_TAP_DEFAULT + 12'(index % 8), $urandom());
            repeat (40 + 10 * pass) @(posedge wclk_root);
            reset_kind = kind;
            pulse_resets(kind, 20000);
            reset_kind = "";
            out_stall_percent = 0;
            snap_delay_max = 4;
            wait_path_ready();
            drain("stale entries");
            read_all_config();
            drain("stale entries readback");
            check_fields("stale entries");
        end

        // First access right after each kind of reset
        $display("cfg_tb: first access after each reset");
        for (int kind_index = 0; kind_index < 3; kind_index++) begin
            string kind;
            int    latency;
            kind = (kind_index == 0) ? "wrst" : (kind_index == 1) ? "frst" : "both";
            in_gap_percent = 0;
            out_stall_percent = 0;
            fork
                pulse_resets(kind, 20000);
            join_none
            #(1000);
            send(1'b0, A_ID, '0);
            send(1'b1, A_TAP_DEFAULT, 32'h600D_0001);
            send(1'b0, A_TAP_DEFAULT, '0);
            wait (wrst_n && frst_n);
            wait_first_accept(kind, latency);
            $display("cfg_tb: after %s, first request accepted %0d fclk cycles after the reset rose", kind, latency);
            if (latency > 12) fail($sformatf("first request after %s accepted after %0d cycles", kind, latency));
            drain("first access");
            check_fields("first access");
        end

        // Reset sweeps at the minimum length
        $display("cfg_tb: reset sweeps");
        reset_sweep("wrst", 240, 173);
        reset_sweep("frst", 240, 173);
        reset_sweep("both", 120, 347);

        // Both resets with skewed edges
        for (int iteration = 0; iteration < 40; iteration++) begin
            int skew;
            skew = $urandom_range(15000, 0);
            repeat (10) send_safe_random();
            #(3000 + 211 * iteration + 0.37);
            reset_kind = "both";
            if (iteration % 2 == 0) begin
                wrst_n = 1'b0;
                #(skew);
                frst_n = 1'b0;
                #(20000);
                wrst_n = 1'b1;
                #(skew);
                frst_n = 1'b1;
            end else begin
                frst_n = 1'b0;
                #(skew);
                wrst_n = 1'b0;
                #(20000 - skew);
                frst_n = 1'b1;
                #(skew);
                wrst_n = 1'b1;
            end
            wait_path_ready();
            reset_kind = "";
            drain("skewed resets");
            read_all_config();
            drain("skewed resets readback");
            check_fields("skewed resets");
        end

        // Report
        $display("cfg_tb: %0d responses, %0d ABORTED, %0d snapshot reads, %0d rehunt pulses",
                 responses, aborted_responses, snap_reads, rehunts);
        $display("cfg_tb: stop rose <= %0d fclk cycles after a reset fell, ended <= %0d after the resets rose; wclk reset ended <= %0d wclk cycles after wrst_n rose",
                 stop_rise_max, stop_fall_max, wrst_fall_max);
        foreach (coverage_hits[name]) begin
            $display("cfg_tb: cover %-40s %0d", name, coverage_hits[name]);
            if (coverage_hits[name] == 0) fail({"coverage point not reached: ", name});
        end
        $display("cfg_tb: weak_offset checked in %0d wclk cycles, %0d of them away from the reset WEAK_LEVEL",
                 weak_offset_cycles, weak_offset_moved);
        if (weak_offset_moved == 0) fail("WEAK_LEVEL never left its reset value");
        if (stop_rise_max > 3) fail("stop rose later than 3 fclk cycles after a reset fell");
        if (errors != 0) $fatal(1, "cfg_tb: FAIL with %0d errors", errors);
        $display("cfg_tb: PASS");
        $finish;
    end

    // Time limit
    initial begin
        #(400_000_000);
        $fatal(1, "cfg_tb: time limit reached");
    end

endmodule
