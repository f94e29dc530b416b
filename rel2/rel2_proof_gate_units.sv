// ============================================================================
// rel2_proof_gate_units.sv : scopes of the clock gate mutant proofs
// ============================================================================

// The datapath reset is free, and the reset edge takes every value that
// sre_top can give it: high in the first cycle of each reset, free in the
// later ones (high through a core reset, low through a BIST run), and low
// outside a reset.
module rel2_reset_edge (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_edge_free,
  output logic reset_held,
  output logic reset_edge
);

  always_ff @(posedge clk) begin
    reset_held <= ~rst_n;
  end

  assign reset_edge = ~rst_n & (~reset_held | reset_edge_free);

endmodule

module rel2_age_unit
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_edge_free,
  input  logic         scan_en,
  input  logic [15:0]  age_period,
  output logic [7:0]   epoch,
  input  logic         event_write,
  input  logic [7:0]   event_set,
  input  logic [3:0]   event_own,
  input  logic         event_dirty,
  input  logic         event_fresh,
  input  logic [3:0]   event_clean,
  input  logic         drain_write,
  input  logic [7:0]   drain_set,
  input  logic [3:0]   drain_way,
  input  logic [7:0]   event_lookup_set,
  output logic [3:0]   event_lookup_aged,
  input  logic [7:0]   scan_set,
  output logic [3:0]   scan_aged,
  output logic [255:0] set_aged
);

  logic reset_held;
  logic reset_edge;

  rel2_reset_edge u_edge (.*);

  sre_drain_age u_age (.*);

endmodule

module rel2_window_unit (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reset_edge_free,
  input  logic          scan_en,
  input  logic          ord_push,
  input  logic [23:0]   ord_sid,
  input  logic          ord_pop,
  input  logic [7:0]    ord_count,
  output logic [2303:0] entry_sid,
  output logic [95:0]   entry_valid,
  output logic [95:0]   entry_write,
  output logic          push_valid,
  output logic [23:0]   push_sid,
  output logic          push_evict,
  output logic          hold,
  output logic          resync,
  output logic          overflow
);

  logic reset_held;
  logic reset_edge;

  rel2_reset_edge u_edge (.*);

  sre_ord_window #(
    .ORD_DEPTH (96)
  ) u_window (.*);

endmodule

module rel2_window_apply_unit
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_edge_free,
  input  logic         scan_en,
  input  logic         ord_push,
  input  logic [23:0]  ord_sid,
  input  logic         ord_pop,
  input  logic [7:0]   ord_count,
  output logic         resync,
  output logic         overflow,
  input  logic         aq_wr_valid,
  input  logic [127:0] aq_wr_data,
  input  logic         aq_commit,
  input  logic         aq_abort,
  output logic [4:0]   aq_space,
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [127:0] upd_data,
  output logic         cnt_record_applied
);

  logic          reset_held;
  logic          reset_edge;
  logic [2303:0] entry_sid;
  logic [95:0]   entry_valid;
  logic [95:0]   entry_write;
  logic          push_valid;
  logic [23:0]   push_sid;
  logic          push_evict;
  logic          hold;

  rel2_reset_edge u_edge (.*);

  sre_ord_window #(
    .ORD_DEPTH (96)
  ) u_window (.*);

  sre_apply #(
    .ORD_DEPTH (96)
  ) u_apply (
    .window_hold (hold),
    .*
  );

endmodule
