// ============================================================================
// sre_drain.sv : aged entry drain and staging FIFO
// ============================================================================

module sre_drain
  import sre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [15:0]          age_period,
  input  logic                 init_busy,

  // event pipeline
  input  logic                 event_read,
  input  logic                 event_release,
  input  logic                 head_valid,
  input  logic [7:0]           head_set,
  output logic [3:0]           drain_ways,
  output logic                 event_credit,
  input  logic                 hold_valid,
  input  logic [7:0]           hold_set,
  input  logic                 write_valid,
  input  logic [7:0]           write_set,
  input  logic [3:0]           write_own,
  input  logic [3:0]           write_clean,
  input  logic                 write_dirty,
  input  logic                 write_fresh,
  input  logic                 handoff_valid,
  input  logic [127:0]         handoff_data,
  input  logic [7:0]           lookup_set,
  output logic [3:0]           lookup_aged,
  output logic [7:0]           epoch,

  // macro access
  input  logic [3:0][127:0]    record_data,
  output logic [3:0]           record_read,
  output logic [7:0]           record_set,
  output logic [3:0]           tag_write,
  output logic [7:0]           tag_set,
  output logic [31:0]          tag_word,

  // staging FIFO
  output logic                 stg_valid,
  input  logic                 stg_ready,
  output logic [127:0]         stg_data
);

  // --------------------------------------------------------------------------
  // Dirty and age flops
  // --------------------------------------------------------------------------

  logic [7:0]   scan_set;
  logic [3:0]   scan_aged;
  logic [255:0] set_aged;
  logic [3:0]   tag_free;
  logic         written;

  sre_drain_age u_age (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .age_period        (age_period),
    .epoch             (epoch),
    .event_write       (write_valid),
    .event_set         (write_set),
    .event_own         (write_own),
    .event_dirty       (write_dirty),
    .event_fresh       (write_fresh),
    .event_clean       (write_clean),
    .drain_write       (written),
    .drain_set         (tag_set),
    .drain_way         (tag_write),
    .event_lookup_set  (lookup_set),
    .event_lookup_aged (lookup_aged),
    .scan_set          (scan_set),
    .scan_aged         (scan_aged),
    .set_aged          (set_aged)
  );

  // --------------------------------------------------------------------------
  // Transactions in flight
  // --------------------------------------------------------------------------

  // A transaction reads its record in cycle t, sees it at the collar in t+2
  // and writes the tag clean in that same cycle, or is abandoned.
  logic       fetch_valid;
  logic [7:0] fetch_set;
  logic [3:0] fetch_way;
  logic       fetch_lost;
  logic       arrive_valid;
  logic [7:0] arrive_set;
  logic [3:0] arrive_way;
  logic [3:0] busy_ways;

  // An event that reads the set first takes the entry over.
  assign fetch_lost = fetch_valid & event_read & (head_set == fetch_set);

  assign busy_ways  = (fetch_way & {4{fetch_valid & (fetch_set == scan_set)}})
                    | (arrive_way & {4{arrive_valid & (arrive_set == scan_set)}});
  assign drain_ways = (fetch_way & {4{fetch_valid}}) | (arrive_way & {4{arrive_valid}});

  // --------------------------------------------------------------------------
  // Staging credits
  // --------------------------------------------------------------------------

  logic [3:0] stage_count;
  logic [3:0] reserved;
  logic [3:0] used;
  logic       issue;
  logic       push;
  logic       abandon;

  assign used         = stage_count + reserved;
  assign event_credit = used < 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(event_read) + 4'(issue)
                - 4'(event_release) - 4'(push) - 4'(fetch_lost) - 4'(abandon);
    end
  end

  // --------------------------------------------------------------------------
  // Scan and issue
  // --------------------------------------------------------------------------

  logic       held;
  logic [3:0] pending;
  logic [3:0] record_free;
  logic [3:0] ready_ways;
  logic [3:0] issue_way;
  logic       advance;

  assign held = (hold_valid & (hold_set == scan_set))
              | (write_valid & (write_set == scan_set))
              | (head_valid & (head_set == scan_set));

  assign pending     = scan_aged & ~busy_ways;
  assign record_free = ~(write_own & {4{write_valid}});
  assign ready_ways  = pending & record_free;
  assign issue_way   = ready_ways & (~ready_ways + 4'd1);

  // Two staging slots stay free for events, which reserve one at their read.
  assign issue = ~init_busy & ~event_read & ~held & (|ready_ways) & (used < 4'd6);

  assign advance = held | ~(|pending) | (issue & ~(|(pending & ~issue_way)));

  assign record_read = issue ? issue_way : 4'd0;
  assign record_set  = scan_set;

  // next set with an aged entry in this group of 16, else the next group
  logic [15:0] group_aged;
  logic [15:0] above;
  logic [3:0]  next_index;
  logic [7:0]  next_set;

  assign group_aged = set_aged[scan_set[7:4]*16 +: 16];
  assign above      = group_aged & ~((16'd2 << scan_set[3:0]) - 16'd1);

  always_comb begin
    next_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (above[i]) begin
        next_index = 4'(i);
      end
    end
  end

  assign next_set = (|above) ? {scan_set[7:4], next_index} : {scan_set[7:4] + 4'd1, 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_set <= '0;
    end else if (advance) begin
      scan_set <= next_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_set    <= '0;
      fetch_way    <= '0;
      arrive_valid <= 1'b0;
      arrive_set   <= '0;
      arrive_way   <= '0;
    end else begin
      fetch_valid  <= issue;
      fetch_set    <= scan_set;
      fetch_way    <= issue_way;
      arrive_valid <= fetch_valid & ~fetch_lost;
      arrive_set   <= fetch_set;
      arrive_way   <= fetch_way;
    end
  end

  // --------------------------------------------------------------------------
  // Record arrival and tag write
  // --------------------------------------------------------------------------

  logic [127:0] arrival_record;

  always_comb begin
    arrival_record = '0;
    for (int w = 0; w < Ways; w++) begin
      arrival_record = arrival_record | (record_data[w] & {128{arrive_way[w]}});
    end
  end

  // The tag port goes to an event read or write first. A transaction that
  // finds its port taken is dropped without a push, and the entry stays
  // aged for a later pass, so that an event never waits for the drain.
  assign tag_free = ~({4{event_read | init_busy}} | ({4{write_valid}} & (write_own | write_clean)));
  assign written  = arrive_valid & (|(arrive_way & tag_free));
  assign abandon  = arrive_valid & ~written;

  assign tag_write = written ? arrive_way : 4'd0;
  assign tag_set   = arrive_set;

  // A drained delete leaves the entry invalid.
  assign tag_word = {3'b000, 1'b0, epoch, 1'b0, 1'b0, 1'b0,
                     record_op(arrival_record) != OpDelete,
                     arrival_record[SidBits-1:SetBits]};

  // --------------------------------------------------------------------------
  // Record register and staging FIFO
  // --------------------------------------------------------------------------

  logic         drained_valid;
  logic [127:0] drained;
  logic         drained_enable;
  logic         drained_clk;

  assign drained_enable = written | ~rst_n;

  sre_clock_gate u_drained_gate (
    .clk     (clk),
    .enable  (drained_enable),
    .scan_en (scan_en),
    .gclk    (drained_clk)
  );

  always_ff @(posedge drained_clk) begin
    if (!rst_n) begin
      drained <= '0;
    end else begin
      drained <= arrival_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= written;
    end
  end

  // A drain record and an event hand-off never arrive together, because the
  // drain cannot read in the cycle of an event read, three cycles before that
  // event's hand-off.
  assign push = drained_valid | handoff_valid;

  sre_drain_stage u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (drained_valid ? drained : handoff_data),
    .count     (stage_count),
    .stg_valid (stg_valid),
    .stg_ready (stg_ready),
    .stg_data  (stg_data)
  );

endmodule
