// ============================================================================
// sre_coalesce.sv : four-way session table and event pipeline
// ============================================================================

module sre_coalesce
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ram_rst_n,
  input  logic          scan_en,

  // ingress
  input  logic          evq_valid,
  output logic          evq_ready,
  input  logic [127:0]  evq_data,

  // packer
  output logic          stg_valid,
  input  logic          stg_ready,
  output logic [127:0]  stg_data,

  input  logic [15:0]   age_period,
  output logic          init_busy,
  output logic          cnt_eviction,

  // BIST broadcast
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_bg,
  input  logic          bist_clear,
  output logic [7:0]    bist_fail
);

  // --------------------------------------------------------------------------
  // Init sweep
  // --------------------------------------------------------------------------

  logic       init_active;
  logic [7:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set    <= '0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_busy = init_active;

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  logic read_valid;
  logic merge_valid;
  logic write_valid;
  logic accept;
  logic event_credit;

  // Reads are two cycles apart or at least four, because a read three cycles
  // after another would meet that event's write.
  assign evq_ready = rst_n & ~init_active & ~read_valid & ~write_valid & event_credit;
  assign accept    = evq_valid & evq_ready;

  logic [127:0] event_record;
  logic         event_enable;
  logic         event_clk;

  assign event_enable = accept | ~rst_n;

  sre_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (event_enable),
    .scan_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      event_record <= '0;
    end else begin
      event_record <= evq_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= accept;
      merge_valid <= read_valid;
      write_valid <= merge_valid;
    end
  end

  logic [7:0] event_set;

  assign event_set = event_record[SetBits-1:0];

  // --------------------------------------------------------------------------
  // Write stage registers
  // --------------------------------------------------------------------------

  logic [7:0]   write_set;
  logic [3:0]   write_own;
  logic [3:0]   write_clean;
  logic [31:0]  write_own_word;
  logic [31:0]  write_clean_word;
  logic [127:0] write_record;
  logic         write_dirty;
  logic         write_fresh;
  logic         handoff_valid;
  logic [127:0] handoff_record;

  // --------------------------------------------------------------------------
  // Collar stage: age lookup and forwarding selects
  // --------------------------------------------------------------------------

  logic [3:0] lookup_aged;
  logic [3:0] aged;
  logic [3:0] forward_own;
  logic [3:0] forward_clean;
  logic [3:0] forward_unaged;
  logic       forward;
  logic       write_kept;

  // Only an event read two cycles earlier can still be writing this set.
  assign forward = write_valid & (write_set == event_set);

  // The age lookup runs before that write lands. A way the write keeps dirty
  // keeps its age, and every other written way is left not aged.
  assign write_kept = write_dirty & ~write_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged           <= '0;
      forward_own    <= '0;
      forward_clean  <= '0;
      forward_unaged <= '0;
    end else if (read_valid) begin
      aged           <= lookup_aged;
      forward_own    <= write_own & {4{forward}};
      forward_clean  <= write_clean & {4{forward}};
      forward_unaged <= (write_clean | (write_own & {4{~write_kept}})) & {4{forward}};
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [3:0]        tag_ce;
  logic [3:0]        tag_we;
  logic [3:0][7:0]   tag_addr;
  logic [3:0][31:0]  tag_wdata;
  logic [3:0][31:0]  tag_rdata;
  logic [3:0]        record_ce;
  logic [3:0]        record_we;
  logic [3:0][7:0]   record_addr;
  logic [3:0][127:0] record_rdata;

  sre_ram_sp_256x32 u_tag0 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (tag_ce[0]),
    .we         (tag_we[0]),
    .addr       (tag_addr[0]),
    .wdata      (tag_wdata[0]),
    .rdata      (tag_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  sre_ram_sp_256x32 u_tag1 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (tag_ce[1]),
    .we         (tag_we[1]),
    .addr       (tag_addr[1]),
    .wdata      (tag_wdata[1]),
    .rdata      (tag_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  sre_ram_sp_256x32 u_tag2 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (tag_ce[2]),
    .we         (tag_we[2]),
    .addr       (tag_addr[2]),
    .wdata      (tag_wdata[2]),
    .rdata      (tag_rdata[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  sre_ram_sp_256x32 u_tag3 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (tag_ce[3]),
    .we         (tag_we[3]),
    .addr       (tag_addr[3]),
    .wdata      (tag_wdata[3]),
    .rdata      (tag_rdata[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3])
  );

  sre_ram_sp_256x128 u_rec0 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (record_ce[0]),
    .we         (record_we[0]),
    .addr       (record_addr[0]),
    .wdata      (write_record),
    .rdata      (record_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[4])
  );

  sre_ram_sp_256x128 u_rec1 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (record_ce[1]),
    .we         (record_we[1]),
    .addr       (record_addr[1]),
    .wdata      (write_record),
    .rdata      (record_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[5])
  );

  sre_ram_sp_256x128 u_rec2 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (record_ce[2]),
    .we         (record_we[2]),
    .addr       (record_addr[2]),
    .wdata      (write_record),
    .rdata      (record_rdata[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[6])
  );

  sre_ram_sp_256x128 u_rec3 (
    .clk        (clk),
    .ram_rst_n  (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (record_ce[3]),
    .we         (record_we[3]),
    .addr       (record_addr[3]),
    .wdata      (write_record),
    .rdata      (record_rdata[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[7])
  );

  // --------------------------------------------------------------------------
  // Merge stage
  // --------------------------------------------------------------------------

  logic [7:0]   epoch;
  logic [3:0]   drain_ways;
  logic [3:0]   merge_own;
  logic [31:0]  merge_own_word;
  logic [127:0] merge_record;
  logic         merge_dirty;
  logic         merge_fresh;
  logic [3:0]   merge_clean;
  logic [31:0]  merge_clean_word;
  logic         merge_handoff;
  logic [127:0] merge_handoff_record;
  logic         merge_evict;

  sre_coalesce_merge u_merge (
    .tag_read           (tag_rdata),
    .record_read        (record_rdata),
    .aged_read          (aged),
    .forward_own        (forward_own),
    .forward_clean      (forward_clean),
    .forward_unaged     (forward_unaged),
    .forward_own_word   (write_own_word),
    .forward_clean_word (write_clean_word),
    .forward_record     (write_record),
    .event_record       (event_record),
    .epoch              (epoch),
    .drain_ways         (drain_ways),
    .own_way            (merge_own),
    .own_word           (merge_own_word),
    .own_record         (merge_record),
    .own_dirty          (merge_dirty),
    .own_fresh          (merge_fresh),
    .clean_way          (merge_clean),
    .clean_word         (merge_clean_word),
    .handoff            (merge_handoff),
    .handoff_record     (merge_handoff_record),
    .evict              (merge_evict)
  );

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  logic write_enable;
  logic write_clk;

  assign write_enable = merge_valid | ~rst_n;

  sre_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_set        <= '0;
      write_own        <= '0;
      write_clean      <= '0;
      write_own_word   <= '0;
      write_clean_word <= '0;
      write_record     <= '0;
      write_dirty      <= 1'b0;
      write_fresh      <= 1'b0;
      handoff_record   <= '0;
    end else begin
      write_set        <= event_set;
      write_own        <= merge_own;
      write_clean      <= merge_clean;
      write_own_word   <= merge_own_word;
      write_clean_word <= merge_clean_word;
      write_record     <= merge_record;
      write_dirty      <= merge_dirty;
      write_fresh      <= merge_fresh;
      handoff_record   <= merge_handoff_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
      cnt_eviction  <= 1'b0;
    end else begin
      handoff_valid <= merge_valid & merge_handoff;
      cnt_eviction  <= merge_valid & merge_evict;
    end
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  logic [3:0]  drain_read;
  logic [7:0]  drain_read_set;
  logic [3:0]  drain_write;
  logic [7:0]  drain_write_set;
  logic [31:0] drain_word;

  sre_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .age_period    (age_period),
    .init_busy     (init_active),
    .event_read    (accept),
    .event_release (merge_valid & ~merge_handoff),
    .head_valid    (evq_valid),
    .head_set      (evq_data[SetBits-1:0]),
    .drain_ways    (drain_ways),
    .event_credit  (event_credit),
    .hold_valid    (read_valid | merge_valid),
    .hold_set      (event_set),
    .write_valid   (write_valid),
    .write_set     (write_set),
    .write_own     (write_own),
    .write_clean   (write_clean),
    .write_dirty   (write_dirty),
    .write_fresh   (write_fresh),
    .handoff_valid (handoff_valid),
    .handoff_data  (handoff_record),
    .lookup_set    (event_set),
    .lookup_aged   (lookup_aged),
    .epoch         (epoch),
    .record_data   (record_rdata),
    .record_read   (drain_read),
    .record_set    (drain_read_set),
    .tag_write     (drain_write),
    .tag_set       (drain_write_set),
    .tag_word      (drain_word),
    .stg_valid     (stg_valid),
    .stg_ready     (stg_ready),
    .stg_data      (stg_data)
  );

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  logic [3:0] event_tag_write;
  logic [3:0] event_record_write;

  assign event_tag_write    = {4{write_valid}} & (write_own | write_clean);
  assign event_record_write = {4{write_valid}} & write_own;

  // At most one requester per macro and cycle: the init sweep, an event read,
  // an event write, or a drain access, in that order of priority.
  for (genvar w = 0; w < Ways; w++) begin : g_port
    assign tag_ce[w] = init_active | accept | event_tag_write[w] | drain_write[w];
    assign tag_we[w] = init_active | event_tag_write[w] | drain_write[w];

    always_comb begin
      if (init_active) begin
        tag_addr[w] = init_set;
      end else if (accept) begin
        tag_addr[w] = evq_data[SetBits-1:0];
      end else if (event_tag_write[w]) begin
        tag_addr[w] = write_set;
      end else begin
        tag_addr[w] = drain_write_set;
      end
    end

    always_comb begin
      if (init_active) begin
        tag_wdata[w] = '0;
      end else if (write_valid & write_own[w]) begin
        tag_wdata[w] = write_own_word;
      end else if (write_valid & write_clean[w]) begin
        tag_wdata[w] = write_clean_word;
      end else begin
        tag_wdata[w] = drain_word;
      end
    end

    assign record_ce[w] = accept | event_record_write[w] | drain_read[w];
    assign record_we[w] = event_record_write[w];

    always_comb begin
      if (accept) begin
        record_addr[w] = evq_data[SetBits-1:0];
      end else if (event_record_write[w]) begin
        record_addr[w] = write_set;
      end else begin
        record_addr[w] = drain_read_set;
      end
    end
  end

endmodule
