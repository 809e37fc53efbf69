// Survivor merge: restores API order by reading the order queue of the oldest
// batch (batch n is in the queue of slice n mod 4) and expanding up to two
// records a cycle, with its own batch number and base slot advanced by each
// batch's vertex count. A batch end waits until the scoreboard has the batch's
// kill, and an end-only word closes the newest queued descriptor when that
// one is still behind the port, or else leaves as an end-only descriptor.
module survivor_merge (
    input  wire         clk,
    input  wire         reset,

    input  wire [3:0]   head_valid,
    input  wire [255:0] head_word,
    input  wire [3:0]   head_skip,
    output reg  [3:0]   take_word,
    output reg  [3:0]   take_first,

    input  wire [3:0]   kill_recorded,

    output reg  [1:0]   surv_valid,
    input  wire         surv_ready,
    output reg  [95:0]  surv_data,

    output reg  [1:0]   sent_survivors,
    output reg  [1:0]   sent_batches
);


    reg [3:0] batch;
    reg [9:0] base;
    reg [7:0] kills_ready [0:3];

    function automatic [47:0] expand;
        input [21:0] record;
        input [9:0]  record_base;
        input [3:0]  record_batch;
        input        last;
        input [4:0]  count;
        reg   [9:0]  slot0;
        reg   [9:0]  slot1;
        reg   [9:0]  slot2;
        reg   [4:0]  count_m1;
        begin
            slot0 = record_base + {5'd0, record[4:0]};
            slot1 = record_base + {5'd0, record[9:5]};
            slot2 = record_base + {5'd0, record[14:10]};
            count_m1 = count - 5'd1;
            expand = {1'b1, last ? count_m1 : 5'd0, last, record[21], record_batch,
                      record[20:15], slot2, slot1, slot0};
        end
    endfunction

    // oldest batch (A) and the next one (B)
    // B's slice is kept one-hot in a register, which spreads the select of the
    // queue heads over small nets instead of the batch number's low bits. A
    // is always on the slice before B's, so its select is that register
    // rotated back by one and needs no register of its own.
    reg  [3:0]  select_b;
    wire [3:0]  select_a = {select_b[0], select_b[3:1]};
    reg  [52:0] word_a;
    reg  [46:0] word_b;

    always @(*) begin
        word_a = 53'd0;
        word_b = 47'd0;
        for (integer s = 0; s < 4; s = s + 1) begin
            if (select_a[s]) begin
                word_a = word_a | head_word[64*s +: 53];
            end
            if (select_b[s]) begin
                word_b = word_b | head_word[64*s +: 47];
            end
        end
    end

    wire        valid_a = (head_valid & select_a) != 4'd0;
    wire        valid_b = (head_valid & select_b) != 4'd0;
    wire        skip_a = (head_skip & select_a) != 4'd0;
    wire        skip_b = (head_skip & select_b) != 4'd0;

    wire        end_a = word_a[46];
    wire [5:0]  count_a = word_a[52:47];
    wire        first_a = skip_a ? word_a[45] : word_a[44];
    wire        second_a = !skip_a && word_a[45];
    wire [21:0] record_first_a = skip_a ? word_a[43:22] : word_a[21:0];
    wire [21:0] record_second_a = word_a[43:22];

    wire        end_b = word_b[46];
    wire        first_b = skip_b ? word_b[45] : word_b[44];
    wire        second_b = !skip_b && word_b[45];
    wire [21:0] record_first_b = skip_b ? word_b[43:22] : word_b[21:0];

    wire [4:0]  count_m1 = count_a[4:0] - 5'd1;
    wire [3:0]  batch_b = batch + 4'd1;
    wire [9:0]  base_b = base + {4'd0, count_a};

    // B's first record may join only when it does not end B as well.
    wire        join_b = valid_b && first_b && (second_b || !end_b);
    reg         kill_ready;

    always @(*) begin
        kill_ready = 1'b0;
        for (integer s = 0; s < 4; s = s + 1) begin
            if (select_a[s] && (kills_ready[s] != 8'd0 || kill_recorded[s])) begin
                kill_ready = 1'b1;
            end
        end
    end
    wire        ready_a = valid_a && (!end_a || kill_ready);

    // output queue behind the port
    // A queued descriptor always fills lane 0, so only its second lane's flag
    // is kept.
    reg        queue_valid0;
    reg        queue_valid1;
    reg        queue_second0;
    reg        queue_second1;
    reg [95:0] queue_data0;
    reg [95:0] queue_data1;

    wire       room = !queue_valid1;

    // The newest queued descriptor, which an end-only word may close.
    wire        tail_second = queue_valid1 ? queue_second1 : queue_second0;
    wire [95:0] tail_data = queue_valid1 ? queue_data1 : queue_data0;
    wire        tail_survivor = tail_second ? tail_data[95] : tail_data[47];
    wire [41:0] tail_fields = tail_second ? tail_data[89:48] : tail_data[41:0];
    wire        tail_open = queue_valid0 && tail_survivor && !tail_fields[41] && tail_fields[39:36] == batch;

    reg        emit;
    reg        emit_second;
    reg [47:0] lane0;
    reg [47:0] lane1;
    reg        ride;
    reg        step;

    always @(*) begin
        emit = 1'b0;
        emit_second = 1'b0;
        lane0 = expand(record_first_a, base, batch, end_a && !second_a, count_a[4:0]);
        lane1 = expand(record_second_a, base, batch, end_a, count_a[4:0]);
        ride = 1'b0;
        step = 1'b0;
        take_word = 4'd0;
        take_first = 4'd0;

        if (ready_a) begin
            if (second_a) begin
                if (room) begin
                    emit = 1'b1;
                    emit_second = 1'b1;
                    take_word = select_a;
                    step = end_a;
                end
            end else if (first_a || !end_a || !tail_open) begin
                if (room) begin
                    emit = first_a || end_a;
                    take_word = select_a;
                    step = end_a;
                    if (!first_a) begin
                        lane0 = {1'b0, count_m1, 1'b1, 1'b0, batch, 36'd0};
                    end
                    if (end_a && join_b) begin
                        emit_second = 1'b1;
                        lane1 = expand(record_first_b, base_b, batch_b, 1'b0, 5'd0);
                        if (second_b) begin
                            take_first = select_b;
                        end else begin
                            take_word = select_a | select_b;
                        end
                    end
                end
            end else begin
                ride = 1'b1;
                take_word = select_a;
                step = 1'b1;
            end
        end
    end

    // batch state
    always @(posedge clk) begin
        if (reset) begin
            batch <= 4'd0;
            base <= 10'd0;
            select_b <= 4'b0010;
        end else if (step) begin
            batch <= batch_b;
            base <= base_b;
            select_b <= {select_b[2:0], select_b[3]};
        end
    end

    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            if (reset) begin
                kills_ready[s] <= 8'd0;
            end else begin
                kills_ready[s] <= kills_ready[s] + {7'd0, kill_recorded[s]}
                                  - {7'd0, step && select_a[s]};
            end
        end
    end

    // The closing end-only word marks the newest queued descriptor.
    wire [47:0] tail_closed = {1'b1, count_m1, 1'b1, tail_fields[40:0]};
    wire [95:0] tail_marked = tail_second ? {tail_closed, tail_data[47:0]}
                                          : {tail_data[95:48], tail_closed};
    wire [95:0] data0 = ride && !queue_valid1 ? tail_marked : queue_data0;
    wire [95:0] data1 = ride && queue_valid1 ? tail_marked : queue_data1;

    // port and queue
    wire        port_free = !surv_valid[0] || surv_ready;
    wire        pop = port_free && queue_valid0;
    wire        direct = port_free && !queue_valid0;
    wire        push = emit && !direct;
    wire [95:0] emitted = {lane1, lane0};
    wire [1:0]  emitted_lanes = {emit_second, 1'b1};

    always @(posedge clk) begin
        if (reset) begin
            surv_valid <= 2'b00;
        end else if (port_free) begin
            if (queue_valid0) begin
                surv_valid <= {queue_second0, 1'b1};
            end else begin
                surv_valid <= emit ? emitted_lanes : 2'b00;
            end
        end
    end

    always @(posedge clk) begin
        if (port_free) begin
            surv_data <= queue_valid0 ? data0 : emitted;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_valid0 <= 1'b0;
            queue_valid1 <= 1'b0;
        end else begin
            queue_valid0 <= pop ? queue_valid1 || push : queue_valid0 || push;
            queue_valid1 <= pop ? queue_valid1 && push : queue_valid1 || (queue_valid0 && push);
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            queue_second0 <= queue_valid1 ? queue_second1 : emit_second;
            queue_data0 <= queue_valid1 ? data1 : emitted;
        end else if (!queue_valid0) begin
            queue_second0 <= emit_second;
            queue_data0 <= emitted;
        end else begin
            queue_data0 <= data0;
        end
        if (pop ? queue_valid1 : queue_valid0 && !queue_valid1) begin
            queue_second1 <= emit_second;
            queue_data1 <= emitted;
        end else begin
            queue_data1 <= data1;
        end
    end

    // events at the port
    wire transfer = surv_valid[0] && surv_ready;

    always @(posedge clk) begin
        if (reset) begin
            sent_survivors <= 2'd0;
            sent_batches <= 2'd0;
        end else begin
            sent_survivors <= transfer ? {1'b0, surv_data[47]} + {1'b0, surv_valid[1] && surv_data[95]} : 2'd0;
            sent_batches <= transfer ? {1'b0, surv_data[41]} + {1'b0, surv_valid[1] && surv_data[89]} : 2'd0;
        end
    end

endmodule
