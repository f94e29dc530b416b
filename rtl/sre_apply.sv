// ============================================================================
// sre_apply.sv : apply queue, ordering check and update port
// ============================================================================

module sre_apply
  import sre_pkg::*;
#(
  parameter int ORD_DEPTH = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // receive side
  input  logic                          aq_wr_valid,
  input  logic [127:0]                  aq_wr_data,
  input  logic                          aq_commit,
  input  logic                          aq_abort,
  output logic [4:0]                    aq_space,

  // update port
  output logic                          upd_valid,
  input  logic                          upd_ready,
  output logic [127:0]                  upd_data,

  // ordering window
  input  logic [ORD_DEPTH*24-1:0]       entry_sid,
  input  logic [ORD_DEPTH-1:0]          entry_valid,
  input  logic [ORD_DEPTH-1:0]          entry_write,
  input  logic                          push_valid,
  input  logic [23:0]                   push_sid,
  input  logic                          push_evict,
  input  logic                          window_hold,

  output logic                          cnt_record_applied
);

  // ---------------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------------

  // Five-bit pointers: bit 4 tells a full queue from an empty one.
  logic [4:0] write_ptr;
  logic [4:0] commit_ptr;
  logic [4:0] head_ptr;
  logic [4:0] after_ptr;

  logic       advance;

  assign after_ptr = head_ptr + 5'd1;
  assign aq_space  = 5'd16 - (write_ptr - head_ptr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      commit_ptr <= '0;
      head_ptr   <= '0;
    end else begin
      if (aq_abort) begin
        write_ptr <= commit_ptr;
      end else if (aq_wr_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (aq_commit) begin
        commit_ptr <= write_ptr + {4'd0, aq_wr_valid};
      end
      if (advance) begin
        head_ptr <= after_ptr;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue entries
  // ---------------------------------------------------------------------------

  logic [127:0] slot [ApplyDepth];

  for (genvar i = 0; i < ApplyDepth; i++) begin : g_slot
    logic         write;
    logic         gclk;
    logic [127:0] record;

    assign write = aq_wr_valid & (write_ptr[3:0] == 4'(i));

    sre_clock_gate u_gate (
      .clk     (clk),
      .enable  (write | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        record <= '0;
      end else begin
        record <= aq_wr_data;
      end
    end

    assign slot[i] = record;
  end

  // ---------------------------------------------------------------------------
  // Check stage
  // ---------------------------------------------------------------------------

  // The check stage is the committed record at head_ptr. Its per-entry match
  // vector is computed one cycle ahead, for the record that will be at the
  // head next, so the full compare never waits for upd_ready.
  logic                 check_ready;
  logic [ORD_DEPTH-1:0] check_match;

  logic [23:0]          head_sid;
  logic [23:0]          next_sid;
  logic                 next_committed;

  assign head_sid       = record_sid(slot[head_ptr[3:0]]);
  assign next_sid       = check_ready ? record_sid(slot[after_ptr[3:0]]) : head_sid;
  assign next_committed = check_ready ? (after_ptr != commit_ptr) : (head_ptr != commit_ptr);

  // new push against each record
  logic push_head;
  logic push_next;
  logic push_port;

  assign push_head = push_valid & (push_sid == head_sid);
  assign push_next = push_valid & (push_sid == next_sid);
  assign push_port = push_valid & (push_sid == record_sid(upd_data));

  // full compare
  logic [ORD_DEPTH-1:0] next_match;

  for (genvar i = 0; i < ORD_DEPTH; i++) begin : g_compare
    assign next_match[i] = entry_write[i] ? push_next : (entry_sid[i*24 +: 24] == next_sid);
  end

  // ---------------------------------------------------------------------------
  // Hold terms
  // ---------------------------------------------------------------------------

  logic [ORD_DEPTH-1:0] port_match;
  logic                 port_valid;
  logic                 offer_q;
  logic                 common_hold;
  logic                 head_hold;
  logic                 port_hold;

  assign common_hold = window_hold | push_evict;
  assign head_hold   = |(check_match & entry_valid) | push_head | common_hold;
  assign port_hold   = |(port_match & entry_valid) | push_port | common_hold;

  // ---------------------------------------------------------------------------
  // Update port
  // ---------------------------------------------------------------------------

  // upd_valid is gated after its register by the push of the previous cycle,
  // which has not reached the window yet. An overflowing push gates it too.
  logic transfer;

  assign upd_valid = offer_q & rst_n & ~push_port & ~push_evict;
  assign transfer  = upd_valid & upd_ready;
  assign advance   = check_ready & (~port_valid | transfer);

  logic port_gclk;

  sre_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (advance | ~rst_n),
    .scan_en (scan_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    if (!rst_n) begin
      upd_data <= '0;
    end else begin
      upd_data <= slot[head_ptr[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_ready        <= 1'b0;
      check_match        <= '0;
      port_valid         <= 1'b0;
      port_match         <= '0;
      offer_q            <= 1'b0;
      cnt_record_applied <= 1'b0;
    end else begin
      check_ready <= next_committed | (check_ready & ~advance);

      if (advance || !check_ready) begin
        check_match <= next_match;
      end else begin
        for (int i = 0; i < ORD_DEPTH; i++) begin
          if (entry_write[i]) begin
            check_match[i] <= push_head;
          end
        end
      end

      if (advance) begin
        port_valid <= 1'b1;
        offer_q    <= ~head_hold;
        for (int i = 0; i < ORD_DEPTH; i++) begin
          port_match[i] <= entry_write[i] ? push_head : check_match[i];
        end
      end else begin
        port_valid <= port_valid & ~transfer;
        offer_q    <= port_valid & ~transfer & ~port_hold;
        for (int i = 0; i < ORD_DEPTH; i++) begin
          if (entry_write[i]) begin
            port_match[i] <= push_port;
          end
        end
      end

      cnt_record_applied <= transfer;
    end
  end

endmodule
