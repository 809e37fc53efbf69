// Survivor packing, which pairs records of one batch into order queue words.
// A lone record waits for its partner only while the queue or the test pipeline holds another item, and
// for at most HOLD_LIMIT cycles. A full word waits while the order queue still holds BUSY_WORDS earlier
// words, so that a batch end behind it can ride on it. Otherwise the end goes on an end-only word.
module survivor_packing (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        retire,
    input  wire        retire_survivor,
    input  wire        retire_end,
    input  wire [21:0] retire_record,
    input  wire [5:0]  retire_count,
    input  wire        claims_none,
    input  wire        claims_one,
    output wire        retire_allowed,

    output reg         rec_valid,
    output reg  [63:0] rec_data,
    input  wire        rec_credit
);

    // Long enough for a partner that is in the test pipeline or waits for its lookup
    localparam [3:0] HOLD_LIMIT = 4'd10;

    // A released word reaches the merge about five cycles later, and credits come back three cycles
    // after a word is read, so twelve words ahead keep the merge busy until the word is there.
    localparam [7:0] BUSY_WORDS = 8'd12;

    reg [7:0] credits;
    reg held;
    reg [21:0] held_record;
    reg [3:0] held_cycles;
    reg full;
    reg [21:0] full_record;
    reg held_end;
    reg [5:0] held_count;

    wire record_in = retire & retire_survivor;
    wire credit_available = (credits != 8'd0) | rec_credit;
    wire closing = retire & retire_end;
    wire queue_busy = credits <= 8'd128 - BUSY_WORDS;

    // Sends by state
    wire end_send = held_end & credit_available;
    wire full_send = full & (record_in | closing | ~queue_busy & credit_available);
    wire late_end = full & record_in & closing;
    wire lone_pair = ~held_end & ~full & held & record_in & (closing | ~queue_busy);
    wire lone_flush = ~held_end & ~full & held & ~record_in
                    & (closing | (claims_none | (held_cycles == HOLD_LIMIT)) & credit_available);
    wire empty_send = ~held & (closing | record_in & claims_one);
    wire send = end_send | full_send | lone_pair | lone_flush | empty_send;

    // A record that no word takes this cycle is held, as the second of a full word or on its own.
    wire fill = ~held_end & ~full & held & record_in & ~closing & queue_busy;
    wire keep = record_in & ~lone_pair & ~empty_send & ~fill;

    // Word fields
    wire word_end = held_end | closing & ~late_end;
    wire first_valid = held | record_in;
    wire second_valid = ~held_end & (full | held & record_in);
    wire [21:0] first_record = held ? held_record : retire_record;
    wire [21:0] second_record = ~second_valid ? 22'd0 : (full ? full_record : retire_record);
    wire [5:0] count = held_end ? held_count : (word_end ? retire_count : 6'd0);
    wire [63:0] word = {11'd0, count, word_end, second_valid, first_valid, second_record,
                        first_valid ? first_record : 22'd0};

    wire [7:0] credits_returned = credits + {7'd0, rec_credit};

    // A survivor that ends its batch behind a full word leaves with the end a cycle later, and the
    // next batch end is held back for that cycle.
    assign retire_allowed = credit_available & ~(held_end & retire_end);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 8'd128;
            held <= 1'b0;
            held_cycles <= 4'd0;
            full <= 1'b0;
            held_end <= 1'b0;
            rec_valid <= 1'b0;
            rec_data <= 64'd0;
        end else begin
            credits <= send ? credits_returned - 8'd1 : credits_returned;
            if (fill)
                held <= 1'b1;
            else if (send)
                held <= keep;
            else if (record_in)
                held <= 1'b1;
            if (fill)
                full <= 1'b1;
            else if (full_send)
                full <= 1'b0;
            if (late_end)
                held_end <= 1'b1;
            else if (end_send)
                held_end <= 1'b0;
            if (~held | send)
                held_cycles <= 4'd0;
            else if (held_cycles != HOLD_LIMIT)
                held_cycles <= held_cycles + 4'd1;
            rec_valid <= send;
            if (send)
                rec_data <= word;
        end
    end

    always @(posedge clk) begin
        if (keep)
            held_record <= retire_record;
        if (fill)
            full_record <= retire_record;
        if (late_end)
            held_count <= retire_count;
    end

endmodule
