// Event counters and sticky error bits of the core domain
module event_counters (
    input  wire         clk,
    input  wire         reset,

    input  wire [3:0]   tested,
    input  wire [3:0]   backface,
    input  wire [3:0]   zero_area,
    input  wire [3:0]   small_primitive,
    input  wire [3:0]   hiz,
    input  wire [1:0]   survivors,
    input  wire [1:0]   batches,
    input  wire         update,

    input  wire [3:0]   error_index_range,
    input  wire         error_empty_beat,
    input  wire         error_ring_overflow,
    input  wire         error_ring_underflow,
    input  wire         error_too_long,
    input  wire         error_tile_range,

    input  wire         ctl_reset,
    input  wire         error_clear_toggle,
    input  wire [5:0]   error_clear_mask,

    output wire [255:0] counters,
    output reg  [5:0]   errors
);


    // slice events
    reg [3:0] tested_q;
    reg [3:0] backface_q;
    reg [3:0] zero_area_q;
    reg [3:0] small_q;
    reg [3:0] hiz_q;
    reg [3:0] index_range_q;

    always @(posedge clk) begin
        if (reset) begin
            tested_q <= 4'd0;
            backface_q <= 4'd0;
            zero_area_q <= 4'd0;
            small_q <= 4'd0;
            hiz_q <= 4'd0;
            index_range_q <= 4'd0;
        end else begin
            tested_q <= tested;
            backface_q <= backface;
            zero_area_q <= zero_area;
            small_q <= small_primitive;
            hiz_q <= hiz;
            index_range_q <= error_index_range;
        end
    end

    function automatic [2:0] ones;
        input [3:0] bits;
        begin
            ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

    reg [2:0] sum [0:7];

    always @(*) begin
        sum[0] = ones(tested_q);
        sum[1] = ones(backface_q);
        sum[2] = ones(zero_area_q);
        sum[3] = ones(small_q);
        sum[4] = ones(hiz_q);
        sum[5] = {1'b0, survivors};
        sum[6] = {1'b0, batches};
        sum[7] = {2'd0, update};
    end

    // counters
    // Each counter adds in its low half, and the carry reaches the high half
    // one cycle later. Reads add the pending carry, so they never see the gap.
    reg [15:0] count_low [0:7];
    reg [15:0] count_high [0:7];
    reg        carry [0:7];
    reg [16:0] low_sum [0:7];

    always @(*) begin
        for (integer i = 0; i < 8; i = i + 1) begin
            low_sum[i] = {1'b0, count_low[i]} + {14'd0, sum[i]};
        end
    end

    always @(posedge clk) begin
        for (integer i = 0; i < 8; i = i + 1) begin
            if (reset) begin
                count_low[i] <= 16'd0;
                count_high[i] <= 16'd0;
                carry[i] <= 1'b0;
            end else begin
                count_low[i] <= low_sum[i][15:0];
                carry[i] <= low_sum[i][16];
                count_high[i] <= count_high[i] + {15'd0, carry[i]};
            end
        end
    end

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_counter
            assign counters[32*g+31:32*g] = {count_high[g] + {15'd0, carry[g]}, count_low[g]};
        end
    endgenerate

    // error bits
    // A move of the toggle at an edge where the control reset was in force is
    // the reset returning it to 0, not a write, so the reset is sampled
    // beside the toggle and masks the compare.
    reg       clear_seen;
    reg       clear_reset_seen;
    wire      clear_now = clear_seen != error_clear_toggle && !clear_reset_seen;
    wire [5:0] raised = {error_tile_range, error_too_long, error_ring_underflow,
                         error_ring_overflow, error_empty_beat, |index_range_q};

    always @(posedge clk) begin
        clear_seen <= error_clear_toggle;
        clear_reset_seen <= ctl_reset;
    end

    always @(posedge clk) begin
        if (reset) begin
            errors <= 6'd0;
        end else begin
            errors <= (errors & ~(clear_now ? error_clear_mask : 6'd0)) | raised;
        end
    end

endmodule
