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
  output logic                 head_blocked,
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

  localparam int Slots = 4;

  // slot phases
  localparam logic [1:0] PhaseRead    = 2'd1;
  localparam logic [1:0] PhaseArrived = 2'd2;
  localparam logic [1:0] PhaseWaiting = 2'd3;

  // --------------------------------------------------------------------------
  // Dirty and age flops
  // --------------------------------------------------------------------------

  logic [7:0]   scan_set;
  logic [3:0]   scan_aged;
  logic [255:0] set_aged;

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
    .drain_write       (|tag_write),
    .drain_set         (tag_set),
    .drain_way         (tag_write),
    .event_lookup_set  (lookup_set),
    .event_lookup_aged (lookup_aged),
    .scan_set          (scan_set),
    .scan_aged         (scan_aged),
    .set_aged          (set_aged)
  );

  // --------------------------------------------------------------------------
  // Slots in flight
  // --------------------------------------------------------------------------

  logic [Slots-1:0]       slot_valid;
  logic [Slots-1:0][7:0]  slot_set;
  logic [Slots-1:0][3:0]  slot_way;
  logic [Slots-1:0][1:0]  slot_phase;
  logic [Slots-1:0][16:0] slot_word;

  logic [3:0] busy_ways;

  always_comb begin
    busy_ways    = '0;
    head_blocked = 1'b0;
    drain_ways   = '0;
    for (int k = 0; k < Slots; k++) begin
      if (slot_valid[k] & (slot_set[k] == scan_set)) begin
        busy_ways = busy_ways | slot_way[k];
      end
      if (slot_valid[k] & (slot_set[k] == head_set)) begin
        head_blocked = 1'b1;
      end
      if (slot_valid[k]) begin
        drain_ways = drain_ways | slot_way[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging credits
  // --------------------------------------------------------------------------

  logic [3:0] stage_count;
  logic [3:0] reserved;
  logic [3:0] used;
  logic       issue;
  logic       push;

  assign used         = stage_count + reserved;
  assign event_credit = used < 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(event_read) + 4'(issue) - 4'(event_release) - 4'(push);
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
  logic [3:0] free_slots;
  logic [3:0] new_slot;
  logic       advance;

  assign held = (hold_valid & (hold_set == scan_set))
              | (write_valid & (write_set == scan_set))
              | (head_valid & (head_set == scan_set));

  assign pending     = scan_aged & ~busy_ways;
  assign record_free = ~(write_own & {4{write_valid}});
  assign ready_ways  = pending & record_free;
  assign issue_way   = ready_ways & (~ready_ways + 4'd1);
  assign free_slots  = ~slot_valid;
  assign new_slot    = free_slots & (~free_slots + 4'd1);

  // Two staging slots stay free for events, which reserve one at their read.
  assign issue = ~init_busy & ~event_read & ~held & (|ready_ways) & (|free_slots) & (used < 4'd6);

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

  // --------------------------------------------------------------------------
  // Record arrival
  // --------------------------------------------------------------------------

  logic         arrival_valid;
  logic [3:0]   arrival_way;
  logic [127:0] arrival_record;
  logic [16:0]  arrival_word;

  always_comb begin
    arrival_valid = 1'b0;
    arrival_way   = '0;
    for (int k = 0; k < Slots; k++) begin
      if (slot_valid[k] & (slot_phase[k] == PhaseArrived)) begin
        arrival_valid = 1'b1;
        arrival_way   = arrival_way | slot_way[k];
      end
    end
  end

  always_comb begin
    arrival_record = '0;
    for (int w = 0; w < Ways; w++) begin
      arrival_record = arrival_record | (record_data[w] & {128{arrival_way[w]}});
    end
  end

  // A drained delete leaves the entry invalid.
  assign arrival_word = {record_op(arrival_record) != OpDelete, arrival_record[SidBits-1:SetBits]};

  // --------------------------------------------------------------------------
  // Tag write
  // --------------------------------------------------------------------------

  logic [3:0]       tag_free;
  logic [Slots-1:0] waiting_ok;
  logic [Slots-1:0] arrived_ok;
  logic [Slots-1:0] candidates;
  logic [Slots-1:0] pick;
  logic             pick_waiting;
  logic [16:0]      pick_word;

  assign tag_free = ~({4{event_read | init_busy}} | ({4{write_valid}} & (write_own | write_clean)));

  for (genvar k = 0; k < Slots; k++) begin : g_tag_request
    assign waiting_ok[k] = slot_valid[k] & (slot_phase[k] == PhaseWaiting) & (|(slot_way[k] & tag_free));
    assign arrived_ok[k] = slot_valid[k] & (slot_phase[k] == PhaseArrived) & (|(slot_way[k] & tag_free));
  end

  // Waiting slots go first, because they hold back events on their set.
  assign pick_waiting = |waiting_ok;
  assign candidates   = pick_waiting ? waiting_ok : arrived_ok;
  assign pick         = candidates & (~candidates + 4'd1);

  always_comb begin
    tag_write = '0;
    tag_set   = '0;
    pick_word = '0;
    for (int k = 0; k < Slots; k++) begin
      if (pick[k]) begin
        tag_write = slot_way[k];
        tag_set   = slot_set[k];
        pick_word = slot_word[k];
      end
    end
    if (!pick_waiting) begin
      pick_word = arrival_word;
    end
  end

  assign tag_word = {3'b000, 1'b0, epoch, 1'b0, 1'b0, 1'b0, pick_word[16], pick_word[15:0]};

  // --------------------------------------------------------------------------
  // Slot update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_set   <= '0;
      slot_way   <= '0;
      slot_phase <= '0;
      slot_word  <= '0;
    end else begin
      for (int k = 0; k < Slots; k++) begin
        if (issue & new_slot[k]) begin
          slot_valid[k] <= 1'b1;
          slot_set[k]   <= scan_set;
          slot_way[k]   <= issue_way;
          slot_phase[k] <= PhaseRead;
        end else if (pick[k]) begin
          slot_valid[k] <= 1'b0;
        end else if (slot_valid[k]) begin
          case (slot_phase[k])
            PhaseRead: begin
              slot_phase[k] <= PhaseArrived;
            end
            PhaseArrived: begin
              slot_phase[k] <= PhaseWaiting;
              slot_word[k]  <= arrival_word;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record register and staging FIFO
  // --------------------------------------------------------------------------

  logic         drained_valid;
  logic [127:0] drained;
  logic         drained_enable;
  logic         drained_clk;

  assign drained_enable = arrival_valid | ~rst_n;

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
      drained_valid <= arrival_valid;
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
