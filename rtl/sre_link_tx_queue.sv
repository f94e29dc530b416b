// ============================================================================
// sre_link_tx_queue.sv : transmit flit queue, CRC pacing and ha_tx register
// ============================================================================

module sre_link_tx_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // flits from the sequencer
  input  logic         push,
  input  logic [127:0] push_flit,
  input  logic         push_last,
  input  logic [3:0]   push_count,
  input  logic         push_record_new,
  input  logic         push_message_new,
  input  logic         push_nak,
  output logic [1:0]   queue_count,

  // HA link
  output logic         ha_tx_valid,
  input  logic         ha_tx_ready,
  output logic [127:0] ha_tx_flit,
  output logic         ha_tx_last,

  // counter pulses
  output logic         cnt_record_sent,
  output logic         cnt_message_sent,
  output logic         cnt_nak_sent
);

  // --------------------------------------------------------------------------
  // Flit tags
  // --------------------------------------------------------------------------

  localparam int TagBits       = 8;
  localparam int TagLast       = 0;
  localparam int TagCountLow   = 1;
  localparam int TagRecordNew  = 5;
  localparam int TagMessageNew = 6;
  localparam int TagNak        = 7;
  localparam int Depth         = 3;

  logic [TagBits-1:0] push_tag;

  assign push_tag = {push_nak, push_message_new, push_record_new, push_count, push_last};

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic               out_valid;
  logic [127:0]       out_flit;
  logic [TagBits-1:0] out_tag;
  logic               transfer;
  logic               out_free;

  assign transfer = out_valid & ha_tx_ready;
  assign out_free = ~out_valid | ha_tx_ready;

  // --------------------------------------------------------------------------
  // Queue behind the output register
  // --------------------------------------------------------------------------

  logic [127:0]       queue_flit [Depth];
  logic [TagBits-1:0] queue_tag  [Depth];
  logic [1:0]         write_index;
  logic [1:0]         read_index;
  logic               queue_empty;

  logic [127:0]       head_flit;
  logic [TagBits-1:0] head_tag;
  logic               head_valid;
  logic               head_allowed;
  logic               load_out;
  logic               queue_pop;
  logic               queue_push;

  logic [2:0]         pace;

  assign queue_empty = queue_count == 2'd0;

  // Flits in the queue go first, so a new flit bypasses only an empty queue.
  assign head_valid = ~queue_empty | push;

  logic [127:0]       stored_flit;
  logic [TagBits-1:0] stored_tag;

  always_comb begin
    case (read_index)
      2'd1:    stored_flit = queue_flit[1];
      2'd2:    stored_flit = queue_flit[2];
      default: stored_flit = queue_flit[0];
    endcase
    case (read_index)
      2'd1:    stored_tag = queue_tag[1];
      2'd2:    stored_tag = queue_tag[2];
      default: stored_tag = queue_tag[0];
    endcase
  end

  assign head_flit  = queue_empty ? push_flit : stored_flit;
  assign head_tag   = queue_empty ? push_tag : stored_tag;

  // A CRC flit enters the output register only when its transfer cannot come
  // before the pacing distance from the previous CRC flit.
  assign head_allowed = ~head_tag[TagLast] | (pace == 3'd0);

  assign load_out   = out_free & head_valid & head_allowed;
  assign queue_pop  = load_out & ~queue_empty;
  assign queue_push = push & ~(load_out & queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        write_index <= (write_index == 2'(Depth - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (queue_pop) begin
        read_index <= (read_index == 2'(Depth - 1)) ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  // Gated entries: with a ready link every flit bypasses the queue, so the
  // entries stay idle at full rate.
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = (queue_push & (write_index == 2'(i))) | ~rst_n;

    sre_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [127:0]       flit_value;
    logic [TagBits-1:0] tag_value;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        flit_value <= '0;
        tag_value  <= '0;
      end else begin
        flit_value <= push_flit;
        tag_value  <= push_tag;
      end
    end

    assign queue_flit[i] = flit_value;
    assign queue_tag[i]  = tag_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_flit  <= '0;
      out_tag   <= '0;
    end else if (load_out) begin
      out_valid <= 1'b1;
      out_flit  <= head_flit;
      out_tag   <= head_tag;
    end else if (transfer) begin
      out_valid <= 1'b0;
    end
  end

  assign ha_tx_valid = out_valid;
  assign ha_tx_flit  = out_flit;
  assign ha_tx_last  = out_tag[TagLast];

  // --------------------------------------------------------------------------
  // CRC pacing
  // --------------------------------------------------------------------------

  // After a CRC flit of N records leaves, the next CRC flit may load N - 2
  // edges later and so leaves at least N cycles after it.
  logic [3:0] sent_count;

  assign sent_count = out_tag[TagCountLow +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= '0;
    end else if (transfer & out_tag[TagLast]) begin
      pace <= (sent_count > 4'd2) ? 3'(sent_count - 4'd2) : 3'd0;
    end else if (pace != 3'd0) begin
      pace <= pace - 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Counter pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_record_sent  <= 1'b0;
      cnt_message_sent <= 1'b0;
      cnt_nak_sent     <= 1'b0;
    end else begin
      cnt_record_sent  <= transfer & out_tag[TagRecordNew];
      cnt_message_sent <= transfer & out_tag[TagMessageNew];
      cnt_nak_sent     <= transfer & out_tag[TagNak];
    end
  end

endmodule
