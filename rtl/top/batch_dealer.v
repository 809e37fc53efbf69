// Batch dealer: batch n of both input links goes to slice n mod 4, into the
// slice's position slot (n >> 2) mod 16. The position and index links run
// independently, each with its own batch count, and each may start a batch on
// a slice only while that slice has freed the slot it needs. A beat moves every
// cycle while the slice it addresses holds buffer credits, so batch and slice
// changes cost nothing. Ring allocation and the beat errors are counted from
// the input stages' capture registers, as the ports accept the beats.
module batch_dealer (
    input  wire         clk,
    input  wire         reset,

    // position link head
    input  wire         pos_valid,
    input  wire [127:0] pos_data,
    input  wire         pos_count,
    input  wire         pos_last,
    output wire         pos_take,

    // index link head
    input  wire         idx_valid,
    input  wire [59:0]  idx_data,
    input  wire [3:0]   idx_mask,
    input  wire         idx_last,
    input  wire [5:0]   idx_control,
    output wire         idx_take,

    // beats as the ports accept them
    input  wire         pos_port_valid,
    input  wire         pos_port_count,
    input  wire         pos_port_last,
    input  wire         idx_port_valid,
    input  wire [3:0]   idx_port_mask,
    input  wire         idx_port_last,

    // to the slices
    output reg  [3:0]   slice_pos_valid,
    output reg  [3:0]   slice_pos_slot,
    output reg  [4:0]   slice_pos_vertex,
    output reg          slice_pos_count,
    output reg          slice_pos_last,
    output reg  [9:0]   slice_pos_base,
    output reg  [127:0] slice_pos_data,
    input  wire [3:0]   slice_pos_credit,
    output reg  [3:0]   slice_idx_valid,
    output reg  [3:0]   slice_idx_slot,
    output reg  [59:0]  slice_idx_data,
    output reg  [3:0]   slice_idx_mask,
    output reg          slice_idx_last,
    output reg  [5:0]   slice_idx_first,
    output reg  [5:0]   slice_idx_control,
    input  wire [3:0]   slice_idx_credit,
    input  wire [3:0]   slice_slot_free,

    // ring allocation and errors
    output reg  [1:0]   allocate_count,
    output reg          error_empty_beat,
    output reg          error_too_long
);


    // slice returns
    reg [3:0] pos_credit_q;
    reg [3:0] idx_credit_q;
    reg [3:0] slot_free_q;

    always @(posedge clk) begin
        if (reset) begin
            pos_credit_q <= 4'd0;
            idx_credit_q <= 4'd0;
            slot_free_q <= 4'd0;
        end else begin
            pos_credit_q <= slice_pos_credit;
            idx_credit_q <= slice_idx_credit;
            slot_free_q <= slice_slot_free;
        end
    end

    // position batch state
    reg [5:0] pos_batch;
    reg [5:0] pos_vertices;
    reg [9:0] ring_next;
    reg [2:0] pos_credits [0:3];
    reg [4:0] pos_slots [0:3];

    wire [1:0] pos_slice = pos_batch[1:0];
    wire       pos_first = pos_vertices == 6'd0;
    wire       pos_full = pos_vertices[5];
    wire       pos_has_credit = pos_credits[pos_slice] != 3'd0 || pos_credit_q[pos_slice];
    wire       pos_has_slot = !pos_slots[pos_slice][4];

    // A beat reaching past vertex 31 keeps only its first vertex, and a beat
    // wholly beyond it is dropped. When that beat is the last, the beat that
    // held vertex 31 still sits in the output registers and is sent again
    // with last set, so the slice sees a proper end.
    wire       pos_clip = pos_vertices == 6'd31 && pos_count;
    wire [1:0] pos_accepted = pos_full ? 2'd0 : pos_clip ? 2'd1 : {pos_count, !pos_count};
    wire       pos_send = !pos_full || pos_last;
    wire       pos_ready = pos_send ? pos_has_credit && (!pos_first || pos_has_slot) : 1'b1;
    wire       pos_move = pos_valid && pos_ready;
    wire       pos_sent = pos_move && pos_send;

    assign pos_take = pos_move;

    always @(posedge clk) begin
        if (reset) begin
            pos_batch <= 6'd0;
            pos_vertices <= 6'd0;
            ring_next <= 10'd0;
        end else if (pos_move) begin
            ring_next <= ring_next + {8'd0, pos_accepted};
            if (pos_last) begin
                pos_batch <= pos_batch + 6'd1;
                pos_vertices <= 6'd0;
            end else begin
                pos_vertices <= pos_vertices + {4'd0, pos_accepted};
            end
        end
    end

    // position credits and slots
    // Both outcomes are formed before the send decision picks one.
    reg [2:0] pos_credit_kept [0:3];
    reg [4:0] pos_slot_freed [0:3];
    reg [3:0] pos_spends;

    always @(*) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            pos_credit_kept[i] = pos_credits[i] + {2'd0, pos_credit_q[i]};
            pos_slot_freed[i] = pos_slots[i] - {4'd0, slot_free_q[i]};
            pos_spends[i] = pos_sent && pos_slice == i[1:0];
        end
    end

    always @(posedge clk) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            if (reset) begin
                pos_credits[i] <= 3'd4;
                pos_slots[i] <= 5'd0;
            end else begin
                pos_credits[i] <= pos_spends[i] ? pos_credit_kept[i] - 3'd1 : pos_credit_kept[i];
                pos_slots[i] <= pos_spends[i] && pos_first ? pos_slot_freed[i] + 5'd1 : pos_slot_freed[i];
            end
        end
    end

    // position outputs
    always @(posedge clk) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            if (reset) begin
                slice_pos_valid[i] <= 1'b0;
            end else begin
                slice_pos_valid[i] <= pos_sent && pos_slice == i[1:0];
            end
        end
    end

    // The fields load from the head in every cycle outside an overflow, since
    // a slice reads them only with its valid. Past vertex 31 they hold the
    // beat that was sent last.
    always @(posedge clk) begin
        if (!pos_full) begin
            slice_pos_slot <= pos_batch[5:2];
            slice_pos_vertex <= pos_vertices[4:0];
            slice_pos_count <= pos_count && !pos_clip;
            slice_pos_base <= pos_first ? ring_next : slice_pos_base;
            slice_pos_data <= pos_data;
        end
        slice_pos_last <= pos_last;
    end

    // index batch state
    reg [5:0] idx_batch;
    reg [6:0] idx_triangles;
    reg [2:0] idx_room;
    reg       idx_started;
    reg [6:0] idx_credits [0:3];
    reg [3:0] idx_plenty;
    reg [4:0] idx_slots [0:3];

    wire [1:0] idx_slice = idx_batch[1:0];

    // Triangles that still fit in the batch. The room is kept as a register
    // clipped to four, which is all that one beat can use.
    wire [1:0] idx_before1 = {1'b0, idx_mask[0]};
    wire [1:0] idx_before2 = {1'b0, idx_mask[0]} + {1'b0, idx_mask[1]};
    wire [1:0] idx_before3 = idx_before2 + {1'b0, idx_mask[2]};
    wire [3:0] idx_kept;

    assign idx_kept[0] = idx_mask[0] && idx_room != 3'd0;
    assign idx_kept[1] = idx_mask[1] && {1'b0, idx_before1} < idx_room;
    assign idx_kept[2] = idx_mask[2] && {1'b0, idx_before2} < idx_room;
    assign idx_kept[3] = idx_mask[3] && {1'b0, idx_before3} < idx_room;

    wire [2:0] idx_kept_count = {2'd0, idx_kept[0]} + {2'd0, idx_kept[1]}
                                + {2'd0, idx_kept[2]} + {2'd0, idx_kept[3]};
    wire       idx_empty = idx_mask == 4'd0 || idx_room == 3'd0;
    wire [2:0] idx_entries = idx_empty ? 3'd1 : idx_kept_count;
    wire       idx_send = !idx_empty || idx_last;

    // Four credits or more always suffice. Below four the beat's present
    // triangles decide, counted before the batch limit clips them, which can
    // only ask for more than the beat takes and keeps the room compare off
    // the send decision.
    wire [2:0] idx_present = {2'd0, idx_mask[0]} + {2'd0, idx_mask[1]}
                             + {2'd0, idx_mask[2]} + {2'd0, idx_mask[3]};
    wire [2:0] idx_asked = idx_mask == 4'd0 ? 3'd1 : idx_present;
    wire [2:0] idx_few = {1'b0, idx_credits[idx_slice][1:0]} + {2'd0, idx_credit_q[idx_slice]};
    wire       idx_has_credit = idx_plenty[idx_slice] || idx_asked <= idx_few;
    wire       idx_has_slot = !idx_slots[idx_slice][4];
    wire       idx_ready = idx_send ? idx_has_credit && (idx_started || idx_has_slot) : 1'b1;
    wire       idx_move = idx_valid && idx_ready;
    wire       idx_sent = idx_move && idx_send;

    reg  [6:0] idx_left;
    wire [6:0] idx_left_next = idx_left - {4'd0, idx_kept_count};

    assign idx_take = idx_move;

    always @(posedge clk) begin
        if (reset) begin
            idx_batch <= 6'd0;
            idx_triangles <= 7'd0;
            idx_left <= 7'd64;
            idx_room <= 3'd4;
            idx_started <= 1'b0;
        end else if (idx_move) begin
            if (idx_last) begin
                idx_batch <= idx_batch + 6'd1;
                idx_triangles <= 7'd0;
                idx_left <= 7'd64;
                idx_room <= 3'd4;
                idx_started <= 1'b0;
            end else begin
                idx_triangles <= idx_triangles + {4'd0, idx_kept_count};
                idx_left <= idx_left_next;
                idx_room <= idx_left_next[6:2] != 5'd0 ? 3'd4 : idx_left_next[2:0];
                idx_started <= idx_started || idx_sent;
            end
        end
    end

    // index credits and slots
    // Both outcomes are formed before the send decision picks one.
    reg [6:0] idx_credit_kept [0:3];
    reg [6:0] idx_credit_spent [0:3];
    reg [3:0] idx_spends;
    reg [4:0] idx_slot_freed [0:3];

    always @(*) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            idx_credit_kept[i] = idx_credits[i] + {6'd0, idx_credit_q[i]};
            idx_credit_spent[i] = idx_credit_kept[i] - {4'd0, idx_entries};
            idx_spends[i] = idx_sent && idx_slice == i[1:0];
            idx_slot_freed[i] = idx_slots[i] - {4'd0, slot_free_q[i]};
        end
    end

    always @(posedge clk) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            if (reset) begin
                idx_credits[i] <= 7'd64;
                idx_plenty[i] <= 1'b1;
                idx_slots[i] <= 5'd0;
            end else begin
                idx_credits[i] <= idx_spends[i] ? idx_credit_spent[i] : idx_credit_kept[i];
                idx_plenty[i] <= idx_spends[i] ? idx_credit_spent[i] >= 7'd4 : idx_credit_kept[i] >= 7'd4;
                idx_slots[i] <= idx_spends[i] && !idx_started ? idx_slot_freed[i] + 5'd1 : idx_slot_freed[i];
            end
        end
    end

    // index outputs
    always @(posedge clk) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            if (reset) begin
                slice_idx_valid[i] <= 1'b0;
            end else begin
                slice_idx_valid[i] <= idx_sent && idx_slice == i[1:0];
            end
        end
    end

    // Every beat carries CONTROL as it stood at the beat's acceptance, and a
    // batch keeps the settings of its first beat that is sent, so an empty
    // beat that is dropped does not choose them.
    reg [5:0] idx_control_batch;

    always @(posedge clk) begin
        if (idx_sent && !idx_started) begin
            idx_control_batch <= idx_control;
        end
    end

    always @(posedge clk) begin
        slice_idx_slot <= idx_batch[5:2];
        slice_idx_data <= idx_data;
        slice_idx_mask <= idx_kept;
        slice_idx_last <= idx_last;
        slice_idx_first <= idx_triangles[5:0];
        slice_idx_control <= idx_started ? idx_control_batch : idx_control;
    end

    // batches at the ports
    // The batch state above runs behind the input stages, so the vertices
    // and triangle room of the ports' own batches are counted again from the
    // capture registers.
    reg [5:0] port_vertices;
    reg [6:0] port_room;

    wire       port_full = port_vertices[5];
    wire       port_clip = port_vertices == 6'd31 && pos_port_count;
    wire [1:0] port_allocated = port_full ? 2'd0 : port_clip ? 2'd1 : {pos_port_count, !pos_port_count};
    wire [2:0] port_present = {2'd0, idx_port_mask[0]} + {2'd0, idx_port_mask[1]}
                              + {2'd0, idx_port_mask[2]} + {2'd0, idx_port_mask[3]};
    wire       port_beyond = {4'd0, port_present} > port_room;

    always @(posedge clk) begin
        if (reset) begin
            port_vertices <= 6'd0;
            port_room <= 7'd64;
        end else begin
            if (pos_port_valid) begin
                port_vertices <= pos_port_last ? 6'd0 : port_vertices + {4'd0, port_allocated};
            end
            if (idx_port_valid) begin
                port_room <= idx_port_last ? 7'd64
                             : port_beyond ? 7'd0 : port_room - {4'd0, port_present};
            end
        end
    end

    // allocation and errors
    always @(posedge clk) begin
        if (reset) begin
            allocate_count <= 2'd0;
            error_empty_beat <= 1'b0;
            error_too_long <= 1'b0;
        end else begin
            allocate_count <= pos_port_valid ? port_allocated : 2'd0;
            error_empty_beat <= idx_port_valid && idx_port_mask == 4'd0 && !idx_port_last;
            error_too_long <= (pos_port_valid && (port_full || port_clip)) || (idx_port_valid && port_beyond);
        end
    end

endmodule
