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

  logic [Sets-1:0] event_hit;
  logic [Sets-1:0] drain_hit;

  for (genvar s = 0; s < Sets; s++) begin : g_decode
    assign event_hit[s] = event_write & (event_set == 8'(s));
    assign drain_hit[s] = drain_write & (drain_set == 8'(s));
  end

  // --------------------------------------------------------------------------
  // Entry flops
  // --------------------------------------------------------------------------

  logic [Sets-1:0][Ways-1:0] aged;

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
        logic       own;
        logic       clean;
        logic       dirty;
        logic [1:0] age;

        assign own   = event_hit[S] & event_own[w];
        assign clean = (event_hit[S] & event_clean[w]) | (drain_hit[S] & drain_way[w]);

        always_ff @(posedge group_clk) begin
          if (!rst_n) begin
            dirty <= 1'b0;
            age   <= 2'd0;
          end else begin
            if (own) begin
              dirty <= event_dirty;
            end else if (clean) begin
              dirty <= 1'b0;
            end
            if (own & event_fresh) begin
              age <= 2'd0;
            end else if (tick & dirty & (age != 2'd3)) begin
              age <= age + 2'd1;
            end
          end
        end

        assign aged[S][w] = dirty & age[1];
      end

      assign set_aged[S] = |aged[S];
    end
  end

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------

  assign event_lookup_aged = aged[event_lookup_set];
  assign scan_aged         = aged[scan_set];

endmodule
