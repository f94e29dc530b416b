// ============================================================================
// sre_coalesce_merge.sv : forwarding, merge rules and hand-off choice
// ============================================================================

module sre_coalesce_merge
  import sre_pkg::*;
(
  // set as read
  input  logic [3:0][31:0]  tag_read,
  input  logic [3:0][127:0] record_read,
  input  logic [3:0]        aged_read,

  // previous event's write
  input  logic [3:0]        forward_own,
  input  logic [3:0]        forward_clean,
  input  logic [3:0]        forward_unaged,
  input  logic [31:0]       forward_own_word,
  input  logic [31:0]       forward_clean_word,
  input  logic [127:0]      forward_record,

  input  logic [127:0]      event_record,
  input  logic [7:0]        epoch,
  input  logic [3:0]        drain_ways,

  // own way
  output logic [3:0]        own_way,
  output logic [31:0]       own_word,
  output logic [127:0]      own_record,
  output logic              own_dirty,
  output logic              own_fresh,

  // way written clean by a hand-off
  output logic [3:0]        clean_way,
  output logic [31:0]       clean_word,

  output logic              handoff,
  output logic [127:0]      handoff_record,
  output logic              evict
);

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  logic [3:0][31:0]  tag;
  logic [3:0][127:0] record;
  logic [3:0]        aged;

  for (genvar w = 0; w < Ways; w++) begin : g_forward
    assign tag[w]    = forward_own[w] ? forward_own_word : (forward_clean[w] ? forward_clean_word : tag_read[w]);
    assign record[w] = forward_own[w] ? forward_record : record_read[w];
  end

  assign aged = aged_read & ~forward_unaged;

  // --------------------------------------------------------------------------
  // Hit
  // --------------------------------------------------------------------------

  logic [3:0]   hit;
  logic         hit_any;
  logic [31:0]  hit_tag;
  logic [127:0] hit_record;
  logic [3:0]   valid;
  logic [3:0]   dirty;

  for (genvar w = 0; w < Ways; w++) begin : g_hit
    assign valid[w] = tag[w][TagValid];
    assign dirty[w] = tag[w][TagDirty];
    assign hit[w]   = valid[w] & (tag[w][TagBits-1:0] == event_record[SidBits-1:SetBits]);
  end

  assign hit_any = |hit;

  always_comb begin
    hit_tag    = '0;
    hit_record = '0;
    for (int w = 0; w < Ways; w++) begin
      hit_tag    = hit_tag | (tag[w] & {32{hit[w]}});
      hit_record = hit_record | (record[w] & {128{hit[w]}});
    end
  end

  // --------------------------------------------------------------------------
  // Entry state and event
  // --------------------------------------------------------------------------

  logic was_dirty;
  logic was_reissue;
  logic pending_create;
  logic pending_update;
  logic event_create;
  logic event_update;
  logic event_delete;

  assign was_dirty      = hit_any & hit_tag[TagDirty];
  assign was_reissue    = hit_tag[TagReissue];
  assign pending_create = was_dirty & hit_tag[TagCreate];
  assign pending_update = was_dirty & ~hit_tag[TagCreate] & ~hit_tag[TagDelete];

  assign event_create = record_op(event_record) == OpCreate;
  assign event_update = record_op(event_record) == OpUpdate;
  assign event_delete = record_op(event_record) == OpDelete;

  // --------------------------------------------------------------------------
  // Merge rules
  // --------------------------------------------------------------------------

  logic       cancel;
  logic       new_create;
  logic       new_delete;
  logic       new_reissue;
  logic [5:0] event_mask;
  logic [5:0] take_event;
  logic [5:0] keep_entry;
  logic [5:0] new_mask;
  logic [1:0] new_op;

  // A delete cancels a pending create that the peer has never seen.
  assign cancel     = pending_create & event_delete & ~was_reissue;
  assign new_create = event_create | (event_update & pending_create);
  assign new_delete = event_delete & ~cancel;

  assign new_reissue = (event_create & (pending_create ? was_reissue : hit_any))
                     | (event_update & pending_create & was_reissue);

  assign event_mask = record_mask(event_record);
  assign take_event = {6{event_create}} | ({6{event_update}} & event_mask);
  assign keep_entry = {6{event_update & (pending_create | pending_update)}} & ~event_mask;

  always_comb begin
    if (new_create) begin
      new_mask = 6'b111111;
    end else if (event_delete) begin
      new_mask = 6'b000000;
    end else if (pending_update) begin
      new_mask = record_mask(hit_record) | event_mask;
    end else begin
      new_mask = event_mask;
    end
  end

  always_comb begin
    if (new_create) begin
      new_op = OpCreate;
    end else if (event_delete) begin
      new_op = OpDelete;
    end else begin
      new_op = OpUpdate;
    end
  end

  logic [FieldCount*FieldBits-1:0] new_fields;

  for (genvar i = 0; i < FieldCount; i++) begin : g_field
    localparam int Low = FieldLow + i * FieldBits;

    assign new_fields[i*FieldBits +: FieldBits] =
        (event_record[Low +: FieldBits] & {FieldBits{take_event[i]}})
      | (hit_record[Low +: FieldBits] & {FieldBits{keep_entry[i]}});
  end

  assign own_record = {new_op, new_mask, new_fields, event_record[SidBits-1:0]};

  // --------------------------------------------------------------------------
  // Victim
  // --------------------------------------------------------------------------

  logic [3:0][7:0] stamp;
  logic [3:0]      victim;

  for (genvar w = 0; w < Ways; w++) begin : g_stamp
    assign stamp[w] = tag[w][StampHigh:StampLow];
  end

  sre_coalesce_victim u_victim (
    .valid  (valid),
    .dirty  (dirty),
    .stamp  (stamp),
    .epoch  (epoch),
    .victim (victim)
  );

  assign own_way = hit_any ? hit : victim;
  assign evict   = ~hit_any & (&valid) & (&dirty);

  // --------------------------------------------------------------------------
  // Hand-off
  // --------------------------------------------------------------------------

  logic       own_handoff;
  logic [3:0] others;
  logic [3:0] lowest_other;

  // Eviction first, then the event's own aged entry, then the lowest other
  // aged way. A miss without eviction takes an invalid or clean way, which
  // is never aged, so the other ways are found without the victim.
  assign own_handoff = hit_any & (|(hit & aged)) & ~cancel;

  // Another way is passed over while a drain transaction needs its tag port,
  // so that hand-offs never make the drain abandon a record. It stays aged.
  assign others = aged & ~hit & ~drain_ways;
  assign lowest_other = others & (~others + 4'd1);
  assign clean_way    = (evict | own_handoff) ? 4'd0 : lowest_other;
  assign handoff      = evict | own_handoff | (|others);

  logic [127:0] victim_record;
  logic [127:0] clean_record;
  logic [31:0]  clean_tag;

  always_comb begin
    victim_record = '0;
    clean_record  = '0;
    clean_tag     = '0;
    for (int w = 0; w < Ways; w++) begin
      victim_record = victim_record | (record[w] & {128{victim[w]}});
      clean_record  = clean_record | (record[w] & {128{lowest_other[w]}});
      clean_tag     = clean_tag | (tag[w] & {32{lowest_other[w]}});
    end
  end

  // The selects above ignore the priority, which is applied here only, to
  // keep the hit compare off the long way through the hand-off choice.
  always_comb begin
    if (evict) begin
      handoff_record = victim_record;
    end else if (own_handoff) begin
      handoff_record = own_record;
    end else begin
      handoff_record = clean_record;
    end
  end

  // --------------------------------------------------------------------------
  // Tag words
  // --------------------------------------------------------------------------

  logic       own_valid;
  logic [7:0] own_stamp;

  assign own_fresh = ~was_dirty;
  assign own_dirty = ~cancel & ~own_handoff;
  assign own_valid = ~cancel & ~(own_handoff & new_delete);
  assign own_stamp = (own_fresh | own_handoff) ? epoch : hit_tag[StampHigh:StampLow];

  assign own_word = {3'b000,
                     new_reissue & own_dirty,
                     own_stamp,
                     new_delete & own_dirty,
                     new_create & own_dirty,
                     own_dirty,
                     own_valid,
                     event_record[SidBits-1:SetBits]};

  // A handed-off delete leaves the entry invalid, as a drained one does.
  assign clean_word = {3'b000,
                       1'b0,
                       epoch,
                       1'b0,
                       1'b0,
                       1'b0,
                       ~clean_tag[TagDelete],
                       clean_tag[TagBits-1:0]};

endmodule
