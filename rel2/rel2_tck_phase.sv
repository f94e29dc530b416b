// ============================================================================
// rel2_tck_phase.sv : measured tck phase against clk
// ============================================================================

module rel2_tck_phase (
    input logic clk,
    input logic tck
);

    timeunit 1ps;
    timeprecision 1ps;

    localparam longint TckPeriodPs = 20000;

    longint tck_rise_ps[$];
    longint last_tck_ps = -1;
    longint last_clk_ps = -1;
    longint low         = 64'sh7fff_ffff_ffff_ffff;
    longint high        = -1;
    int     edges       = 0;
    int     restarts    = 0;

    // A gap other than one tck period is a restart after tck_run was cleared
    always @(posedge tck) begin
        if (last_tck_ps >= 0 && $time - last_tck_ps != TckPeriodPs)
            restarts++;
        last_tck_ps = $time;
        tck_rise_ps.push_back($time);
    end

    // Every tck rise is judged at the first clk rise after it, so that a clk
    // rise in the same instant counts as the last one whichever process ran
    // first
    always @(posedge clk) begin
        while (tck_rise_ps.size() != 0 && tck_rise_ps[0] < $time) begin
            longint rise;
            longint phase;
            rise  = tck_rise_ps.pop_front();
            phase = last_clk_ps < 0 ? -1 : rise - last_clk_ps;
            if (phase < low)
                low = phase;
            if (phase > high)
                high = phase;
            edges++;
        end
        last_clk_ps = $time;
    end

    final
        $display("phase: tck rises %0d to %0d ps after clk at %0d edges, %0d after a stop", low, high, edges,
                 restarts);

endmodule
