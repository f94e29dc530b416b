// ============================================================================
// sre_ahb_bridge.sv : AHB-Lite slave and core register handshake
// ============================================================================

module sre_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hsel,
  // Byte lanes are not decoded and SEQ is served like NONSEQ.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [2:0] SizeWord = 3'b010;

  // ==========================================================================
  // Fabric half (hclk)
  // ==========================================================================

  typedef enum logic [2:0] {
    Idle,
    Wait,
    Request,
    Settle,
    Confirm,
    Error,
    ErrorLast
  } state_t;

  state_t state_q;
  logic   request_q;
  logic   ack_sync;
  logic   core_ready_sync;
  logic   core_ready;
  logic   acknowledge;

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------

  sre_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  sre_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // Both synchronizers read low for two cycles after the fabric reset, which
  // would pass for an idle acknowledgement, so no request starts before then.
  logic [1:0] flushed_q;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      flushed_q <= 2'b00;
    end else begin
      flushed_q <= {flushed_q[0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  logic sample;
  logic refuse;
  logic launch;
  logic port_reset;

  // The fabric logic leaves reset two cycles after hresetn rises. hreadyout
  // is held low in those cycles so that an early address phase waits, and
  // is high while the port itself is low, as AHB-Lite requires.
  assign port_reset = ~(hresetn | test_mode);
  assign hreadyout  = port_reset | (hrst_n & ((state_q == Idle) | (state_q == ErrorLast)));
  assign hresp      = hrst_n & ((state_q == Error) | (state_q == ErrorLast));
  // The raw hresetn reaches hreadyout alone. sample takes the synchronized
  // reset, so that it never feeds the capture gate or the request bundle.
  assign sample    = hrst_n & ((state_q == Idle) | (state_q == ErrorLast)) & hsel & htrans[1] & hready;
  assign launch    = (state_q == Wait) & flushed_q[1] & ~ack_sync & core_ready_sync;

  // A transfer that can't be served is refused in its address phase, so that
  // the ERROR response takes no more than its two data-phase cycles.
  assign refuse    = (hsize != SizeWord) | (flushed_q[1] & ~core_ready_sync);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state_q   <= Idle;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        Idle, ErrorLast: begin
          if (sample & refuse) begin
            state_q <= Error;
          end else if (sample) begin
            state_q <= Wait;
          end else begin
            state_q <= Idle;
          end
        end
        Wait: begin
          if (flushed_q[1] & ~ack_sync) begin
            if (core_ready_sync) begin
              state_q   <= Request;
              request_q <= 1'b1;
            end else begin
              state_q   <= Error;
            end
          end
        end
        Request: begin
          if (ack_sync & reg_write) begin
            state_q   <= Idle;
            request_q <= 1'b0;
          end else if (ack_sync) begin
            state_q   <= Settle;
          end else if (!core_ready_sync) begin
            state_q   <= Error;
            request_q <= 1'b0;
          end
        end
        Settle: begin
          state_q <= Confirm;
        end
        Confirm: begin
          state_q   <= ack_sync ? Idle : Error;
          request_q <= 1'b0;
        end
        Error: begin
          state_q <= ErrorLast;
        end
        default: begin
          state_q   <= Idle;
          request_q <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Address and data capture
  // --------------------------------------------------------------------------

  // The request bundle stays still from launch until the acknowledgement has
  // been seen, so the core half reads it without synchronizers.
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = sample | launch | ~hrst_n;

  sre_clock_gate u_capture_gate (
    .clk     (hclk),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!hrst_n) begin
      reg_write <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else if (sample) begin
      reg_write <= hwrite;
      reg_addr  <= haddr[11:2];
    end else if (launch & reg_write) begin
      reg_wdata <= hwdata;
    end
  end

  // A core reset clears the read data together with the acknowledgement and
  // can land after the acknowledgement has crossed. The data is therefore
  // loaded until the acknowledgement is seen, and Confirm ends the read with
  // ERROR unless the acknowledgement was still high one cycle after the last
  // load.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hrdata <= '0;
    end else if ((state_q == Request) & ~ack_sync & ~reg_write) begin
      hrdata <= reg_rdata;
    end
  end

  // ==========================================================================
  // Core half (clk)
  // ==========================================================================

  logic       request_sync;
  logic [1:0] core_flushed_q;
  logic       armed_q;
  logic       ack_q;

  sre_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // A request still high from before a core reset is never served. The core
  // half arms only after it has seen the request low, and the fabric half
  // reads the armed flag as the core being ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_flushed_q <= 2'b00;
      armed_q        <= 1'b0;
      ack_q          <= 1'b0;
    end else begin
      core_flushed_q <= {core_flushed_q[0], 1'b1};
      if (core_flushed_q[1] & ~request_sync) begin
        armed_q <= 1'b1;
      end
      if (!request_sync) begin
        ack_q <= 1'b0;
      end else if (armed_q) begin
        ack_q <= 1'b1;
      end
    end
  end

  assign reg_valid   = request_sync & armed_q & ~ack_q;
  assign acknowledge = ack_q;
  assign core_ready  = armed_q;

endmodule
