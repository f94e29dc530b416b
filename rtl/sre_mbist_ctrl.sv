// ============================================================================
// sre_mbist_ctrl.sv : March C- controller for all twelve macros
// ============================================================================

module sre_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        bist_start_ahb,
  input  logic        tap_request,
  input  logic [11:0] bist_fail,
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_bg,
  output logic        bist_clear,
  output logic        bist_active,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_failed,
  output logic        bist_refused,
  output logic [11:0] bist_fail_map,
  output logic [11:0] bist_result
);

  // --------------------------------------------------------------------------
  // Run sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    Idle,
    Lead,
    March,
    Drain,
    Trail
  } state_t;

  localparam logic [3:0] LeadLast  = 4'd3;
  localparam logic [3:0] DrainLast = 4'd7;
  localparam logic [3:0] TrailLast = 4'd3;
  localparam logic [2:0] LastElement = 3'd5;

  state_t state_q;
  logic   done_q;
  logic   refused_q;
  logic   accept;
  logic   refuse;

  // --------------------------------------------------------------------------
  // TAP request
  // --------------------------------------------------------------------------

  // The synchronizer reads low for its first two cycles after reset, so the
  // request counts as seen low only once those cycles have passed.
  logic       request_sync;
  logic [1:0] flushed_q;
  logic       armed_q;
  logic       tap_start;

  sre_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed_q <= 2'b00;
      armed_q   <= 1'b0;
    end else begin
      flushed_q <= {flushed_q[0], 1'b1};
      if (request_sync) begin
        armed_q <= 1'b0;
      end else if (flushed_q[1]) begin
        armed_q <= 1'b1;
      end
    end
  end

  assign tap_start = armed_q & request_sync;

  // --------------------------------------------------------------------------
  // Start and status
  // --------------------------------------------------------------------------

  logic start;
  logic run_end;

  assign start  = bist_start_ahb | tap_start;
  assign accept = start & (state_q == Idle) & ~enable;
  assign refuse = start & (state_q == Idle) & enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q      <= 1'b0;
      refused_q   <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      if (accept) begin
        done_q      <= 1'b0;
        refused_q   <= 1'b0;
        bist_active <= 1'b1;
      end else if (run_end) begin
        done_q      <= 1'b1;
        bist_active <= 1'b0;
      end else if (refuse) begin
        refused_q   <= 1'b1;
      end
    end
  end

  // Keep the result until the next run has finished, so that the TAP, which
  // qualifies it with DONE, never samples it while it moves.
  logic capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_result <= '0;
    end else if (capture) begin
      bist_result <= bist_fail;
    end
  end

  assign bist_busy     = bist_active;
  assign bist_done     = done_q;
  assign bist_refused  = refused_q;
  assign bist_fail_map = done_q ? bist_result : 12'd0;
  assign bist_failed   = done_q & (|bist_result);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic       run_enable;
  logic       run_clk;
  logic [3:0] count_q;
  logic [2:0] element_q;
  logic [7:0] index_q;
  logic       phase_q;
  logic       two_op;
  logic       last_op;
  logic       last_index;

  assign run_enable = (state_q != Idle) | ~rst_n;

  sre_clock_gate u_run_gate (
    .clk     (clk),
    .enable  (run_enable),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  assign two_op     = (element_q != 3'd0) & (element_q != LastElement);
  assign last_op    = ~two_op | phase_q;
  assign last_index = (index_q == 8'hFF);
  assign capture    = (state_q == Drain) & (count_q == DrainLast);
  assign run_end    = (state_q == Trail) & (count_q == TrailLast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= Idle;
    end else begin
      case (state_q)
        Idle: begin
          if (accept) begin
            state_q <= Lead;
          end
        end
        Lead: begin
          if (count_q == LeadLast) begin
            state_q <= March;
          end
        end
        March: begin
          if (last_op & last_index & (element_q == LastElement)) begin
            state_q <= Drain;
          end
        end
        Drain: begin
          if (capture) begin
            state_q <= Trail;
          end
        end
        Trail: begin
          if (run_end) begin
            state_q <= Idle;
          end
        end
        default: begin
          state_q <= Idle;
        end
      endcase
    end
  end

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      count_q   <= '0;
      element_q <= '0;
      index_q   <= '0;
      phase_q   <= 1'b0;
    end else if (state_q == March) begin
      count_q <= '0;
      if (!last_op) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        index_q <= index_q + 8'd1;
        if (last_index) begin
          element_q <= (element_q == LastElement) ? 3'd0 : element_q + 3'd1;
        end
      end
    end else if (capture | run_end | ((state_q == Lead) & (count_q == LeadLast))) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------

  // Elements 3 and 4 count down. Reads in elements 2 and 4 expect ones, and
  // the second operation of each two-operation element writes the inverse.
  logic       next_sel;
  logic       next_ce;
  logic       next_we;
  logic [7:0] next_addr;
  logic       next_bg;
  logic       next_clear;
  logic       descending;
  logic       read_ones;

  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_ones  = (element_q == 3'd2) | (element_q == 3'd4);

  assign next_sel   = (state_q == Lead) | (state_q == March) | (state_q == Drain);
  assign next_clear = (state_q == Lead) & (count_q == 4'd0);
  assign next_ce    = (state_q == March);
  assign next_we    = next_ce & ((element_q == 3'd0) | (two_op & phase_q));
  assign next_addr  = descending ? ~index_q : index_q;
  assign next_bg    = two_op & (phase_q ^ read_ones);

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      bist_sel   <= 1'b0;
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      bist_addr  <= '0;
      bist_bg    <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel   <= next_sel;
      bist_ce    <= next_ce;
      bist_we    <= next_we;
      bist_addr  <= next_addr;
      bist_bg    <= next_bg;
      bist_clear <= next_clear;
    end
  end

endmodule
