// Control clock through the resets of both domains, in four states
`timescale 1ps/1ps

module control_clock_reset_tb;

    localparam int PERIOD_PS = 952;
    localparam int QUARTER_PS = PERIOD_PS / 4;
    localparam int KNOWN_EDGES = 4;
    localparam int RELEASE_CYCLES = 12;
    localparam int ACCESS_CYCLES = 32;
    localparam int RUN_CYCLES = 160;
    localparam int REPORTED = 200;

    // Ports
    reg          clk = 1'b0;
    reg          ctl_phase;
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
    reg          surv_ready = 1'b1;
    wire [95:0]  surv_data;

    reg          ring_cons_valid = 1'b0;
    wire         ring_cons_ready;
    reg  [10:0]  ring_cons_count = 11'd0;
    wire         ring_credit_valid;
    reg          ring_credit_ready = 1'b1;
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
    reg          axi_bready = 1'b1;
    wire [1:0]   axi_bresp;
    reg          axi_arvalid = 1'b0;
    wire         axi_arready;
    reg  [7:0]   axi_araddr = 8'd0;
    wire         axi_rvalid;
    reg          axi_rready = 1'b1;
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

    // The gate's path and the control domain's registers differ between the
    // RTL and a netlist, so the run script writes them here.
    `include "control_clock_paths.vh"

    // run settings
    // Both resets are low from time 0. A cycle number c counts falling
    // edges of clk, where every input changes, and rising edge c + 1 takes
    // the inputs of cycle c. In a running phase ctl_phase is high in the
    // cycles where c + parity is odd, whatever it did before.
    string  run_name;
    integer parity;
    integer powerup_core_release;
    integer powerup_ctl_release;
    integer core_assert;
    integer core_release;
    integer ctl_assert;
    integer ctl_release;
    integer hold_level;
    integer hold_start;
    integer hold_end;
    integer trace_edges;
    integer cycle = 0;

    function automatic integer argument(input string name, input integer fallback);
        integer value;
        if (!$value$plusargs({name, "=%d"}, value))
            value = fallback;
        return value;
    endfunction

    function automatic logic phase_in_cycle(input integer c);
        if (c >= hold_start && c < hold_end)
            return hold_level[0];
        return (c + parity) % 2 == 1;
    endfunction

    function automatic logic reset_in_cycle(input integer c, input integer powerup_release, input integer start,
                                            input integer finish);
        return c < powerup_release || (c >= start && c < finish);
    endfunction

    initial begin
        if (!$value$plusargs("run=%s", run_name))
            run_name = "unnamed";
        parity = argument("parity", 0);
        powerup_core_release = argument("powerup_core_release", 16);
        powerup_ctl_release = argument("powerup_ctl_release", 16);
        core_assert = argument("core_assert", 0);
        core_release = argument("core_release", 0);
        ctl_assert = argument("ctl_assert", 0);
        ctl_release = argument("ctl_release", 0);
        hold_level = argument("hold_level", 0);
        hold_start = argument("hold_start", -1);
        hold_end = argument("hold_end", -1);
        trace_edges = argument("trace", 0);
        ctl_phase = phase_in_cycle(0);
        $display("run %s: parity %0d, power-up release core %0d control %0d, core reset %0d to %0d, control reset %0d to %0d, ctl_phase held at %0d from %0d to %0d",
                 run_name, parity, powerup_core_release, powerup_ctl_release, core_assert, core_release,
                 ctl_assert, ctl_release, hold_level, hold_start, hold_end);
    end

    always #(PERIOD_PS / 2) clk = !clk;

    always @(negedge clk) begin
        cycle = cycle + 1;
        ctl_phase = phase_in_cycle(cycle);
        rst_n = !reset_in_cycle(cycle, powerup_core_release, core_assert, core_release);
        ctl_rst_n = !reset_in_cycle(cycle, powerup_ctl_release, ctl_assert, ctl_release);
    end

    // Icarus 13 can give 1 for $isunknown of a concatenation of known bits,
    // so groups of signals are judged through this function instead.
    function automatic logic unknown(input logic [63:0] bits);
        return $isunknown(bits);
    endfunction

    // misses
    integer misses = 0;

    task automatic miss(input string text);
        misses = misses + 1;
        if (misses <= REPORTED)
            $display("miss: %s", text);
    endtask

    // edge samples
    // The gate's enable and the low level of ctl_clk are taken in the middle
    // of the low half of clk, ctl_clk's pulse in the middle of the high half,
    // so that no sample races an edge. Edge n takes ctl_phase and both reset
    // inputs of cycle n - 1, which hold through the high half.
    integer edge_count = 0;
    logic   enable_before;
    logic   low_before;
    logic   awready_before;
    logic   wready_before;
    logic   arready_before;
    logic   bvalid_before;
    logic   rvalid_before;
    logic   [31:0] rdata_before;
    logic   pulse;
    logic   pulse_last = 1'bx;
    logic   phase_sampled;
    logic   phase_last = 1'bx;
    logic   phase_older = 1'bx;
    logic   phase_oldest = 1'bx;
    logic   ctl_reset_sampled;
    logic   core_reset_sampled;
    integer ctl_reset_since = 1;
    integer released_since = -1;
    integer ctl_released_since = -1;
    logic   ready_checked = 1'b0;

    // judged counts, so that a run that checks nothing is seen to
    integer known_samples = 0;
    integer pulse_pairs = 0;
    integer reset_pairs = 0;
    integer phase_edges = 0;
    integer register_samples = 0;
    integer ready_checks = 0;
    integer ctl_clk_edges = 0;
    integer accesses = 0;
    integer unknown_edges = 0;
    integer last_unknown_edge = 0;

    always @(negedge clk) begin
        #(QUARTER_PS);
        enable_before = `GATE_ENABLE;
        low_before = `GATE_CLOCK;
        awready_before = axi_awready;
        wready_before = axi_wready;
        arready_before = axi_arready;
        bvalid_before = axi_bvalid;
        rvalid_before = axi_rvalid;
        rdata_before = axi_rdata;
    end

    always @(posedge clk) begin
        #(QUARTER_PS);
        edge_count = edge_count + 1;
        pulse = `GATE_CLOCK;
        phase_sampled = ctl_phase;
        ctl_reset_sampled = !ctl_rst_n;
        core_reset_sampled = !rst_n;
        if (ctl_reset_sampled && ctl_reset_since < 0)
            ctl_reset_since = edge_count;
        if (!ctl_reset_sampled)
            ctl_reset_since = -1;
        if (!ctl_reset_sampled && ctl_released_since < 0)
            ctl_released_since = edge_count;
        if (ctl_reset_sampled)
            ctl_released_since = -1;
        if (!ctl_reset_sampled && !core_reset_sampled && released_since < 0)
            released_since = edge_count;
        if (ctl_reset_sampled || core_reset_sampled) begin
            released_since = -1;
            ready_checked = 1'b0;
        end

        if (edge_count <= trace_edges)
            $display("edge %0d: ctl_phase %b, ctl_rst_n %b, rst_n %b, gate enable %b, ctl_clk %b",
                     edge_count, phase_sampled, ctl_rst_n, rst_n, enable_before, pulse);

        // knownness
        if (edge_count >= KNOWN_EDGES) begin
            known_samples = known_samples + 1;
            if (unknown({enable_before, pulse, low_before})) begin
                unknown_edges = unknown_edges + 1;
                last_unknown_edge = edge_count;
            end
            if ($isunknown(enable_before))
                miss($sformatf("gate enable %b before rising edge %0d", enable_before, edge_count));
            if ($isunknown(pulse))
                miss($sformatf("ctl_clk %b in the high half of clk at rising edge %0d", pulse, edge_count));
            if (low_before !== 1'b0)
                miss($sformatf("ctl_clk %b in the low half of clk before rising edge %0d", low_before, edge_count));
        end

        // one edge in two
        if (pulse === 1'b1 && pulse_last === 1'b1)
            miss($sformatf("ctl_clk rose at rising edges %0d and %0d of clk", edge_count - 1, edge_count));
        if (!unknown({pulse, pulse_last}))
            pulse_pairs = pulse_pairs + 1;

        // running in a control reset
        // The registered reset request enables the gate from the edge after
        // the first one that takes ctl_rst_n low, and until the edge that
        // takes it high, so from then on no two edges in a row go without a
        // pulse.
        if (ctl_reset_since > 0 && edge_count >= ctl_reset_since + 2
            || ctl_released_since == edge_count && edge_count >= 3) begin
            if (pulse === 1'b0 && pulse_last === 1'b0)
                miss($sformatf("no ctl_clk edge at rising edges %0d and %0d of clk with the control reset in force",
                               edge_count - 1, edge_count));
            if (!unknown({pulse, pulse_last}))
                reset_pairs = reset_pairs + 1;
        end

        // in phase after the resets
        // Once ctl_rst_n has been high for RELEASE_CYCLES edges and ctl_phase
        // has run for three cycles, ctl_clk rises exactly at the edges that
        // follow a cycle with ctl_phase high.
        if (ctl_released_since > 0 && edge_count >= ctl_released_since + RELEASE_CYCLES
            && phase_last !== phase_older && phase_older !== phase_oldest && !unknown({phase_last, phase_older, phase_oldest})) begin
            phase_edges = phase_edges + 1;
            if (pulse !== phase_last)
                miss($sformatf("ctl_clk %b at rising edge %0d of clk after ctl_phase %b", pulse, edge_count, phase_last));
        end

        // ready after the resets
        if (released_since > 0 && edge_count == released_since + RELEASE_CYCLES && !ready_checked) begin
            ready_checked = 1'b1;
            ready_checks = ready_checks + 1;
            if ({awready_before, wready_before, arready_before} !== 3'b111)
                miss($sformatf("AXI4-Lite ready %b (aw, w, ar) %0d cycles after the resets released, at rising edge %0d",
                               {awready_before, wready_before, arready_before}, RELEASE_CYCLES, edge_count));
        end

        // port outputs after the power-up reset
        if (edge_count >= powerup_core_release + RELEASE_CYCLES && edge_count >= powerup_ctl_release + RELEASE_CYCLES) begin
            if (unknown({awready_before, wready_before, arready_before, bvalid_before, rvalid_before}))
                miss($sformatf("AXI4-Lite ready or valid %b (aw, w, ar, b, r) before rising edge %0d",
                               {awready_before, wready_before, arready_before, bvalid_before, rvalid_before}, edge_count));
            if (rvalid_before === 1'b1 && $isunknown(rdata_before))
                miss($sformatf("axi_rdata %h with axi_rvalid high before rising edge %0d", rdata_before, edge_count));
        end

        phase_oldest = phase_older;
        phase_older = phase_last;
        phase_last = phase_sampled;
        pulse_last = pulse;
    end

    // edges to or from unknown
    // ctl_clk may change only with clk, which changes every half period,
    // and from the KNOWN_EDGES-th rising edge of clk on only between 0 and 1.
    logic ctl_clk_last = 1'b0;

    always @(`GATE_CLOCK) begin
        if ($time % (PERIOD_PS / 2) != 0)
            miss($sformatf("ctl_clk changed to %b at %0d ps, away from an edge of clk", `GATE_CLOCK, $time));
        else if (edge_count >= KNOWN_EDGES && unknown({ctl_clk_last, `GATE_CLOCK}))
            miss($sformatf("ctl_clk went from %b to %b at %0d ps", ctl_clk_last, `GATE_CLOCK, $time));
        if (ctl_clk_last === 1'b0 && `GATE_CLOCK === 1'b1)
            ctl_clk_edges = ctl_clk_edges + 1;
        ctl_clk_last = `GATE_CLOCK;
    end

    // control domain registers
    // Every register on ctl_clk must be known from RELEASE_CYCLES cycles
    // after the power-up resets release, through every later reset. The
    // script leaves out the input queue entries and the read data, which
    // load only with a transfer.
    integer registers = 0;

`define REGISTER(path, name) \
    initial registers = registers + 1; \
    always @(posedge clk) begin \
        #(QUARTER_PS + 1); \
        if (edge_count >= powerup_core_release + RELEASE_CYCLES && edge_count >= powerup_ctl_release + RELEASE_CYCLES) begin \
            register_samples = register_samples + 1; \
            if ($isunknown(path)) \
                miss($sformatf("register %s = %b after rising edge %0d", name, path, edge_count)); \
        end \
    end

    `include "control_clock_registers.vh"

    // AXI4-Lite master
    // A beat is taken at a rising edge where ctl_clk pulses, with valid and
    // ready high before it.
    task automatic wait_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        integer waited = 0;
        @(negedge clk);
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = value;
        axi_wstrb = 4'hF;
        while ((axi_awvalid || axi_wvalid) && waited < ACCESS_CYCLES) begin
            @(posedge clk);
            #(QUARTER_PS + 2);
            if (pulse === 1'b1 && awready_before === 1'b1)
                axi_awvalid = 1'b0;
            if (pulse === 1'b1 && wready_before === 1'b1)
                axi_wvalid = 1'b0;
            waited = waited + 1;
        end
        while (!(pulse === 1'b1 && bvalid_before === 1'b1) && waited < ACCESS_CYCLES) begin
            @(posedge clk);
            #(QUARTER_PS + 2);
            waited = waited + 1;
        end
        if (waited >= ACCESS_CYCLES) begin
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            miss($sformatf("write of %h to 0x%h not answered in %0d cycles", value, address, ACCESS_CYCLES));
        end
        accesses = accesses + 1;
    endtask

    task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input string reason);
        integer waited = 0;
        @(negedge clk);
        axi_arvalid = 1'b1;
        axi_araddr = address;
        while (axi_arvalid && waited < ACCESS_CYCLES) begin
            @(posedge clk);
            #(QUARTER_PS + 2);
            if (pulse === 1'b1 && arready_before === 1'b1)
                axi_arvalid = 1'b0;
            waited = waited + 1;
        end
        while (!(pulse === 1'b1 && rvalid_before === 1'b1) && waited < ACCESS_CYCLES) begin
            @(posedge clk);
            #(QUARTER_PS + 2);
            waited = waited + 1;
        end
        if (waited >= ACCESS_CYCLES) begin
            axi_arvalid = 1'b0;
            miss($sformatf("read of 0x%h not answered in %0d cycles", address, ACCESS_CYCLES));
        end else if (rdata_before !== expected) begin
            miss($sformatf("read of 0x%h gave %h, expected %h (%s)", address, rdata_before, expected, reason));
        end
        accesses = accesses + 1;
    endtask

    // program
    // CONTROL reads its default after power-up, then holds 0x2A until a
    // control reset puts the default back, while a core reset alone keeps it.
    integer settled;
    integer last_release;

    initial begin
        #1;
        settled = (powerup_core_release > powerup_ctl_release ? powerup_core_release : powerup_ctl_release)
                  + RELEASE_CYCLES;
        wait_cycles(settled);
        read_register(8'h00, 32'h1F, "the power-up control reset");
        write_register(8'h00, 32'h2A);
        read_register(8'h00, 32'h2A, "the write before");

        last_release = core_release > ctl_release ? core_release : ctl_release;
        if (last_release > 0) begin
            while (cycle < last_release + RELEASE_CYCLES)
                @(negedge clk);
            if (ctl_release > ctl_assert)
                read_register(8'h00, 32'h1F, "a control reset in between");
            else
                read_register(8'h00, 32'h2A, "only a core reset in between");
        end
        read_register(8'h3C, 32'h43554C31, "the ID register");

        while (cycle < RUN_CYCLES)
            @(negedge clk);
        $display("summary of run %s: %0d edges, %0d ctl_clk edges, %0d known samples, %0d pulse pairs, %0d pairs in control reset, %0d phase edges, %0d registers, %0d register samples, %0d ready checks, %0d accesses, %0d unknown edges, last at %0d, %0d misses",
                 run_name, edge_count, ctl_clk_edges, known_samples, pulse_pairs, reset_pairs, phase_edges, registers,
                 register_samples, ready_checks, accesses, unknown_edges, last_unknown_edge, misses);
        $finish;
    end

endmodule
