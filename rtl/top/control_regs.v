// AXI4-Lite register slave on the control clock. It holds CONTROL and passes
// clear requests and error clears to the core domain by toggles, which the core
// domain follows one core cycle later. Status, error bits and counters are core
// registers read through, which is safe because the control clock is the core
// clock with every second edge removed.
module control_regs (
    input  wire        ctl_clk,
    input  wire        ctl_reset,
    input  wire        core_reset,

    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [7:0]  axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [7:0]  axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    output reg  [5:0]  control,
    output reg         clear_toggle,
    input  wire        clear_taken,
    input  wire        clear_busy,
    input  wire        clear_full,
    input  wire        hiz_valid,
    output reg         error_clear_toggle,
    output reg  [5:0]  error_clear_mask,
    input  wire [5:0]  errors,
    input  wire [10:0] ring_credits_held,
    input  wire [10:0] ring_unconsumed,
    input  wire [255:0] counters
);

    // Only the bytes and bits that hold register fields are captured.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] unused_bits = {axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:6], axi_wstrb[3:1]};
    /* verilator lint_on UNUSEDSIGNAL */

    // Neither domain may accept an access while the other is in reset.
    wire port_reset = ctl_reset || core_reset;

    // channel inputs
    wire        write_address_valid;
    wire [5:0]  write_address;
    wire        write_data_valid;
    wire [6:0]  write_beat;
    wire        read_address_valid;
    wire [5:0]  read_address;
    wire        write_go;
    wire        read_go;

    // Nothing here is counted at acceptance.
    /* verilator lint_off PINCONNECTEMPTY */
    input_buffer #(.WIDTH(6)) u_write_address (
        .clk           (ctl_clk),
        .reset         (port_reset),
        .in_valid      (axi_awvalid),
        .in_ready      (axi_awready),
        .in_data       (axi_awaddr[7:2]),
        .hold          (1'b0),
        .out_valid     (write_address_valid),
        .out_data      (write_address),
        .out_take      (write_go),
        .accepted      (),
        .accepted_data ()
    );

    input_buffer #(.WIDTH(7)) u_write_data (
        .clk           (ctl_clk),
        .reset         (port_reset),
        .in_valid      (axi_wvalid),
        .in_ready      (axi_wready),
        .in_data       ({axi_wstrb[0], axi_wdata[5:0]}),
        .hold          (1'b0),
        .out_valid     (write_data_valid),
        .out_data      (write_beat),
        .out_take      (write_go),
        .accepted      (),
        .accepted_data ()
    );

    input_buffer #(.WIDTH(6)) u_read_address (
        .clk           (ctl_clk),
        .reset         (port_reset),
        .in_valid      (axi_arvalid),
        .in_ready      (axi_arready),
        .in_data       (axi_araddr[7:2]),
        .hold          (1'b0),
        .out_valid     (read_address_valid),
        .out_data      (read_address),
        .out_take      (read_go),
        .accepted      (),
        .accepted_data ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire [5:0] write_data = write_beat[5:0];
    wire       write_strobe = write_beat[6];

    // A clear request waits until the core domain has taken the previous one,
    // and while 15 requests are pending it waits for a marker to take one
    // back, since the core count holds no more.
    wire clear_in_flight = clear_toggle != clear_taken;
    wire write_clear = write_address == 6'h01 && write_strobe && write_data[0];
    wire write_error = write_address == 6'h02 && write_strobe;

    assign write_go = write_address_valid && write_data_valid && !axi_bvalid
                      && !(write_clear && (clear_in_flight || clear_full));
    assign read_go = read_address_valid && !axi_rvalid;

    // registers
    always @(posedge ctl_clk) begin
        if (ctl_reset) begin
            control <= 6'h1F;
            clear_toggle <= 1'b0;
            error_clear_toggle <= 1'b0;
            error_clear_mask <= 6'd0;
        end else if (write_go) begin
            if (write_address == 6'h00 && write_strobe) begin
                control <= write_data;
            end
            if (write_clear) begin
                clear_toggle <= !clear_toggle;
            end
            if (write_error) begin
                error_clear_toggle <= !error_clear_toggle;
                error_clear_mask <= write_data;
            end
        end
    end

    // write response
    always @(posedge ctl_clk) begin
        if (port_reset) begin
            axi_bvalid <= 1'b0;
        end else if (write_go) begin
            axi_bvalid <= 1'b1;
        end else if (axi_bready) begin
            axi_bvalid <= 1'b0;
        end
    end

    assign axi_bresp = 2'b00;
    assign axi_rresp = 2'b00;

    // read mux
    reg [31:0] read_value;

    always @(*) begin
        case (read_address)
            6'h00: read_value = {26'd0, control};
            6'h01: read_value = {30'd0, hiz_valid && !clear_in_flight, clear_busy || clear_in_flight};
            6'h02: read_value = {26'd0, errors};
            6'h03: read_value = {5'd0, ring_unconsumed, 5'd0, ring_credits_held};
            6'h04: read_value = counters[31:0];
            6'h05: read_value = counters[63:32];
            6'h06: read_value = counters[95:64];
            6'h07: read_value = counters[127:96];
            6'h08: read_value = counters[159:128];
            6'h09: read_value = counters[191:160];
            6'h0A: read_value = counters[223:192];
            6'h0B: read_value = counters[255:224];
            6'h0F: read_value = 32'h43554C31;
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge ctl_clk) begin
        if (port_reset) begin
            axi_rvalid <= 1'b0;
        end else if (read_go) begin
            axi_rvalid <= 1'b1;
        end else if (axi_rready) begin
            axi_rvalid <= 1'b0;
        end
    end

    always @(posedge ctl_clk) begin
        if (read_go) begin
            axi_rdata <= read_value;
        end
    end

endmodule
