// ============================================================================
// sre_drain_age.sv : dirty and age flops of every table entry
// ============================================================================

module sre_drain_age
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  age_period,
  output logic [7:0]   epoch,

  // event write
  input  logic         event_write,
  input  logic [7:0]   event_set,
  input  logic [3:0]   event_own,
  input  logic         event_dirty,
  input  logic         event_fresh,
  input  logic [3:0]   event_clean,

  // drain tag write
  input  logic         drain_write,
  input  logic [7:0]   drain_set,
  input  logic [3:0]   drain_way,

  // lookups
  input  logic [7:0]   event_lookup_set,
  output logic [3:0]   event_lookup_aged,
  input  logic [7:0]   scan_set,
  output logic [3:0]   scan_aged,
  output logic [255:0] set_aged
);

  // --------------------------------------------------------------------------
  // Epoch tick
  // --------------------------------------------------------------------------

  logic [15:0] tick_count;
  logic [15:0] tick_limit;
  logic        tick;

  // Periods below 16 run as 16. The compare is >= so that a period lowered
  // at run time takes effect at once.
  assign tick_limit = (age_period < 16'd16) ? 16'd15 : age_period - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick       <= 1'b0;
      epoch      <= '0;
    end else begin
      tick <= tick_count >= tick_limit;
      if (tick_count >= tick_limit) begin
        tick_count <= '0;
      end else begin
        tick_count <= tick_count + 16'd1;
      end
      if (tick) begin
        epoch <= epoch + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  // An event write leaves its way clean or starts a new dirty run. A write
  // that keeps the entry dirty leaves its age to the tick. The drain writes
  // clean, and never a way that an event writes in the same cycle.
  logic [3:0] event_update;
  logic [3:0] start;

  assign start        = event_own & {4{event_write & event_dirty & event_fresh}};
  assign event_update = (event_own & {4{~event_dirty | event_fresh}}) | event_clean;

  logic [Sets-1:0] event_hit;
  logic [Sets-1:0] drain_hit;

  for (genvar s = 0; s < Sets; s++) begin : g_decode
    assign event_hit[s] = event_write & (event_set == 8'(s));
    assign drain_hit[s] = drain_write & (drain_set == 8'(s));
  end

  // --------------------------------------------------------------------------
  // Entry flops
  // --------------------------------------------------------------------------

  // Each entry is one of four states in two flops: clean (00), dirty for
  // less than one tick (01), one tick (10), two or more ticks (11). A tick
  // moves a dirty entry one state up and saturates at 11, which is aged.
  logic [Sets-1:0][Ways-1:0] state_high;
  logic [Sets-1:0][Ways-1:0] state_low;

  // One clock gate per 16 sets. Every gate opens on a tick.
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = tick
                        | (event_write & (event_set[7:4] == 4'(g)))
                        | (drain_write & (drain_set[7:4] == 4'(g)))
                        | ~rst_n;

    sre_clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    for (genvar i = 0; i < 16; i++) begin : g_set
      localparam int S = g * 16 + i;

      for (genvar w = 0; w < Ways; w++) begin : g_way
        logic update;
        logic high;
        logic low;

        assign update = (event_hit[S] & event_update[w]) | (drain_hit[S] & drain_way[w]);

        always_ff @(posedge group_clk) begin
          if (!rst_n) begin
            high <= 1'b0;
            low  <= 1'b0;
          end else if (update) begin
            high <= 1'b0;
            low  <= start[w];
          end else if (tick) begin
            high <= high | low;
            low  <= high;
          end
        end

        assign state_high[S][w] = high;
        assign state_low[S][w]  = low;
      end

      assign set_aged[S] = |(state_high[S] & state_low[S]);
    end
  end

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------

  assign event_lookup_aged = state_high[event_lookup_set] & state_low[event_lookup_set];
  assign scan_aged         = state_high[scan_set] & state_low[scan_set];

endmodule
