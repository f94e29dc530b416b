// =============================================================================
// sre_bist_trace_pkg.sv : run state shared by the BIST monitors
// =============================================================================

`timescale 1ns / 1ps

package sre_bist_trace_pkg;

    // Core cycles, advanced by the port monitor at each rising edge of clk
    longint cycle = 0;

    // Armed from the first sign of a start request to the DONE read that
    // ends its run; start is the core cycle of that request
    bit     armed = 1'b0;
    int     run   = 0;
    longint start = 0;

    // Hierarchical prefix of sre_top, set by the port monitor
    string  scope = "";

    // One entry for each macro monitor, set when its march is complete
    bit     finished[string];

    int     errors = 0;

    function automatic void trace_error(input string text);
        errors++;
        $display("BIST MONITOR ERROR cycle %0d: %s", cycle, text);
    endfunction

    // Instance path below sre_top
    function automatic string local_name(input string path);
        if (scope.len() > 0 && path.len() > scope.len() && path.substr(0, scope.len() - 1) == scope)
            return path.substr(scope.len(), path.len() - 1);
        return path;
    endfunction

endpackage
