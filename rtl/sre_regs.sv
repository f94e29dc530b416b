// ============================================================================
// sre_regs.sv : configuration, status and event counters
// ============================================================================

module sre_regs #(
  parameter int ORD_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  // Every writable field sits in bits 15:0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        enable,
  output logic [15:0] age_period,
  output logic [15:0] retx_timeout,
  output logic [15:0] ack_period,
  output logic        clear_counters,
  output logic        bist_start_ahb,
  input  logic        init_busy,
  input  logic        restarting,
  input  logic        link_up,
  input  logic        resync,
  input  logic        overflow,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_failed,
  input  logic        bist_refused,
  input  logic [11:0] bist_fail_map,
  input  logic        cnt_event_in,
  input  logic        cnt_record_sent,
  input  logic        cnt_message_sent,
  input  logic        cnt_replay,
  input  logic        cnt_crc_error,
  input  logic        cnt_seq_error,
  input  logic        cnt_duplicate,
  input  logic        cnt_record_applied,
  input  logic        cnt_nak_sent,
  input  logic        cnt_timeout,
  input  logic        cnt_eviction,
  input  logic        cnt_discard
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] AddrId          = 10'h000;
  localparam logic [9:0] AddrCtrl        = 10'h001;
  localparam logic [9:0] AddrStatus      = 10'h002;
  localparam logic [9:0] AddrAgePeriod   = 10'h003;
  localparam logic [9:0] AddrRetxTimeout = 10'h004;
  localparam logic [9:0] AddrAckPeriod   = 10'h005;
  localparam logic [9:0] AddrBistCtrl    = 10'h006;
  localparam logic [9:0] AddrBistStatus  = 10'h007;
  localparam logic [9:0] AddrCounter     = 10'h008;
  localparam logic [9:0] AddrParams      = 10'h014;

  localparam logic [31:0] IdValue         = 32'h5352_4501;
  localparam logic [15:0] AgeReset        = 16'h0100;
  localparam logic [15:0] RetxReset       = 16'h0400;
  localparam logic [15:0] AckReset        = 16'h0100;
  localparam logic [15:0] AgeMinimum      = 16'd16;

  localparam int Counters = 12;

  logic write;
  logic read;

  assign write = reg_valid & reg_write;
  assign read  = reg_valid & ~reg_write;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [15:0] age_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable         <= 1'b1;
      age_value      <= AgeReset;
      retx_timeout   <= RetxReset;
      ack_period     <= AckReset;
      clear_counters <= 1'b0;
      bist_start_ahb <= 1'b0;
    end else begin
      clear_counters <= write & (reg_addr == AddrCtrl) & reg_wdata[8];
      bist_start_ahb <= write & (reg_addr == AddrBistCtrl) & reg_wdata[0];
      if (write & (reg_addr == AddrCtrl)) begin
        enable <= reg_wdata[0];
      end
      if (write & (reg_addr == AddrAgePeriod)) begin
        age_value <= reg_wdata[15:0];
      end
      if (write & (reg_addr == AddrRetxTimeout)) begin
        retx_timeout <= reg_wdata[15:0];
      end
      if (write & (reg_addr == AddrAckPeriod)) begin
        ack_period <= reg_wdata[15:0];
      end
    end
  end

  // Values below 16 read back as written but act as 16.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_period <= AgeReset;
    end else begin
      age_period <= (age_value < AgeMinimum) ? AgeMinimum : age_value;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [4:0]  status_q;
  logic [15:0] bist_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q      <= '0;
      bist_status_q <= '0;
    end else begin
      status_q      <= {overflow, resync, link_up, restarting, init_busy};
      bist_status_q <= {bist_fail_map, bist_refused, bist_failed, bist_done, bist_busy};
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Pulses arrive from every unit across the die, so they are registered
  // before the increment. Each counter clocks only when it changes.
  logic [Counters-1:0] count_pulse;
  logic [Counters-1:0] count_pulse_q;
  logic [31:0]         counter [Counters];

  assign count_pulse = {
    cnt_discard,
    cnt_eviction,
    cnt_timeout,
    cnt_nak_sent,
    cnt_record_applied,
    cnt_duplicate,
    cnt_seq_error,
    cnt_crc_error,
    cnt_replay,
    cnt_message_sent,
    cnt_record_sent,
    cnt_event_in
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pulse_q <= '0;
    end else begin
      count_pulse_q <= count_pulse;
    end
  end

  for (genvar i = 0; i < Counters; i++) begin : g_counter
    logic        count_enable;
    logic        count_clk;
    logic [31:0] value;

    assign count_enable = count_pulse_q[i] | clear_counters | ~rst_n;

    sre_clock_gate u_count_gate (
      .clk     (clk),
      .enable  (count_enable),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear_counters) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[i] = value;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      AddrId:          read_value = IdValue;
      AddrCtrl:        read_value = {31'd0, enable};
      AddrStatus:      read_value = {27'd0, status_q};
      AddrAgePeriod:   read_value = {16'd0, age_value};
      AddrRetxTimeout: read_value = {16'd0, retx_timeout};
      AddrAckPeriod:   read_value = {16'd0, ack_period};
      AddrBistStatus:  read_value = {4'd0, bist_status_q[15:4], 12'd0, bist_status_q[3:0]};
      AddrParams:      read_value = {24'd0, 8'(ORD_DEPTH)};
      default: begin
        for (int i = 0; i < Counters; i++) begin
          if (reg_addr == AddrCounter + 10'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
