// Control clock: the core clock gated to every second edge, in phase with the
// cluster's control clock
module control_clock (
    input  wire clk,
    input  wire ctl_phase,
    input  wire ctl_rst_n,
    input  wire ctl_reset,
    input  wire scan_en,
    input  wire test_mode,
    output wire ctl_clk
);

    reg phase_q;
    reg reset_request_q;
    reg enabled_q;

    always @(posedge clk) begin
        phase_q <= ctl_phase;
        reset_request_q <= !ctl_rst_n;
    end

    // The gate runs every second cycle while the control domain is in reset,
    // so that a control reset takes effect whatever ctl_phase does. The last
    // enable has no reset because clearing it could pass two edges in a row.
    wire enable = (phase_q || reset_request_q || ctl_reset) && !enabled_q;

    // The register also loads 1 in the cycle after a ctl_phase pulse, when
    // the gate is enabled anyway in steady running. Loading 1 never opens the
    // gate, so no two edges pass in a row, and it makes the register known
    // from the first ctl_phase pulse of any reset, whatever it held before.
    // With ctl_phase held high or low the term is 0 and the gate runs as
    // above.
    wire phase_ended = phase_q && !ctl_phase;

    always @(posedge clk) begin
        enabled_q <= enable || phase_ended;
    end

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en || test_mode),
        .gated_clk   (ctl_clk)
    );

endmodule
