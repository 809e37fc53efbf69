// Cull slice, which stores positions, tests one triangle a cycle and sends survivors, lookups and kills
module cull_slice #(
    parameter TRIANGLE_QUEUE_DEPTH = 20
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    // Scan chains are stitched by the flow
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]   scan_out,

    input  wire         pos_valid,
    input  wire [3:0]   pos_slot,
    input  wire [4:0]   pos_vertex,
    input  wire         pos_count,
    input  wire         pos_last,
    input  wire [9:0]   pos_base,
    input  wire [127:0] pos_data,
    output wire         pos_credit,

    input  wire         idx_valid,
    input  wire [3:0]   idx_slot,
    input  wire [59:0]  idx_data,
    input  wire [3:0]   idx_mask,
    input  wire         idx_last,
    // Triangle numbers are counted at the issue stage, which gives the same numbers
    // verilator lint_off UNUSEDSIGNAL
    input  wire [5:0]   idx_first,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [5:0]   idx_control,
    output wire         idx_credit,

    output wire         slot_free,

    output wire         zreq_valid,
    output wire [4:0]   zreq_tag,
    output wire [5:0]   zreq_qx,
    output wire [5:0]   zreq_qy,
    output wire [3:0]   zreq_tiles,
    output wire [15:0]  zreq_depth,
    output wire         zreq_greater,
    input  wire         zreq_credit,

    input  wire         zrsp_valid,
    input  wire [4:0]   zrsp_tag,
    input  wire         zrsp_cull,

    output wire         rec_valid,
    output wire [63:0]  rec_data,
    input  wire         rec_credit,

    output wire         kill_valid,
    output wire [9:0]   kill_base,
    output wire [31:0]  kill_mask,
    input  wire         kill_credit,

    output wire         evt_tested,
    output wire         evt_backface,
    output wire         evt_zero_area,
    output wire         evt_small,
    output wire         evt_hiz,
    output wire         evt_index_range
);

    assign scan_out = 4'd0;

    // Boundary register on the reset, which then fans out from inside the slice
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end


    wire test_enable = scan_en | test_mode;

    // Input registers
    reg         pos_valid_q;
    reg [3:0]   pos_slot_q;
    reg [4:0]   pos_vertex_q;
    reg         pos_count_q;
    reg         pos_last_q;
    reg [9:0]   pos_base_q;
    reg [127:0] pos_data_q;
    reg         idx_valid_q;
    reg [3:0]   idx_slot_q;
    reg [59:0]  idx_data_q;
    reg [3:0]   idx_mask_q;
    reg         idx_last_q;
    reg [5:0]   idx_control_q;
    reg         zreq_credit_q;
    reg         zrsp_valid_q;
    reg [4:0]   zrsp_tag_q;
    reg         zrsp_cull_q;
    reg         rec_credit_q;
    reg         kill_credit_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            pos_valid_q <= 1'b0;
            idx_valid_q <= 1'b0;
            zreq_credit_q <= 1'b0;
            zrsp_valid_q <= 1'b0;
            rec_credit_q <= 1'b0;
            kill_credit_q <= 1'b0;
        end else begin
            pos_valid_q <= pos_valid;
            idx_valid_q <= idx_valid;
            zreq_credit_q <= zreq_credit;
            zrsp_valid_q <= zrsp_valid;
            rec_credit_q <= rec_credit;
            kill_credit_q <= kill_credit;
        end
    end

    always @(posedge clk) begin
        pos_slot_q <= pos_slot;
        pos_vertex_q <= pos_vertex;
        pos_count_q <= pos_count;
        pos_last_q <= pos_last;
        pos_base_q <= pos_base;
        pos_data_q <= pos_data;
        idx_slot_q <= idx_slot;
        idx_data_q <= idx_data;
        idx_mask_q <= idx_mask;
        idx_last_q <= idx_last;
        idx_control_q <= idx_control;
        zrsp_tag_q <= zrsp_tag;
        zrsp_cull_q <= zrsp_cull;
    end

    // Position store
    wire [3:0]   bank_busy;
    wire [3:0]   read_enable;
    wire [27:0]  read_address;
    wire [255:0] read_data;
    wire [3:0]   batch;
    wire [5:0]   test_written;
    wire         test_known;
    wire [5:0]   next_written;
    wire         advance;
    wire [3:0]   retire_slot;
    wire [5:0]   retire_count;
    wire [9:0]   retire_base;

    // The batch passed by the issue stage releases its slot state and cache half one cycle later
    reg released;

    always @(posedge clk) begin
        if (!reset_n)
            released <= 1'b0;
        else
            released <= advance;
    end

    position_store u_position_store (
        .clk           (clk),
        .rst_n         (reset_n),
        .beat_valid    (pos_valid_q),
        .beat_slot     (pos_slot_q),
        .beat_vertex   (pos_vertex_q),
        .beat_count    (pos_count_q),
        .beat_last     (pos_last_q),
        .beat_base     (pos_base_q),
        .beat_data     (pos_data_q),
        .beat_credit   (pos_credit),
        .bank_busy     (bank_busy),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .test_slot     (batch),
        .test_written  (test_written),
        .test_known    (test_known),
        .next_written  (next_written),
        .release_slot  (released),
        .retire_slot   (retire_slot),
        .retire_count  (retire_count),
        .retire_base   (retire_base)
    );

    // Index FIFO
    wire        head_valid;
    wire [14:0] head_index;
    wire        head_last;
    wire        head_empty;
    wire        pop;
    wire        split;

    index_fifo u_index_fifo (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_enable  (test_enable),
        .beat_valid   (idx_valid_q),
        .beat_data    (idx_data_q),
        .beat_mask    (idx_mask_q),
        .beat_last    (idx_last_q),
        .entry_credit (idx_credit),
        .head_valid   (head_valid),
        .head_index   (head_index),
        .head_last    (head_last),
        .head_empty   (head_empty),
        .pop          (pop),
        .split        (split)
    );

    // Issue
    wire [2:0]  fetched;
    wire        release_claim;
    wire        retire;
    wire        claims_none;
    wire        claims_one;
    wire        issue_valid;
    wire        issue_triangle;
    wire        issue_end;
    wire [14:0] issue_index;
    wire        issue_half;
    wire [95:0] issue_select;
    wire [5:0]  issue_number;
    wire [5:0]  issue_control;

    triangle_issue #(
        .TRIANGLE_QUEUE_DEPTH (TRIANGLE_QUEUE_DEPTH)
    ) u_triangle_issue (
        .clk            (clk),
        .rst_n          (reset_n),
        .beat_valid     (idx_valid_q),
        .beat_slot      (idx_slot_q),
        .beat_control   (idx_control_q),
        .head_valid     (head_valid),
        .head_index     (head_index),
        .head_last      (head_last),
        .head_empty     (head_empty),
        .pop            (pop),
        .split          (split),
        .fetched        (fetched),
        .written        (test_written),
        .known          (test_known),
        .batch          (batch),
        .advance        (advance),
        .release_claim  (release_claim),
        .retire         (retire),
        .claims_none    (claims_none),
        .claims_one     (claims_one),
        .issue_valid    (issue_valid),
        .issue_triangle (issue_triangle),
        .issue_end      (issue_end),
        .issue_index    (issue_index),
        .issue_half     (issue_half),
        .issue_select   (issue_select),
        .issue_number   (issue_number),
        .issue_control  (issue_control),
        .index_range    (evt_index_range)
    );

    // Vertex cache and crossbar
    wire [167:0] position;

    vertex_cache u_vertex_cache (
        .clk             (clk),
        .rst_n           (reset_n),
        .test_enable     (test_enable),
        .current_slot    (batch),
        .current_written (test_written),
        .next_written    (next_written),
        .release_half    (released),
        .bank_busy       (bank_busy),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .read_data       (read_data),
        .probe_index     (head_index),
        .probe_fetched   (fetched),
        .select_half     (issue_half),
        .select          (issue_select),
        .select_position (position)
    );

    // Tests
    wire        enqueue;
    wire        survivor;
    wire        batch_end;
    wire [21:0] record;
    wire        lookup;
    wire [5:0]  quad_x;
    wire [5:0]  quad_y;
    wire [3:0]  tiles;
    wire [15:0] depth;
    wire        greater;

    cull_tests u_cull_tests (
        .clk           (clk),
        .rst_n         (reset_n),
        .in_valid      (issue_valid),
        .in_triangle   (issue_triangle),
        .in_end        (issue_end),
        .in_index      (issue_index),
        .in_number     (issue_number),
        .in_control    (issue_control),
        .in_position   (position),
        .out_enqueue   (enqueue),
        .out_release   (release_claim),
        .out_survivor  (survivor),
        .out_end       (batch_end),
        .out_record    (record),
        .out_lookup    (lookup),
        .out_quad_x    (quad_x),
        .out_quad_y    (quad_y),
        .out_tiles     (tiles),
        .out_depth     (depth),
        .out_greater   (greater),
        .evt_tested    (evt_tested),
        .evt_backface  (evt_backface),
        .evt_zero_area (evt_zero_area),
        .evt_small     (evt_small)
    );

    // Depth wait queue
    wire        retire_allowed;
    wire        end_allowed;
    wire        retire_survivor;
    wire        retire_end;
    wire [21:0] retire_record;

    depth_wait_queue #(
        .TRIANGLE_QUEUE_DEPTH (TRIANGLE_QUEUE_DEPTH)
    ) u_depth_wait_queue (
        .clk              (clk),
        .rst_n            (reset_n),
        .enqueue          (enqueue),
        .enqueue_survivor (survivor),
        .enqueue_end      (batch_end),
        .enqueue_record   (record),
        .enqueue_lookup   (lookup),
        .enqueue_quad_x   (quad_x),
        .enqueue_quad_y   (quad_y),
        .enqueue_tiles    (tiles),
        .enqueue_depth    (depth),
        .enqueue_greater  (greater),
        .zreq_valid       (zreq_valid),
        .zreq_tag         (zreq_tag),
        .zreq_qx          (zreq_qx),
        .zreq_qy          (zreq_qy),
        .zreq_tiles       (zreq_tiles),
        .zreq_depth       (zreq_depth),
        .zreq_greater     (zreq_greater),
        .zreq_credit      (zreq_credit_q),
        .zrsp_valid       (zrsp_valid_q),
        .zrsp_tag         (zrsp_tag_q),
        .zrsp_cull        (zrsp_cull_q),
        .retire_allowed   (retire_allowed),
        .end_allowed      (end_allowed),
        .retire           (retire),
        .retire_survivor  (retire_survivor),
        .retire_end       (retire_end),
        .retire_record    (retire_record),
        .evt_hiz          (evt_hiz)
    );

    // Kill mask and slot release
    vertex_reference u_vertex_reference (
        .clk             (clk),
        .rst_n           (reset_n),
        .retire          (retire),
        .retire_survivor (retire_survivor),
        .retire_end      (retire_end),
        .retire_index    (retire_record[14:0]),
        .retire_count    (retire_count),
        .retire_base     (retire_base),
        .retire_slot     (retire_slot),
        .end_allowed     (end_allowed),
        .kill_valid      (kill_valid),
        .kill_base       (kill_base),
        .kill_mask       (kill_mask),
        .kill_credit     (kill_credit_q),
        .slot_free       (slot_free)
    );

    // Order queue words
    survivor_packing u_survivor_packing (
        .clk             (clk),
        .rst_n           (reset_n),
        .retire          (retire),
        .retire_survivor (retire_survivor),
        .retire_end      (retire_end),
        .retire_record   (retire_record),
        .retire_count    (retire_count),
        .claims_none     (claims_none),
        .claims_one      (claims_one),
        .retire_allowed  (retire_allowed),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_credit      (rec_credit_q)
    );

endmodule
