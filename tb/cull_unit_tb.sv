// Self-checking testbench of the cull unit, driven by the cases in tests/cases
`timescale 1ns/1ps

module cull_unit_tb;

    // Sequencer operations and settings, as written by tests/generate_cases.py
    localparam int OP_END          = 0;
    localparam int OP_PHASE        = 1;
    localparam int OP_WAIT         = 2;
    localparam int OP_WAIT_SENT    = 3;
    localparam int OP_WAIT_RECV    = 4;
    localparam int OP_AXI_WRITE    = 5;
    localparam int OP_AXI_READ     = 6;
    localparam int OP_AXI_POLL     = 7;
    localparam int OP_RESET_CORE   = 8;
    localparam int OP_RESET_CTL    = 9;
    localparam int OP_SET          = 10;
    localparam int OP_WAIT_CREDITS = 11;
    localparam int OP_WINDOW       = 12;
    localparam int OP_CONS         = 13;
    localparam int OP_WAIT_QUIET   = 14;
    localparam int OP_AXI_SYNC     = 15;
    localparam int OP_LATENCY      = 16;
    localparam int OP_CHECK_CREDITS = 17;
    localparam int OP_ALIGN        = 18;
    localparam int OP_WAIT_CONS    = 19;
    localparam int OP_NEXT_CREDIT  = 20;

    localparam int P_SURV_STALL     = 0;
    localparam int P_CREDIT_STALL   = 1;
    localparam int P_AXI_STALL      = 2;
    localparam int P_POS_GAP        = 3;
    localparam int P_IDX_GAP        = 4;
    localparam int P_ZUP_GAP        = 5;
    localparam int P_CONS_GAP       = 6;
    localparam int P_CONS_SPLIT     = 7;
    localparam int P_IGNORE_CREDITS = 8;
    localparam int P_CREDIT_CHECK   = 9;
    localparam int P_AXI_GAP        = 10;
    localparam int P_SEED           = 11;
    localparam int P_PHASE_HOLD     = 12;

    localparam int RING_SLOTS = 1024;
    localparam int RESET_RELEASE = 12;
    localparam int LATENCY_LIMIT = 24;
    localparam int HOLD_LIMIT = 11;
    localparam int WORKLOAD_RATE = 4;
    localparam int NOCULL_RATE = 2;
    localparam int STALL_LIMIT = 60000;

    // Clock and ports
    real period_ns;
    logic clk = 1'b0;

    logic        ctl_phase = 1'b0;
    logic        rst_n = 1'b0;
    logic        ctl_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    logic         pos_valid = 1'b0;
    wire          pos_ready;
    logic [127:0] pos_data = '0;
    logic         pos_count = 1'b0;
    logic         pos_last = 1'b0;

    logic        idx_valid = 1'b0;
    wire         idx_ready;
    logic [59:0] idx_data = '0;
    logic [3:0]  idx_mask = '0;
    logic        idx_last = 1'b0;

    wire  [1:0]  surv_valid;
    logic        surv_ready = 1'b0;
    wire  [95:0] surv_data;

    logic        ring_cons_valid = 1'b0;
    wire         ring_cons_ready;
    logic [10:0] ring_cons_count = '0;
    wire         ring_credit_valid;
    logic        ring_credit_ready = 1'b0;
    wire  [10:0] ring_credit_count;

    logic        zup_valid = 1'b0;
    wire         zup_ready;
    logic [12:0] zup_tile = '0;
    logic [15:0] zup_depth = '0;

    logic        axi_awvalid = 1'b0;
    wire         axi_awready;
    logic [7:0]  axi_awaddr = '0;
    logic        axi_wvalid = 1'b0;
    wire         axi_wready;
    logic [31:0] axi_wdata = '0;
    logic [3:0]  axi_wstrb = '0;
    wire         axi_bvalid;
    logic        axi_bready = 1'b0;
    wire  [1:0]  axi_bresp;
    logic        axi_arvalid = 1'b0;
    wire         axi_arready;
    logic [7:0]  axi_araddr = '0;
    wire         axi_rvalid;
    logic        axi_rready = 1'b0;
    wire  [31:0] axi_rdata;
    wire  [1:0]  axi_rresp;

    cull_unit dut (
        .clk               (clk),
        .ctl_phase         (ctl_phase),
        .rst_n             (rst_n),
        .ctl_rst_n         (ctl_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .pos_valid         (pos_valid),
        .pos_ready         (pos_ready),
        .pos_data          (pos_data),
        .pos_count         (pos_count),
        .pos_last          (pos_last),
        .idx_valid         (idx_valid),
        .idx_ready         (idx_ready),
        .idx_data          (idx_data),
        .idx_mask          (idx_mask),
        .idx_last          (idx_last),
        .surv_valid        (surv_valid),
        .surv_ready        (surv_ready),
        .surv_data         (surv_data),
        .ring_cons_valid   (ring_cons_valid),
        .ring_cons_ready   (ring_cons_ready),
        .ring_cons_count   (ring_cons_count),
        .ring_credit_valid (ring_credit_valid),
        .ring_credit_ready (ring_credit_ready),
        .ring_credit_count (ring_credit_count),
        .zup_valid         (zup_valid),
        .zup_ready         (zup_ready),
        .zup_tile          (zup_tile),
        .zup_depth         (zup_depth),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp)
    );

    // Case files
    logic [159:0] pos_mem [0:65535];
    logic [95:0]  idx_mem [0:32767];
    logic [63:0]  zup_mem [0:32767];
    logic [63:0]  exp_mem [0:65535];
    logic [7:0]   vtx_mem [0:131071];
    logic [95:0]  seq_mem [0:8191];
    logic [31:0]  meta [0:7];

    string test_name;
    int n_pos, n_idx, n_zup, n_exp, n_vtx, n_seq, watchdog;

    // Bench state
    longint cycle = 0;
    int param [0:15];
    int released = 0;
    int segment = 0;
    bit finished = 0;
    bit [31:0] random_state = 32'h1234_5678;

    int pos_ptr = 0, idx_ptr = 0, zup_ptr = 0;
    int exp_ptr = 0, vtx_base = 0;

    // ring as the vertex side and attribute shading see it
    longint ring_head = 0, ring_tail = 0, ring_consumed = 0;
    longint cons_pending = 0;
    int cons_forced = 0;
    bit cons_forced_counts = 0;
    bit cons_is_forced = 0;
    int credit_expected = 0;
    int credit_transfers = 0;

    // survivor checking
    bit awaiting_end = 0;
    logic [3:0] awaiting_batch;
    logic [4:0] awaiting_vertices_m1;
    int closed_batches = 0;
    bit surv_waiting = 0;
    logic [1:0] surv_valid_held;
    logic [95:0] surv_data_held;
    bit credit_waiting = 0;
    logic [10:0] credit_count_held;

    // latency bookkeeping, per batch of the segment
    longint pos_time [0:4095][0:31];
    longint idx_time [0:4095][0:63];
    logic [4:0] tri_top [0:4095][0:63];
    int pos_batch = 0, pos_vertex = 0, idx_batch = 0, idx_triangle = 0;
    bit latency_on = 0;
    int latency_worst = -1;
    int latency_count = 0;
    bit held_on = 0, held_used = 0;
    int held_worst = -1;
    int held_count = 0;

    // throughput window
    int window_start = -1, window_end = -1, window_figure = -1;
    longint window_t0 = 0, window_t1 = 0;
    longint window_triangles = 0, window_updates = 0;
    bit window_open = 0;

    // clear sweeps
    bit sweep_watch = 0;
    int sweep_low = 0;
    longint sweep_start = 0;

    // resets
    longint core_fall = -1, core_rise = -1, ctl_fall = -1, ctl_rise = -1;
    int core_hold = 0, ctl_hold = 0;
    bit core_release_check = 0, ctl_release_check = 0;
    bit pos_seen_ready = 0, idx_seen_ready = 0, zup_seen_ready = 0, cons_seen_ready = 0;
    bit pos_armed = 0, idx_armed = 0, zup_armed = 0, cons_armed = 0, axi_armed = 0;
    bit axi_seen_ready = 0;

    // control clock: ctl_phase driven in step k gives a control edge at edge k + 2
    bit phase_d1 = 0, phase_d2 = 0;
    bit ctl_edge = 0;

    // AXI4-Lite master
    bit wr_busy = 0, wr_aw_done = 0, wr_w_done = 0, wr_wait = 0;
    int wr_responses = 0;
    bit rd_busy = 0, rd_ar_done = 0, rd_poll = 0;
    logic [31:0] rd_expect, rd_mask;
    logic [7:0] rd_addr;
    int poll_count = 0;
    int axi_gap_wait = 0;
    bit b_waiting = 0, r_waiting = 0;
    logic [1:0] b_held;
    logic [33:0] r_held;

    // sequencer
    int seq_ptr = 0;
    bit r_op_active = 0;
    bit rd_retry = 0;
    bit failed = 0;
    bit started = 0;
    bit trace = 0;
    int check_segment = 0;
    bit op_started = 0;
    longint op_start = 0;
    longint quiet_cycles = 0;

    // transfers decided in the last step
    bit fire_pos, fire_idx, fire_zup, fire_cons, fire_surv, fire_credit;

    task automatic fail(input string message);
        $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
        failed = 1;
        $display("  seq %0d pos %0d/%0d idx %0d/%0d zup %0d/%0d exp %0d/%0d credits %0d cons %0d",
                 seq_ptr, pos_ptr, n_pos, idx_ptr, n_idx, zup_ptr, n_zup, exp_ptr, n_exp,
                 RING_SLOTS - (ring_head - ring_tail), cons_pending);
        $finish;
    endtask

    function automatic int random_byte();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return int'(random_state[15:8]);
    endfunction

    function automatic bit chance(input int probability);
        if (probability <= 0)
            return 0;
        if (probability >= 256)
            return 1;
        return random_byte() < probability;
    endfunction

    // Sequencer
    task automatic axi_start_write(input logic [7:0] address, input logic [3:0] strobe, input logic [31:0] data);
        wr_busy = 1;
        wr_aw_done = 0;
        wr_w_done = 0;
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = strobe;
    endtask

    task automatic axi_start_read(input logic [7:0] address, input logic [31:0] expect_value,
                                  input logic [31:0] mask, input bit poll);
        rd_busy = 1;
        rd_ar_done = 0;
        rd_addr = address;
        rd_expect = expect_value;
        rd_mask = mask;
        rd_poll = poll;
        axi_araddr = address;
    endtask

    task automatic run_sequencer();
        logic [95:0] word;
        int op, a;
        longint b, c;
        bit done;
        for (int guard = 0; guard < 16 && !finished; guard++) begin
            if (seq_ptr >= n_seq)
                fail("script ran out without END");
            word = seq_mem[seq_ptr];
            op = int'(word[95:88]);
            a = int'(word[87:64]);
            b = longint'(word[63:32]);
            c = longint'(word[31:0]);
            if (!op_started) begin
                op_started = 1;
                op_start = cycle;
            end
            done = 0;
            case (op)
                OP_END: begin
                    if (cycle - op_start == 0) begin
                        if (exp_ptr != n_exp || awaiting_end)
                            fail($sformatf("END with %0d of %0d descriptors", exp_ptr, n_exp));
                        if (pos_ptr != n_pos || idx_ptr != n_idx || zup_ptr != n_zup)
                            fail("END with input beats left");
                        if (wr_busy || wr_responses != 0 || rd_busy)
                            fail("END with an AXI access open");
                    end
                    if (cycle - op_start >= 64)
                        finish_test();
                end
                OP_PHASE: begin
                    released = a;
                    done = 1;
                end
                OP_WAIT:
                    done = cycle - op_start >= a;
                OP_WAIT_SENT:
                    done = pos_ptr >= a && idx_ptr >= b && zup_ptr >= c;
                OP_WAIT_RECV: begin
                    done = exp_ptr >= a && (b != 0 || !awaiting_end);
                    if (!done && c != 0 && cycle - op_start > c)
                        fail($sformatf("descriptor %0d not out within %0d cycles", a, c));
                end
                OP_AXI_WRITE: begin
                    // a write flagged in bit 13 goes out while earlier responses are still due
                    if (!wr_busy && (wr_responses == 0 || a[13]) && !wr_wait) begin
                        axi_start_write(a[7:0], a[11:8], b[31:0]);
                        wr_wait = !a[12];
                        if (a[12])
                            done = 1;
                    end else if (wr_wait && !wr_busy && wr_responses == 0) begin
                        wr_wait = 0;
                        done = 1;
                    end
                end
                OP_AXI_READ, OP_AXI_POLL: begin
                    if (!rd_busy && !r_op_active) begin
                        // a read flagged in bit 14 expects RING as the ports have moved H, T and C
                        if (a[14])
                            b = longint'({5'd0, 11'(ring_head - ring_consumed), 5'd0, 11'(ring_head - ring_tail)});
                        axi_start_read(a[7:0], b[31:0], c[31:0], op == OP_AXI_POLL);
                        r_op_active = !a[12];
                        poll_count = 0;
                        if (a[12])
                            done = 1;
                    end else if (r_op_active && !rd_busy) begin
                        if (rd_poll && rd_retry) begin
                            poll_count++;
                            if (poll_count > 5000)
                                fail($sformatf("poll of 0x%02x never read 0x%08x", a[7:0], b[31:0]));
                            axi_start_read(a[7:0], b[31:0], c[31:0], 1);
                        end else begin
                            r_op_active = 0;
                            done = 1;
                        end
                    end
                end
                OP_RESET_CORE: begin
                    if (cycle == op_start) begin
                        rst_n = 0;
                        core_fall = cycle;
                        core_hold = a;
                        core_reset_segment();
                    end
                    done = cycle - op_start >= 6;
                end
                OP_RESET_CTL: begin
                    if (cycle == op_start) begin
                        ctl_rst_n = 0;
                        ctl_fall = cycle;
                        ctl_hold = a;
                        ctl_reset_access();
                    end
                    done = cycle - op_start >= 6;
                end
                OP_SET: begin
                    param[a] = int'(b);
                    if (a == P_SEED)
                        random_state = b[31:0] | 32'h1;
                    done = 1;
                end
                OP_WAIT_CREDITS: begin
                    done = RING_SLOTS - (ring_head - ring_tail) == a
                        && (b == 0 || (cons_pending == 0 && !ring_cons_valid));
                    if (!done && cycle - op_start > STALL_LIMIT)
                        fail($sformatf("vertex side holds %0d credits, expected %0d",
                                       RING_SLOTS - (ring_head - ring_tail), a));
                end
                OP_WINDOW: begin
                    window_start = a;
                    window_end = int'(b);
                    window_figure = int'(c);
                    done = 1;
                end
                OP_CONS: begin
                    cons_forced = a;
                    cons_forced_counts = b != 0;
                    done = 1;
                end
                OP_NEXT_CREDIT: begin
                    credit_expected = a;
                    credit_transfers = 0;
                    done = 1;
                end
                OP_WAIT_QUIET:
                    done = quiet_cycles >= a && cycle - op_start >= a;
                OP_AXI_SYNC:
                    done = !wr_busy && wr_responses == 0 && !rd_busy;
                OP_LATENCY: begin
                    latency_on = a == 1;
                    held_on = a == 2;
                    held_used |= held_on;
                    done = 1;
                end
                OP_CHECK_CREDITS: begin
                    if (RING_SLOTS - (ring_head - ring_tail) != a)
                        fail($sformatf("vertex side holds %0d credits, expected %0d",
                                       RING_SLOTS - (ring_head - ring_tail), a));
                    done = 1;
                end
                OP_ALIGN:
                    done = (cycle % 2) == a;
                OP_WAIT_CONS:
                    done = cons_pending == 0 && !ring_cons_valid && cons_forced == 0;
                default:
                    fail($sformatf("unknown operation %0d", op));
            endcase
            if (!done) begin
                if (cycle - op_start > STALL_LIMIT && op != OP_END)
                    fail($sformatf("operation %0d stuck", op));
                break;
            end
            seq_ptr++;
            op_started = 0;
        end
    endtask

    task automatic core_reset_segment();
        // a reset drops whatever is in flight on the bench side too
        pos_valid = 0;
        idx_valid = 0;
        zup_valid = 0;
        ring_cons_valid = 0;
        fire_pos = 0;
        fire_idx = 0;
        fire_zup = 0;
        fire_cons = 0;
        segment++;
        while (pos_ptr < n_pos && int'(pos_mem[pos_ptr][135:132]) < segment)
            pos_ptr++;
        while (idx_ptr < n_idx && int'(idx_mem[idx_ptr][71:68]) < segment)
            idx_ptr++;
        while (zup_ptr < n_zup && int'(zup_mem[zup_ptr][35:32]) < segment)
            zup_ptr++;
        cons_pending = 0;
        cons_forced = 0;
        sweep_watch = 0;
        wr_responses = 0;
        if (rd_busy && rd_ar_done)
            rd_busy = 0;
    endtask

    task automatic core_reset_release();
        check_segment = segment;
        cons_pending = 0;
        while (exp_ptr < n_exp && int'(exp_mem[exp_ptr][55:52]) < segment)
            exp_ptr++;
        while (vtx_base < n_vtx && int'(vtx_mem[vtx_base][7:4]) < segment)
            vtx_base++;
        awaiting_end = 0;
        surv_waiting = 0;
        credit_waiting = 0;
        ring_head = 0;
        ring_tail = 0;
        ring_consumed = 0;
        pos_batch = 0;
        pos_vertex = 0;
        idx_batch = 0;
        idx_triangle = 0;
        closed_batches = 0;
    endtask

    task automatic ctl_reset_access();
        wr_responses = 0;
        if (rd_busy && rd_ar_done)
            rd_busy = 0;
        b_waiting = 0;
        r_waiting = 0;
    endtask

    // Reset timing and checks
    task automatic reset_control();
        if (!rst_n && core_fall >= 0 && cycle - core_fall >= core_hold) begin
            rst_n = 1;
            core_rise = cycle;
            core_release_check = 1;
            started = 1;
            pos_armed = pos_valid;
            idx_armed = idx_valid;
            zup_armed = zup_valid;
            cons_armed = ring_cons_valid;
            axi_armed = axi_awvalid || axi_arvalid;
            pos_seen_ready = 0;
            idx_seen_ready = 0;
            zup_seen_ready = 0;
            cons_seen_ready = 0;
            axi_seen_ready = 0;
            core_reset_release();
        end
        if (!ctl_rst_n && ctl_fall >= 0 && cycle - ctl_fall >= ctl_hold) begin
            ctl_rst_n = 1;
            ctl_rise = cycle;
            ctl_release_check = 1;
            axi_armed = axi_awvalid || axi_arvalid;
            axi_seen_ready = 0;
        end
    endtask

    task automatic check_reset_ports();
        bit axi_any_ready;
        axi_any_ready = axi_awready || axi_wready || axi_arready;
        if (!rst_n && cycle - core_fall >= 5) begin
            if (pos_ready || idx_ready || zup_ready || ring_cons_ready)
                fail("a core ready is high during the core reset");
        end
        if ((!rst_n && cycle - core_fall >= 10) || (!ctl_rst_n && cycle - ctl_fall >= 8)) begin
            if (axi_any_ready)
                fail("an AXI ready is high during a reset");
        end
        if (core_release_check && rst_n) begin
            pos_seen_ready |= pos_ready;
            idx_seen_ready |= idx_ready;
            zup_seen_ready |= zup_ready;
            cons_seen_ready |= ring_cons_ready;
            if (cycle - core_rise == RESET_RELEASE) begin
                if (pos_armed && !pos_seen_ready)
                    fail($sformatf("pos_ready not up within %0d cycles of the core reset", RESET_RELEASE));
                if (idx_armed && !idx_seen_ready)
                    fail($sformatf("idx_ready not up within %0d cycles of the core reset", RESET_RELEASE));
                if (zup_armed && !zup_seen_ready)
                    fail($sformatf("zup_ready not up within %0d cycles of the core reset", RESET_RELEASE));
                if (cons_armed && !cons_seen_ready)
                    fail($sformatf("ring_cons_ready not up within %0d cycles of the core reset", RESET_RELEASE));
            end
            if (cycle - core_rise >= RESET_RELEASE) begin
                if (axi_armed && !axi_seen_ready)
                    fail($sformatf("AXI access not taken within %0d cycles of the core reset", RESET_RELEASE));
                core_release_check = 0;
            end
        end
        if (ctl_release_check && ctl_rst_n && rst_n && cycle - ctl_rise >= RESET_RELEASE) begin
            if (axi_armed && !axi_seen_ready)
                fail($sformatf("AXI access not taken within %0d cycles of the control reset", RESET_RELEASE));
            ctl_release_check = 0;
        end
        if (ctl_edge && rst_n && ctl_rst_n && ((axi_awvalid && axi_awready) || (axi_arvalid && axi_arready)))
            axi_seen_ready = 1;
    endtask

    // Input drivers
    function automatic bit beat_ready(input int beat_phase, input int beat_segment);
        return beat_phase <= released && beat_segment == segment;
    endfunction

    task automatic drive_inputs();
        logic [159:0] p;
        logic [95:0] x;
        logic [63:0] z;
        bit hold_off;
        int slots;
        hold_off = !rst_n && cycle - core_fall < 6;

        // beats taken at the last edge
        if (fire_pos)
            pos_valid = 0;
        if (fire_idx)
            idx_valid = 0;
        if (fire_zup)
            zup_valid = 0;
        if (fire_cons)
            ring_cons_valid = 0;

        if (!pos_valid && !hold_off && pos_ptr < n_pos) begin
            p = pos_mem[pos_ptr];
            slots = int'(p[131:130]);
            if (beat_ready(int'(p[159:144]), int'(p[135:132])) && !chance(param[P_POS_GAP])
                && (param[P_IGNORE_CREDITS] != 0 || RING_SLOTS - (ring_head - ring_tail) >= slots)) begin
                pos_valid = 1;
                pos_data = p[127:0];
                pos_count = p[128];
                pos_last = p[129];
            end
        end

        if (!idx_valid && !hold_off && idx_ptr < n_idx) begin
            x = idx_mem[idx_ptr];
            if (beat_ready(int'(x[95:80]), int'(x[71:68])) && !chance(param[P_IDX_GAP])) begin
                idx_valid = 1;
                idx_data = x[59:0];
                idx_mask = x[63:60];
                idx_last = x[64];
            end
        end

        if (!zup_valid && !hold_off && zup_ptr < n_zup) begin
            z = zup_mem[zup_ptr];
            if (beat_ready(int'(z[63:48]), int'(z[35:32])) && !chance(param[P_ZUP_GAP])) begin
                zup_valid = 1;
                zup_tile = z[12:0];
                zup_depth = z[28:13];
            end
        end

        if (!ring_cons_valid && !hold_off) begin
            if (cons_forced != 0) begin
                ring_cons_valid = 1;
                ring_cons_count = 11'(cons_forced);
                cons_is_forced = 1;
            end else if (cons_pending > 0 && !chance(param[P_CONS_GAP])) begin
                longint count;
                count = cons_pending > 2047 ? 2047 : cons_pending;
                if (param[P_CONS_SPLIT] != 0 && count > 1 && chance(128))
                    count = 1 + (random_byte() % count);
                ring_cons_valid = 1;
                ring_cons_count = 11'(count);
                cons_is_forced = 0;
            end
        end

        // outputs mean nothing before the first reset has acted
        surv_ready = started && !chance(param[P_SURV_STALL]);
        ring_credit_ready = started && !chance(param[P_CREDIT_STALL]);
    endtask

    // AXI4-Lite master, acting on control clock edges only
    task automatic drive_axi();
        if (!ctl_edge)
            return;
        axi_awvalid = wr_busy && !wr_aw_done && (axi_awvalid || !chance(param[P_AXI_GAP]));
        axi_wvalid = wr_busy && !wr_w_done && (axi_wvalid || !chance(param[P_AXI_GAP]));
        axi_arvalid = rd_busy && !rd_ar_done && (axi_arvalid || !chance(param[P_AXI_GAP]));
        axi_bready = started && !chance(param[P_AXI_STALL]);
        axi_rready = started && !chance(param[P_AXI_STALL]);

        if (trace)
            $display("%0d axi aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b %08x busy %b%b done %b%b%b", cycle,
                     axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready,
                     axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rdata, wr_busy, rd_busy,
                     wr_aw_done, wr_w_done, rd_ar_done);

        // responses taken at the next control edge
        if (axi_bvalid && axi_bready) begin
            if (wr_responses == 0)
                fail("write response without a write");
            if (axi_bresp != 2'b00)
                fail("write response not OKAY");
            wr_responses--;
        end
        if (axi_rvalid && axi_rready) begin
            if (!rd_busy || !rd_ar_done)
                fail("read data without a read");
            if (axi_rresp != 2'b00)
                fail("read response not OKAY");
            rd_retry = 0;
            if ((axi_rdata & rd_mask) != rd_expect) begin
                if (rd_poll)
                    rd_retry = 1;
                else
                    fail($sformatf("read 0x%02x gave 0x%08x, expected 0x%08x under mask 0x%08x",
                                   rd_addr, axi_rdata, rd_expect, rd_mask));
            end
            rd_busy = 0;
        end

        // requests taken at the next control edge
        if (axi_awvalid && axi_awready)
            wr_aw_done = 1;
        if (axi_wvalid && axi_wready)
            wr_w_done = 1;
        if (wr_busy && wr_aw_done && wr_w_done) begin
            wr_busy = 0;
            wr_responses++;
        end
        if (axi_arvalid && axi_arready)
            rd_ar_done = 1;
    endtask

    // Transfers that happen at the coming edge
    task automatic check_descriptor(input logic [47:0] d);
        logic [63:0] e;
        int batch_index, triangle, top;
        longint arrival;
        if (exp_ptr >= n_exp && !awaiting_end)
            fail($sformatf("unexpected descriptor %012x", d));
        if (awaiting_end) begin
            if (d[47] != 0 || d[40:0] != {awaiting_batch, 36'h0} || !d[41] || d[46:42] != awaiting_vertices_m1)
                fail($sformatf("descriptor %012x, expected an end-only one for batch %0d with %0d vertices",
                               d, awaiting_batch, awaiting_vertices_m1 + 1));
            awaiting_end = 0;
            closed_batches++;
            cons_pending += awaiting_vertices_m1 + 1;
            return;
        end
        e = exp_mem[exp_ptr];
        if (int'(e[55:52]) != check_segment)
            fail($sformatf("unexpected descriptor %012x", d));
        if (!e[47]) begin
            if (d != e[47:0])
                fail($sformatf("descriptor %012x, expected end-only %012x", d, e[47:0]));
        end else begin
            if (d[47] != 1 || d[40:0] != e[40:0])
                fail($sformatf("descriptor %012x, expected %012x", d, e[47:0]));
            if (!e[41] && d[41])
                fail($sformatf("descriptor %012x ends its batch early, expected %012x", d, e[47:0]));
            if (e[41] && d[41] && d[46:42] != e[46:42])
                fail($sformatf("descriptor %012x has the wrong vertex count, expected %012x", d, e[47:0]));
            batch_index = closed_batches % 4096;
            triangle = int'(d[35:30]);
            top = int'(tri_top[batch_index][triangle]);
            arrival = idx_time[batch_index][triangle];
            if (pos_time[batch_index][top] > arrival)
                arrival = pos_time[batch_index][top];
            if (latency_on) begin
                if (trace)
                    $display("%0d latency %0d: batch %0d triangle %0d, in at edge %0d (index %0d, vertex %0d at %0d)",
                             cycle, cycle + 1 - arrival, batch_index, triangle, arrival,
                             idx_time[batch_index][triangle], top, pos_time[batch_index][top]);
                latency_count++;
                if (int'(cycle + 1 - arrival) > latency_worst)
                    latency_worst = int'(cycle + 1 - arrival);
            end

            // A lone survivor with culled triangles behind it in its slice may be held for its
            // partner, which adds the hold to the idle budget but never the length of the run.
            if (held_on) begin
                if (trace)
                    $display("%0d held latency %0d: batch %0d triangle %0d", cycle, cycle + 1 - arrival,
                             batch_index, triangle);
                held_count++;
                if (int'(cycle + 1 - arrival) > held_worst)
                    held_worst = int'(cycle + 1 - arrival);
                if (int'(cycle + 1 - arrival) > LATENCY_LIMIT + HOLD_LIMIT)
                    fail($sformatf("lone survivor out %0d cycles after its beats, above %0d",
                                   cycle + 1 - arrival, LATENCY_LIMIT + HOLD_LIMIT));
            end
        end
        exp_ptr++;
        if (e[41]) begin
            if (d[41]) begin
                closed_batches++;
                cons_pending += int'(e[46:42]) + 1;
            end else begin
                awaiting_end = 1;
                awaiting_batch = e[39:36];
                awaiting_vertices_m1 = e[46:42];
            end
        end
    endtask

    function automatic bit slot_killed(input longint position);
        if (vtx_base + position >= n_vtx || int'(vtx_mem[vtx_base + int'(position)][7:4]) != check_segment)
            return 0;
        return vtx_mem[vtx_base + int'(position)][0];
    endfunction

    task automatic take_transfers();
        longint accept_edge;
        accept_edge = cycle + 1;
        fire_pos = pos_valid && pos_ready;
        fire_idx = idx_valid && idx_ready;
        fire_zup = zup_valid && zup_ready;
        fire_cons = ring_cons_valid && ring_cons_ready;
        fire_surv = surv_valid[0] && surv_ready;
        fire_credit = ring_credit_valid && ring_credit_ready;

        if (fire_credit) begin
            longint count;
            count = longint'(ring_credit_count);
            if (count < 1 || count > RING_SLOTS)
                fail($sformatf("credit count %0d", count));
            // the count on display when the stall began must stay, so the rest follows in one more transfer
            if (credit_expected != 0) begin
                credit_expected -= int'(count);
                credit_transfers++;
                if (credit_expected < 0 || (credit_transfers == 2 && credit_expected != 0))
                    fail($sformatf("credits after the stall arrive as %0d in transfer %0d, %0d still missing",
                                   count, credit_transfers, credit_expected));
            end
            if (param[P_CREDIT_CHECK] != 0) begin
                for (longint s = ring_tail; s < ring_tail + count; s++) begin
                    if (s >= ring_head)
                        fail($sformatf("slot sequence %0d credited before it was allocated", s));
                    if (s >= ring_consumed && !slot_killed(s))
                        fail($sformatf("live slot %0d (sequence %0d) credited before consumption", s % RING_SLOTS, s));
                    if (s + 1 - ring_consumed > RING_SLOTS - 1 && s >= ring_consumed)
                        fail($sformatf("tail ran %0d slots ahead of consumption", s + 1 - ring_consumed));
                end
            end
            ring_tail += count;
        end

        if (fire_pos) begin
            logic [159:0] p;
            p = pos_mem[pos_ptr];
            ring_head += longint'(p[131:130]);
            if (param[P_CREDIT_CHECK] != 0 && param[P_IGNORE_CREDITS] == 0 && ring_head - ring_tail > RING_SLOTS)
                fail("vertex side sent beyond its credits");
            for (int v = 0; v <= int'(p[128]); v++) begin
                if (pos_vertex < 32)
                    pos_time[pos_batch % 4096][pos_vertex] = accept_edge;
                pos_vertex++;
            end
            if (p[129]) begin
                pos_batch++;
                pos_vertex = 0;
            end
            pos_ptr++;
        end

        if (fire_idx) begin
            logic [95:0] x;
            x = idx_mem[idx_ptr];
            for (int lane = 0; lane < 4; lane++) begin
                if (x[60 + lane]) begin
                    logic [14:0] t;
                    t = x[15 * lane +: 15];
                    if (idx_triangle < 64) begin
                        idx_time[idx_batch % 4096][idx_triangle] = accept_edge;
                        tri_top[idx_batch % 4096][idx_triangle] = t[4:0];
                        if (t[9:5] > tri_top[idx_batch % 4096][idx_triangle])
                            tri_top[idx_batch % 4096][idx_triangle] = t[9:5];
                        if (t[14:10] > tri_top[idx_batch % 4096][idx_triangle])
                            tri_top[idx_batch % 4096][idx_triangle] = t[14:10];
                    end
                    idx_triangle++;
                end
            end
            if (x[64]) begin
                idx_batch++;
                idx_triangle = 0;
            end
            if (idx_ptr == window_start) begin
                window_open = 1;
                window_t0 = accept_edge;
                window_triangles = 0;
                window_updates = 0;
            end else if (window_open) begin
                window_triangles += $countones(x[63:60]);
                if (idx_ptr == window_end) begin
                    window_open = 0;
                    window_t1 = accept_edge;
                end
            end
            idx_ptr++;
        end

        if (sweep_watch) begin
            if (!zup_ready && rst_n)
                sweep_low++;
            else if (sweep_low > 0 || cycle - sweep_start > 1000) begin
                if (rst_n && sweep_low < 256)
                    fail($sformatf("zup_ready low for %0d cycles after a clear marker", sweep_low));
                sweep_watch = 0;
            end
        end
        if (fire_zup) begin
            if (window_open)
                window_updates++;
            if (zup_tile == 13'h1FFF) begin
                sweep_watch = 1;
                sweep_low = 0;
                sweep_start = cycle;
            end
            zup_ptr++;
        end

        if (fire_cons) begin
            if (cons_is_forced) begin
                cons_forced = 0;
                if (cons_forced_counts) begin
                    ring_consumed += longint'(ring_cons_count);
                    cons_pending -= longint'(ring_cons_count);
                end
            end else begin
                ring_consumed += longint'(ring_cons_count);
                cons_pending -= longint'(ring_cons_count);
            end
        end

        if (fire_surv) begin
            check_descriptor(surv_data[47:0]);
            if (surv_valid[1])
                check_descriptor(surv_data[95:48]);
        end

        if (fire_pos || fire_idx || fire_zup || fire_cons || fire_surv || fire_credit)
            quiet_cycles = 0;
        else
            quiet_cycles++;
    endtask

    // Outputs hold their transfer until it happens
    task automatic check_outputs();
        if (rst_n) begin
            if (surv_valid == 2'b10)
                fail("surv_valid lane 1 without lane 0");
            if (surv_waiting && (surv_valid != surv_valid_held
                                 || surv_data[47:0] != surv_data_held[47:0]
                                 || (surv_valid[1] && surv_data[95:48] != surv_data_held[95:48])))
                fail("survivor changed before its transfer");
            if (credit_waiting && (!ring_credit_valid || ring_credit_count != credit_count_held))
                fail("credit changed before its transfer");
        end
        if (ctl_edge && rst_n && ctl_rst_n) begin
            if (b_waiting && (!axi_bvalid || axi_bresp != b_held))
                fail("write response changed before its transfer");
            if (r_waiting && (!axi_rvalid || {axi_rresp, axi_rdata} != r_held))
                fail("read data changed before its transfer");
        end
    endtask

    task automatic hold_outputs();
        surv_waiting = rst_n && surv_valid[0] && !surv_ready;
        surv_valid_held = surv_valid;
        surv_data_held = surv_data;
        credit_waiting = rst_n && ring_credit_valid && !ring_credit_ready;
        credit_count_held = ring_credit_count;
        if (ctl_edge) begin
            b_waiting = ctl_rst_n && axi_bvalid && !axi_bready;
            b_held = axi_bresp;
            r_waiting = ctl_rst_n && axi_rvalid && !axi_rready;
            r_held = {axi_rresp, axi_rdata};
        end
    endtask

    // Results
    task automatic finish_test();
        real rate;
        if (window_figure >= 0) begin
            if (window_t1 <= window_t0)
                fail("throughput window never closed");
            rate = real'(window_triangles) / real'(window_t1 - window_t0);
            case (window_figure)
                0: $display("FIGURE tested_per_cycle %0.3f", rate);
                1: $display("FIGURE nocull_tested_per_cycle %0.3f", rate);
                2: $display("FIGURE random_tested_per_cycle %0.3f", rate);
                default: $display("FIGURE lookup_tested_per_cycle %0.3f", rate);
            endcase
            if (window_figure == 0)
                $display("FIGURE workload_updates_per_cycle %0.3f", real'(window_updates) / real'(window_t1 - window_t0));
            $display("window of %0d triangles over %0d cycles", window_triangles, window_t1 - window_t0);
            if ((window_figure == 0 && window_triangles < WORKLOAD_RATE * (window_t1 - window_t0))
                || (window_figure == 1 && window_triangles < NOCULL_RATE * (window_t1 - window_t0)))
                fail($sformatf("%0.3f triangles tested a cycle, below the bound", rate));
        end
        if (latency_count > 0) begin
            $display("FIGURE idle_latency_cycles %0d", latency_worst);
            if (latency_worst > LATENCY_LIMIT)
                fail($sformatf("idle latency %0d cycles, above %0d", latency_worst, LATENCY_LIMIT));
        end
        if (held_used) begin
            if (held_count == 0)
                fail("no lone survivor seen behind culled triangles");
            $display("lone survivor latency behind culled triangles %0d cycles, at most %0d",
                     held_worst, LATENCY_LIMIT + HOLD_LIMIT);
        end
        $display("%s: %0d descriptors checked, %0d cycles", test_name, exp_ptr, cycle);
        if (!failed)
            $display("BENCH PASS");
        finished = 1;
        $finish;
    endtask

    // Main loop
    initial begin
        string folder;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.952;
        trace = $test$plusargs("trace");
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        folder = {"tests/cases/", test_name, "/"};
        for (int i = 0; i < 8; i++)
            meta[i] = 0;
        $readmemh({folder, "meta.hex"}, meta);
        n_pos = int'(meta[0]);
        n_idx = int'(meta[1]);
        n_zup = int'(meta[2]);
        n_exp = int'(meta[3]);
        n_vtx = int'(meta[4]);
        n_seq = int'(meta[5]);
        watchdog = int'(meta[6]);
        if (n_seq == 0) begin
            $display("BENCH FAIL %s: no case files in %s", test_name, folder);
            $finish;
        end
        if (n_pos > 0)
            $readmemh({folder, "pos.hex"}, pos_mem, 0, n_pos - 1);
        if (n_idx > 0)
            $readmemh({folder, "idx.hex"}, idx_mem, 0, n_idx - 1);
        if (n_zup > 0)
            $readmemh({folder, "zup.hex"}, zup_mem, 0, n_zup - 1);
        if (n_exp > 0)
            $readmemh({folder, "exp.hex"}, exp_mem, 0, n_exp - 1);
        if (n_vtx > 0)
            $readmemh({folder, "vtx.hex"}, vtx_mem, 0, n_vtx - 1);
        $readmemh({folder, "seq.hex"}, seq_mem, 0, n_seq - 1);
        for (int i = 0; i < 16; i++)
            param[i] = 0;
        param[P_CREDIT_CHECK] = 1;

        // both resets held for a while from the start
        rst_n = 0;
        ctl_rst_n = 0;
        core_fall = 0;
        ctl_fall = 0;
        core_hold = 16;
        ctl_hold = 16;

        fork
            forever #(period_ns / 2.0) clk = ~clk;
        join_none

        forever begin
            @(posedge clk);
            #(period_ns / 4.0);
            // the control clock never rises on two edges in a row, even with ctl_phase held high
            ctl_edge = phase_d1 && !ctl_edge;
            phase_d1 = ctl_phase;
            check_outputs();
            check_reset_ports();
            reset_control();
            if (cycle > 20)
                run_sequencer();
            drive_inputs();
            drive_axi();
            take_transfers();
            hold_outputs();
            ctl_phase = ctl_rst_n && (cycle[0] == 1'b1 || param[P_PHASE_HOLD] != 0);
            if (cycle > watchdog)
                fail("watchdog");
            cycle++;
        end
    end

endmodule
