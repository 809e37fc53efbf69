// Cull unit top: the dealer, the hierarchical-Z buffer, the order queues with
// the survivor merge and the ring scoreboard around four cull slices, plus the
// control clock and registers.
module cull_unit (
    input  wire         clk,
    input  wire         ctl_phase,
    input  wire         rst_n,
    input  wire         ctl_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         pos_valid,
    output wire         pos_ready,
    input  wire [127:0] pos_data,
    input  wire         pos_count,
    input  wire         pos_last,

    input  wire         idx_valid,
    output wire         idx_ready,
    input  wire [59:0]  idx_data,
    input  wire [3:0]   idx_mask,
    input  wire         idx_last,

    output wire [1:0]   surv_valid,
    input  wire         surv_ready,
    output wire [95:0]  surv_data,

    input  wire         ring_cons_valid,
    output wire         ring_cons_ready,
    input  wire [10:0]  ring_cons_count,
    output wire         ring_credit_valid,
    input  wire         ring_credit_ready,
    output wire [10:0]  ring_credit_count,

    input  wire         zup_valid,
    output wire         zup_ready,
    input  wire [12:0]  zup_tile,
    input  wire [15:0]  zup_depth,

    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [7:0]   axi_awaddr,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    input  wire [7:0]   axi_araddr,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp
);

    assign scan_out = 16'd0;

    // clocks and resets
    wire ctl_clk;
    wire core_reset_n;
    wire ctl_reset_n;
    wire core_reset = !core_reset_n;
    wire ctl_reset = !ctl_reset_n;

    // Assertions start once the reset input and its synchronised copy have
    // both released, so that random register starts before the first reset
    // are not judged.
    wire checking = rst_n && core_reset_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .reset_n_out (core_reset_n)
    );

    reset_sync u_ctl_reset (
        .clk         (ctl_clk),
        .reset_n_in  (ctl_rst_n),
        .reset_n_out (ctl_reset_n)
    );

    control_clock u_control_clock (
        .clk       (clk),
        .ctl_phase (ctl_phase),
        .ctl_rst_n (ctl_rst_n),
        .ctl_reset (ctl_reset),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .ctl_clk   (ctl_clk)
    );

    // control registers
    wire [5:0]   control;
    wire         clear_toggle;
    wire         clear_taken;
    wire         clear_busy;
    wire         clear_full;
    wire         hiz_valid;
    wire         error_clear_toggle;
    wire [5:0]   error_clear_mask;
    wire [5:0]   errors;
    wire [10:0]  ring_credits_held;
    wire [10:0]  ring_unconsumed;
    wire [255:0] counters;

    control_regs u_control_regs (
        .ctl_clk            (ctl_clk),
        .ctl_reset          (ctl_reset),
        .core_reset         (core_reset),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_awaddr         (axi_awaddr),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .axi_bresp          (axi_bresp),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_araddr         (axi_araddr),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .control            (control),
        .clear_toggle       (clear_toggle),
        .clear_taken        (clear_taken),
        .clear_busy         (clear_busy),
        .clear_full         (clear_full),
        .hiz_valid          (hiz_valid),
        .error_clear_toggle (error_clear_toggle),
        .error_clear_mask   (error_clear_mask),
        .errors             (errors),
        .ring_credits_held  (ring_credits_held),
        .ring_unconsumed    (ring_unconsumed),
        .counters           (counters)
    );

    // input links
    // Each index beat carries CONTROL bits 5:0 from its capture, which is
    // where its batch takes its settings.
    wire         pos_head_valid;
    wire [129:0] pos_head;
    wire         pos_take;
    wire         pos_port_valid;
    wire         idx_head_valid;
    wire [70:0]  idx_head;
    wire         idx_take;
    wire         idx_port_valid;

    // Only the count, last and mask bits of a capture are counted.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [129:0] pos_port;
    wire [70:0]  idx_port;
    /* verilator lint_on UNUSEDSIGNAL */

    input_buffer #(.WIDTH(130)) u_pos_input (
        .clk           (clk),
        .reset         (core_reset),
        .in_valid      (pos_valid),
        .in_ready      (pos_ready),
        .in_data       ({pos_last, pos_count, pos_data}),
        .hold          (1'b0),
        .out_valid     (pos_head_valid),
        .out_data      (pos_head),
        .out_take      (pos_take),
        .accepted      (pos_port_valid),
        .accepted_data (pos_port)
    );

    input_buffer #(.WIDTH(71)) u_idx_input (
        .clk           (clk),
        .reset         (core_reset),
        .in_valid      (idx_valid),
        .in_ready      (idx_ready),
        .in_data       ({control, idx_last, idx_mask, idx_data}),
        .hold          (1'b0),
        .out_valid     (idx_head_valid),
        .out_data      (idx_head),
        .out_take      (idx_take),
        .accepted      (idx_port_valid),
        .accepted_data (idx_port)
    );

    // slice links
    wire [3:0]   slice_pos_valid;
    wire [3:0]   slice_pos_slot;
    wire [4:0]   slice_pos_vertex;
    wire         slice_pos_count;
    wire         slice_pos_last;
    wire [9:0]   slice_pos_base;
    wire [127:0] slice_pos_data;
    wire [3:0]   slice_pos_credit;
    wire [3:0]   slice_idx_valid;
    wire [3:0]   slice_idx_slot;
    wire [59:0]  slice_idx_data;
    wire [3:0]   slice_idx_mask;
    wire         slice_idx_last;
    wire [5:0]   slice_idx_first;
    wire [5:0]   slice_idx_control;
    wire [3:0]   slice_idx_credit;
    wire [3:0]   slice_slot_free;
    wire [3:0]   zreq_valid;
    wire [19:0]  zreq_tag;
    wire [23:0]  zreq_qx;
    wire [23:0]  zreq_qy;
    wire [15:0]  zreq_tiles;
    wire [63:0]  zreq_depth;
    wire [3:0]   zreq_greater;
    wire [3:0]   zreq_credit;
    wire [3:0]   zrsp_valid;
    wire [19:0]  zrsp_tag;
    wire [3:0]   zrsp_cull;
    wire [3:0]   rec_valid;
    wire [255:0] rec_data;
    wire [3:0]   rec_credit;
    wire [3:0]   kill_valid;
    wire [39:0]  kill_base;
    wire [127:0] kill_mask;
    wire [3:0]   kill_credit;
    wire [3:0]   evt_tested;
    wire [3:0]   evt_backface;
    wire [3:0]   evt_zero_area;
    wire [3:0]   evt_small;
    wire [3:0]   evt_hiz;
    wire [3:0]   evt_index_range;

    // dealer
    wire [1:0] allocate_count;
    wire       error_empty_beat;
    wire       error_too_long;

    batch_dealer u_batch_dealer (
        .clk               (clk),
        .reset             (core_reset),
        .pos_valid         (pos_head_valid),
        .pos_data          (pos_head[127:0]),
        .pos_count         (pos_head[128]),
        .pos_last          (pos_head[129]),
        .pos_take          (pos_take),
        .idx_valid         (idx_head_valid),
        .idx_data          (idx_head[59:0]),
        .idx_mask          (idx_head[63:60]),
        .idx_last          (idx_head[64]),
        .idx_control       (idx_head[70:65]),
        .idx_take          (idx_take),
        .pos_port_valid    (pos_port_valid),
        .pos_port_count    (pos_port[128]),
        .pos_port_last     (pos_port[129]),
        .idx_port_valid    (idx_port_valid),
        .idx_port_mask     (idx_port[63:60]),
        .idx_port_last     (idx_port[64]),
        .slice_pos_valid   (slice_pos_valid),
        .slice_pos_slot    (slice_pos_slot),
        .slice_pos_vertex  (slice_pos_vertex),
        .slice_pos_count   (slice_pos_count),
        .slice_pos_last    (slice_pos_last),
        .slice_pos_base    (slice_pos_base),
        .slice_pos_data    (slice_pos_data),
        .slice_pos_credit  (slice_pos_credit),
        .slice_idx_valid   (slice_idx_valid),
        .slice_idx_slot    (slice_idx_slot),
        .slice_idx_data    (slice_idx_data),
        .slice_idx_mask    (slice_idx_mask),
        .slice_idx_last    (slice_idx_last),
        .slice_idx_first   (slice_idx_first),
        .slice_idx_control (slice_idx_control),
        .slice_idx_credit  (slice_idx_credit),
        .slice_slot_free   (slice_slot_free),
        .allocate_count    (allocate_count),
        .error_empty_beat  (error_empty_beat),
        .error_too_long    (error_too_long)
    );

    // slices
    // The flow stitches the slice chains into the top's, so their outputs
    // stay open here.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] slice_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    cull_slice u_slice0 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:0]),
        .scan_out        (slice_scan_out[3:0]),
        .pos_valid       (slice_pos_valid[0]),
        .pos_slot        (slice_pos_slot),
        .pos_vertex      (slice_pos_vertex),
        .pos_count       (slice_pos_count),
        .pos_last        (slice_pos_last),
        .pos_base        (slice_pos_base),
        .pos_data        (slice_pos_data),
        .pos_credit      (slice_pos_credit[0]),
        .idx_valid       (slice_idx_valid[0]),
        .idx_slot        (slice_idx_slot),
        .idx_data        (slice_idx_data),
        .idx_mask        (slice_idx_mask),
        .idx_last        (slice_idx_last),
        .idx_first       (slice_idx_first),
        .idx_control     (slice_idx_control),
        .idx_credit      (slice_idx_credit[0]),
        .slot_free       (slice_slot_free[0]),
        .zreq_valid      (zreq_valid[0]),
        .zreq_tag        (zreq_tag[4:0]),
        .zreq_qx         (zreq_qx[5:0]),
        .zreq_qy         (zreq_qy[5:0]),
        .zreq_tiles      (zreq_tiles[3:0]),
        .zreq_depth      (zreq_depth[15:0]),
        .zreq_greater    (zreq_greater[0]),
        .zreq_credit     (zreq_credit[0]),
        .zrsp_valid      (zrsp_valid[0]),
        .zrsp_tag        (zrsp_tag[4:0]),
        .zrsp_cull       (zrsp_cull[0]),
        .rec_valid       (rec_valid[0]),
        .rec_data        (rec_data[63:0]),
        .rec_credit      (rec_credit[0]),
        .kill_valid      (kill_valid[0]),
        .kill_base       (kill_base[9:0]),
        .kill_mask       (kill_mask[31:0]),
        .kill_credit     (kill_credit[0]),
        .evt_tested      (evt_tested[0]),
        .evt_backface    (evt_backface[0]),
        .evt_zero_area   (evt_zero_area[0]),
        .evt_small       (evt_small[0]),
        .evt_hiz         (evt_hiz[0]),
        .evt_index_range (evt_index_range[0])
    );

    cull_slice u_slice1 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:4]),
        .scan_out        (slice_scan_out[7:4]),
        .pos_valid       (slice_pos_valid[1]),
        .pos_slot        (slice_pos_slot),
        .pos_vertex      (slice_pos_vertex),
        .pos_count       (slice_pos_count),
        .pos_last        (slice_pos_last),
        .pos_base        (slice_pos_base),
        .pos_data        (slice_pos_data),
        .pos_credit      (slice_pos_credit[1]),
        .idx_valid       (slice_idx_valid[1]),
        .idx_slot        (slice_idx_slot),
        .idx_data        (slice_idx_data),
        .idx_mask        (slice_idx_mask),
        .idx_last        (slice_idx_last),
        .idx_first       (slice_idx_first),
        .idx_control     (slice_idx_control),
        .idx_credit      (slice_idx_credit[1]),
        .slot_free       (slice_slot_free[1]),
        .zreq_valid      (zreq_valid[1]),
        .zreq_tag        (zreq_tag[9:5]),
        .zreq_qx         (zreq_qx[11:6]),
        .zreq_qy         (zreq_qy[11:6]),
        .zreq_tiles      (zreq_tiles[7:4]),
        .zreq_depth      (zreq_depth[31:16]),
        .zreq_greater    (zreq_greater[1]),
        .zreq_credit     (zreq_credit[1]),
        .zrsp_valid      (zrsp_valid[1]),
        .zrsp_tag        (zrsp_tag[9:5]),
        .zrsp_cull       (zrsp_cull[1]),
        .rec_valid       (rec_valid[1]),
        .rec_data        (rec_data[127:64]),
        .rec_credit      (rec_credit[1]),
        .kill_valid      (kill_valid[1]),
        .kill_base       (kill_base[19:10]),
        .kill_mask       (kill_mask[63:32]),
        .kill_credit     (kill_credit[1]),
        .evt_tested      (evt_tested[1]),
        .evt_backface    (evt_backface[1]),
        .evt_zero_area   (evt_zero_area[1]),
        .evt_small       (evt_small[1]),
        .evt_hiz         (evt_hiz[1]),
        .evt_index_range (evt_index_range[1])
    );

    cull_slice u_slice2 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[11:8]),
        .scan_out        (slice_scan_out[11:8]),
        .pos_valid       (slice_pos_valid[2]),
        .pos_slot        (slice_pos_slot),
        .pos_vertex      (slice_pos_vertex),
        .pos_count       (slice_pos_count),
        .pos_last        (slice_pos_last),
        .pos_base        (slice_pos_base),
        .pos_data        (slice_pos_data),
        .pos_credit      (slice_pos_credit[2]),
        .idx_valid       (slice_idx_valid[2]),
        .idx_slot        (slice_idx_slot),
        .idx_data        (slice_idx_data),
        .idx_mask        (slice_idx_mask),
        .idx_last        (slice_idx_last),
        .idx_first       (slice_idx_first),
        .idx_control     (slice_idx_control),
        .idx_credit      (slice_idx_credit[2]),
        .slot_free       (slice_slot_free[2]),
        .zreq_valid      (zreq_valid[2]),
        .zreq_tag        (zreq_tag[14:10]),
        .zreq_qx         (zreq_qx[17:12]),
        .zreq_qy         (zreq_qy[17:12]),
        .zreq_tiles      (zreq_tiles[11:8]),
        .zreq_depth      (zreq_depth[47:32]),
        .zreq_greater    (zreq_greater[2]),
        .zreq_credit     (zreq_credit[2]),
        .zrsp_valid      (zrsp_valid[2]),
        .zrsp_tag        (zrsp_tag[14:10]),
        .zrsp_cull       (zrsp_cull[2]),
        .rec_valid       (rec_valid[2]),
        .rec_data        (rec_data[191:128]),
        .rec_credit      (rec_credit[2]),
        .kill_valid      (kill_valid[2]),
        .kill_base       (kill_base[29:20]),
        .kill_mask       (kill_mask[95:64]),
        .kill_credit     (kill_credit[2]),
        .evt_tested      (evt_tested[2]),
        .evt_backface    (evt_backface[2]),
        .evt_zero_area   (evt_zero_area[2]),
        .evt_small       (evt_small[2]),
        .evt_hiz         (evt_hiz[2]),
        .evt_index_range (evt_index_range[2])
    );

    cull_slice u_slice3 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:12]),
        .scan_out        (slice_scan_out[15:12]),
        .pos_valid       (slice_pos_valid[3]),
        .pos_slot        (slice_pos_slot),
        .pos_vertex      (slice_pos_vertex),
        .pos_count       (slice_pos_count),
        .pos_last        (slice_pos_last),
        .pos_base        (slice_pos_base),
        .pos_data        (slice_pos_data),
        .pos_credit      (slice_pos_credit[3]),
        .idx_valid       (slice_idx_valid[3]),
        .idx_slot        (slice_idx_slot),
        .idx_data        (slice_idx_data),
        .idx_mask        (slice_idx_mask),
        .idx_last        (slice_idx_last),
        .idx_first       (slice_idx_first),
        .idx_control     (slice_idx_control),
        .idx_credit      (slice_idx_credit[3]),
        .slot_free       (slice_slot_free[3]),
        .zreq_valid      (zreq_valid[3]),
        .zreq_tag        (zreq_tag[19:15]),
        .zreq_qx         (zreq_qx[23:18]),
        .zreq_qy         (zreq_qy[23:18]),
        .zreq_tiles      (zreq_tiles[15:12]),
        .zreq_depth      (zreq_depth[63:48]),
        .zreq_greater    (zreq_greater[3]),
        .zreq_credit     (zreq_credit[3]),
        .zrsp_valid      (zrsp_valid[3]),
        .zrsp_tag        (zrsp_tag[19:15]),
        .zrsp_cull       (zrsp_cull[3]),
        .rec_valid       (rec_valid[3]),
        .rec_data        (rec_data[255:192]),
        .rec_credit      (rec_credit[3]),
        .kill_valid      (kill_valid[3]),
        .kill_base       (kill_base[39:30]),
        .kill_mask       (kill_mask[127:96]),
        .kill_credit     (kill_credit[3]),
        .evt_tested      (evt_tested[3]),
        .evt_backface    (evt_backface[3]),
        .evt_zero_area   (evt_zero_area[3]),
        .evt_small       (evt_small[3]),
        .evt_hiz         (evt_hiz[3]),
        .evt_index_range (evt_index_range[3])
    );

    // hierarchical-Z buffer
    wire        update_head_valid;
    wire [28:0] update_head;
    wire        update_take;
    wire        update_hold;
    wire        update_port_valid;
    wire        event_update;
    wire        error_tile_range;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [28:0] update_port;
    /* verilator lint_on UNUSEDSIGNAL */

    input_buffer #(.WIDTH(29)) u_zup_input (
        .clk           (clk),
        .reset         (core_reset),
        .in_valid      (zup_valid),
        .in_ready      (zup_ready),
        .in_data       ({zup_depth, zup_tile}),
        .hold          (update_hold),
        .out_valid     (update_head_valid),
        .out_data      (update_head),
        .out_take      (update_take),
        .accepted      (update_port_valid),
        .accepted_data (update_port)
    );

    hiz_buffer u_hiz_buffer (
        .clk               (clk),
        .reset             (core_reset),
        .checking          (checking),
        .update_valid      (update_head_valid),
        .update_tile       (update_head[12:0]),
        .update_depth      (update_head[28:13]),
        .update_take       (update_take),
        .update_hold       (update_hold),
        .update_port_valid (update_port_valid),
        .update_port_tile  (update_port[12:0]),
        .depth_greater     (control[5]),
        .clear_toggle      (clear_toggle),
        .ctl_reset         (ctl_reset),
        .clear_taken       (clear_taken),
        .busy              (clear_busy),
        .full              (clear_full),
        .valid             (hiz_valid),
        .request_valid     (zreq_valid),
        .request_tag       (zreq_tag),
        .request_qx        (zreq_qx),
        .request_qy        (zreq_qy),
        .request_tiles     (zreq_tiles),
        .request_depth     (zreq_depth),
        .request_greater   (zreq_greater),
        .request_credit    (zreq_credit),
        .response_valid    (zrsp_valid),
        .response_tag      (zrsp_tag),
        .response_cull     (zrsp_cull),
        .event_update      (event_update),
        .error_tile_range  (error_tile_range)
    );

    // order queues and merge
    genvar g;

    wire [3:0]   head_valid;
    wire [255:0] head_word;
    wire [3:0]   head_skip;
    wire [3:0]   take_word;
    wire [3:0]   take_first;
    wire [1:0]   sent_survivors;
    wire [1:0]   sent_batches;
    wire [3:0]   kill_recorded;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_queue
            order_queue u_order_queue (
                .clk          (clk),
                .reset        (core_reset),
                .slice_valid  (rec_valid[g]),
                .slice_data   (rec_data[64*g +: 64]),
                .slice_credit (rec_credit[g]),
                .head_valid   (head_valid[g]),
                .head_word    (head_word[64*g +: 64]),
                .head_skip    (head_skip[g]),
                .take_word    (take_word[g]),
                .take_first   (take_first[g])
            );
        end
    endgenerate

    survivor_merge u_survivor_merge (
        .clk            (clk),
        .reset          (core_reset),
        .head_valid     (head_valid),
        .head_word      (head_word),
        .head_skip      (head_skip),
        .take_word      (take_word),
        .take_first     (take_first),
        .kill_recorded  (kill_recorded),
        .surv_valid     (surv_valid),
        .surv_ready     (surv_ready),
        .surv_data      (surv_data),
        .sent_survivors (sent_survivors),
        .sent_batches   (sent_batches)
    );

    // ring
    wire        consume_head_valid;
    wire [10:0] consume_head;
    wire        consume_take;
    wire        error_ring_overflow;
    wire        error_ring_underflow;

    // The scoreboard takes every consumption beat in the cycle after its
    // acceptance, so the head is the port's own count.
    /* verilator lint_off PINCONNECTEMPTY */
    input_buffer #(.WIDTH(11)) u_ring_input (
        .clk           (clk),
        .reset         (core_reset),
        .in_valid      (ring_cons_valid),
        .in_ready      (ring_cons_ready),
        .in_data       (ring_cons_count),
        .hold          (1'b0),
        .out_valid     (consume_head_valid),
        .out_data      (consume_head),
        .out_take      (consume_take),
        .accepted      (),
        .accepted_data ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ring_scoreboard u_ring_scoreboard (
        .clk             (clk),
        .reset           (core_reset),
        .checking        (checking),
        .allocate_count  (allocate_count),
        .kill_valid      (kill_valid),
        .kill_base       (kill_base),
        .kill_mask       (kill_mask),
        .kill_credit     (kill_credit),
        .kill_recorded   (kill_recorded),
        .consume_valid   (consume_head_valid),
        .consume_count   (consume_head),
        .consume_take    (consume_take),
        .credit_valid    (ring_credit_valid),
        .credit_ready    (ring_credit_ready),
        .credit_count    (ring_credit_count),
        .credits_held    (ring_credits_held),
        .unconsumed      (ring_unconsumed),
        .error_overflow  (error_ring_overflow),
        .error_underflow (error_ring_underflow)
    );

    // counters and error bits
    event_counters u_event_counters (
        .clk                  (clk),
        .reset                (core_reset),
        .tested               (evt_tested),
        .backface             (evt_backface),
        .zero_area            (evt_zero_area),
        .small_primitive      (evt_small),
        .hiz                  (evt_hiz),
        .survivors            (sent_survivors),
        .batches              (sent_batches),
        .update               (event_update),
        .error_index_range    (evt_index_range),
        .error_empty_beat     (error_empty_beat),
        .error_ring_overflow  (error_ring_overflow),
        .error_ring_underflow (error_ring_underflow),
        .error_too_long       (error_too_long),
        .error_tile_range     (error_tile_range),
        .ctl_reset            (ctl_reset),
        .error_clear_toggle   (error_clear_toggle),
        .error_clear_mask     (error_clear_mask),
        .counters             (counters),
        .errors               (errors)
    );

    // A batch's end must not leave before the scoreboard has its kill. Kills
    // and ends of one slice come in batch order, so a count of each suffices.
    reg [7:0] kills_seen [0:3];
    reg [7:0] ends_seen [0:3];

    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            if (core_reset) begin
                kills_seen[s] <= 8'd0;
                ends_seen[s] <= 8'd0;
            end else begin
                kills_seen[s] <= kills_seen[s] + {7'd0, kill_recorded[s]};
                ends_seen[s] <= ends_seen[s]
                                + {7'd0, surv_valid[0] && surv_ready && surv_data[41] && surv_data[37:36] == s[1:0]}
                                + {7'd0, surv_valid[1] && surv_ready && surv_data[89] && surv_data[85:84] == s[1:0]};
            end
        end
    end

    always @(posedge clk) begin
        if (checking && surv_valid[0] && surv_ready) begin
            if (surv_data[41]) begin
                assert (kills_seen[surv_data[37:36]] != ends_seen[surv_data[37:36]])
                    else $error("batch end left before its kill was recorded");
            end
            if (surv_valid[1] && surv_data[89]) begin
                assert (kills_seen[surv_data[85:84]] != ends_seen[surv_data[85:84]])
                    else $error("batch end left before its kill was recorded");
            end
        end
    end

endmodule
