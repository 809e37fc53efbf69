// Port input stage of a valid/ready link with a registered ready.
// Every port bit is captured by a plain register. The captured beat is taken
// straight from that register when the queue behind it is empty, and is
// queued otherwise, so ready must drop early enough to leave a queue entry
// free for the beat that may still arrive under the old ready. The queue is a
// two-entry ring that every captured beat is written into, so the take
// decision moves only the pointers and never the data. The capture register
// is also shown on its own, so that events are counted at the port's
// acceptance however long the beat then waits.
module input_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    input  wire             hold,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_take,
    output wire             accepted,
    output wire [WIDTH-1:0] accepted_data
);

    reg             ready_q;
    reg             ready_d;
    reg             capture_valid_raw;
    reg [WIDTH-1:0] capture_data;
    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg             write_pointer;
    reg             read_pointer;
    reg [1:0]       stored;

    // port capture
    always @(posedge clk) begin
        capture_valid_raw <= in_valid;
        capture_data <= in_data;
        ready_d <= ready_q;
    end

    wire capture_valid = capture_valid_raw && ready_d && !reset;

    assign accepted = capture_valid;
    assign accepted_data = capture_data;

    // head of the link
    wire queued = stored != 2'd0;

    assign out_valid = queued || capture_valid;
    assign out_data = !queued ? capture_data : read_pointer ? entry1 : entry0;

    wire take = out_take && out_valid;

    // queue
    always @(posedge clk) begin
        if (capture_valid && !write_pointer) begin
            entry0 <= capture_data;
        end
        if (capture_valid && write_pointer) begin
            entry1 <= capture_data;
        end
    end

    wire [1:0] stored_next = stored + {1'b0, capture_valid} - {1'b0, take};

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            stored <= 2'd0;
        end else begin
            write_pointer <= write_pointer ^ capture_valid;
            read_pointer <= read_pointer ^ take;
            stored <= stored_next;
        end
    end

    // ready
    // The beat that the current ready may still admit lands one cycle later
    // and needs a free entry then, so ready is granted only while the stored
    // beats plus that one leave a slot.
    wire [2:0] committed = {1'b0, stored_next} + {2'b00, ready_q};

    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= !hold && committed <= 3'd1;
        end
    end

    assign in_ready = ready_q;

endmodule
