// ============================================================================
// rel2_bench_phase.sv : measured hclk phase against clk
// ============================================================================

module rel2_bench_phase (
    input logic clk,
    input logic hclk
);

    timeunit 1ps;
    timeprecision 1ps;

    localparam int Edges = 8;

    longint clk_rise_ps[$];
    longint hclk_rise_ps[$];

    always @(posedge clk)
        if (clk_rise_ps.size() < 4 * Edges)
            clk_rise_ps.push_back($time);

    always @(posedge hclk)
        if (hclk_rise_ps.size() < Edges)
            hclk_rise_ps.push_back($time);

    // Judged two clk edges after the last hclk edge, so that a clk edge at
    // the same instant is counted whichever process ran first
    initial begin
        longint low;
        longint high;
        longint phase;
        longint last;

        wait (hclk_rise_ps.size() == Edges);
        repeat (2) @(posedge clk);
        low  = 64'sh7fff_ffff_ffff_ffff;
        high = -1;
        foreach (hclk_rise_ps[i]) begin
            last = -1;
            foreach (clk_rise_ps[j])
                if (clk_rise_ps[j] <= hclk_rise_ps[i])
                    last = clk_rise_ps[j];
            phase = last < 0 ? -1 : hclk_rise_ps[i] - last;
            if (phase < low)
                low = phase;
            if (phase > high)
                high = phase;
        end
        $display("phase: hclk rises %0d to %0d ps after clk at its first %0d edges, the first at %0d ps",
                 low, high, Edges, hclk_rise_ps[0]);
    end

endmodule
