// Four-state reset run: no control output of the cull unit is unknown after reset
`timescale 1ps/1ps

module four_state_reset_tb;

    localparam int PERIOD_PS = 952;
    localparam int RESET_CYCLES = 32;
    localparam int CHECK_CYCLES = 256;

    // Ports
    // Every input is at its idle value from time 0. Ready inputs take the
    // value of +ready (default 1), so a run can hold the receivers off.
    reg          clk = 1'b0;
    reg          ctl_phase = 1'b0;
    reg          rst_n = 1'b0;
    reg          ctl_rst_n = 1'b0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    reg          pos_valid = 1'b0;
    wire         pos_ready;
    reg  [127:0] pos_data = 128'd0;
    reg          pos_count = 1'b0;
    reg          pos_last = 1'b0;

    reg          idx_valid = 1'b0;
    wire         idx_ready;
    reg  [59:0]  idx_data = 60'd0;
    reg  [3:0]   idx_mask = 4'd0;
    reg          idx_last = 1'b0;

    wire [1:0]   surv_valid;
    reg          surv_ready;
    wire [95:0]  surv_data;

    reg          ring_cons_valid = 1'b0;
    wire         ring_cons_ready;
    reg  [10:0]  ring_cons_count = 11'd0;
    wire         ring_credit_valid;
    reg          ring_credit_ready;
    wire [10:0]  ring_credit_count;

    reg          zup_valid = 1'b0;
    wire         zup_ready;
    reg  [12:0]  zup_tile = 13'd0;
    reg  [15:0]  zup_depth = 16'd0;

    reg          axi_awvalid = 1'b0;
    wire         axi_awready;
    reg  [7:0]   axi_awaddr = 8'd0;
    reg          axi_wvalid = 1'b0;
    wire         axi_wready;
    reg  [31:0]  axi_wdata = 32'd0;
    reg  [3:0]   axi_wstrb = 4'd0;
    wire         axi_bvalid;
    reg          axi_bready;
    wire [1:0]   axi_bresp;
    reg          axi_arvalid = 1'b0;
    wire         axi_arready;
    reg  [7:0]   axi_araddr = 8'd0;
    wire         axi_rvalid;
    reg          axi_rready;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;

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

    // clocks and resets
    // ctl_phase is high in every second core cycle, the one before a rising
    // edge of the cluster's control clock, and keeps running through reset.
    integer cycle = 0;
    integer ready_value;
    reg     checking = 1'b0;
    integer control_ports = 0;
    integer data_ports = 0;
    integer input_ports = 0;
    integer unknown_control = 0;
    integer unknown_data = 0;

    initial begin
        if (!$value$plusargs("ready=%d", ready_value))
            ready_value = 1;
        surv_ready = ready_value[0];
        ring_credit_ready = ready_value[0];
        axi_bready = ready_value[0];
        axi_rready = ready_value[0];
        $display("idle ready inputs at %0d", ready_value[0]);
    end

    always #(PERIOD_PS / 2) clk = !clk;

    always @(negedge clk) begin
        ctl_phase <= !ctl_phase;
        cycle <= cycle + 1;
        if (cycle == RESET_CYCLES) begin
            rst_n <= 1'b1;
            ctl_rst_n <= 1'b1;
            checking <= 1'b1;
        end
        if (cycle == RESET_CYCLES + CHECK_CYCLES) begin
            $display("four-state summary: %0d control ports, %0d data ports, %0d inputs, %0d cycles after reset, %0d unknown control samples, %0d unknown data beats",
                     control_ports, data_ports, input_ports, CHECK_CYCLES, unknown_control, unknown_data);
            $finish;
        end
    end

    // port classes
    // A control port must be 0 or 1 in every cycle once the resets are
    // released. A data port is judged only while its valid is high, and its
    // unknown bits are otherwise just counted.

`define CONTROL(port) \
    initial begin #1 control_ports = control_ports + 1; $display("control %s", `"port`"); end \
    always @(posedge clk) if (checking && $isunknown(port)) begin \
        unknown_control = unknown_control + 1; \
        if (unknown_control <= 20) $display("unknown: %s = %b in cycle %0d after reset", `"port`", port, cycle - RESET_CYCLES); \
    end

`define DATA(port, valid) \
    initial begin #1 data_ports = data_ports + 1; $display("data %s", `"port`"); end \
    always @(posedge clk) if (checking && valid === 1'b1 && $isunknown(port)) begin \
        unknown_data = unknown_data + 1; \
        if (unknown_data <= 20) $display("unknown: %s = %b with its valid high in cycle %0d after reset", `"port`", port, cycle - RESET_CYCLES); \
    end

`define INPUT(port) \
    initial begin #1 input_ports = input_ports + 1; $display("input %s", `"port`"); end

    // Outputs are sampled just before each rising edge of clk, where a
    // receiver would take them.
    `CONTROL(pos_ready)
    `CONTROL(idx_ready)
    `CONTROL(surv_valid)
    `CONTROL(ring_cons_ready)
    `CONTROL(ring_credit_valid)
    `CONTROL(zup_ready)
    `CONTROL(axi_awready)
    `CONTROL(axi_wready)
    `CONTROL(axi_bvalid)
    `CONTROL(axi_arready)
    `CONTROL(axi_rvalid)

    `DATA(surv_data[47:0], surv_valid[0])
    `DATA(surv_data[95:48], surv_valid[1])
    `DATA(ring_credit_count, ring_credit_valid)
    `DATA(axi_bresp, axi_bvalid)
    `DATA(axi_rdata, axi_rvalid)
    `DATA(axi_rresp, axi_rvalid)
    `DATA(scan_out, scan_en)

    `INPUT(clk)
    `INPUT(ctl_phase)
    `INPUT(rst_n)
    `INPUT(ctl_rst_n)
    `INPUT(scan_en)
    `INPUT(test_mode)
    `INPUT(scan_in)
    `INPUT(pos_valid)
    `INPUT(pos_data)
    `INPUT(pos_count)
    `INPUT(pos_last)
    `INPUT(idx_valid)
    `INPUT(idx_data)
    `INPUT(idx_mask)
    `INPUT(idx_last)
    `INPUT(surv_ready)
    `INPUT(ring_cons_valid)
    `INPUT(ring_cons_count)
    `INPUT(ring_credit_ready)
    `INPUT(zup_valid)
    `INPUT(zup_tile)
    `INPUT(zup_depth)
    `INPUT(axi_awvalid)
    `INPUT(axi_awaddr)
    `INPUT(axi_wvalid)
    `INPUT(axi_wdata)
    `INPUT(axi_wstrb)
    `INPUT(axi_bready)
    `INPUT(axi_arvalid)
    `INPUT(axi_araddr)
    `INPUT(axi_rready)

endmodule
