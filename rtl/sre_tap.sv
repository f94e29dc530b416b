// ============================================================================
// sre_tap.sv : IEEE 1149.1 TAP with MBIST registers
// ============================================================================

module sre_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        tap_scan_in,
  output logic        tap_scan_out,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [11:0] bist_result
);

  // --------------------------------------------------------------------------
  // Controller states and instructions
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    Exit2Dr        = 4'h0,
    Exit1Dr        = 4'h1,
    ShiftDr        = 4'h2,
    PauseDr        = 4'h3,
    SelectIr       = 4'h4,
    UpdateDr       = 4'h5,
    CaptureDr      = 4'h6,
    SelectDr       = 4'h7,
    Exit2Ir        = 4'h8,
    Exit1Ir        = 4'h9,
    ShiftIr        = 4'hA,
    PauseIr        = 4'hB,
    RunTestIdle    = 4'hC,
    UpdateIr       = 4'hD,
    CaptureIr      = 4'hE,
    TestLogicReset = 4'hF
  } tap_state_t;

  localparam logic [3:0]  InstIdcode      = 4'b0001;
  localparam logic [3:0]  InstMbistCtrl   = 4'b1000;
  localparam logic [3:0]  InstMbistStatus = 4'b1001;
  localparam logic [3:0]  IrCapture       = 4'b0001;
  localparam logic [31:0] IdcodeValue     = 32'h1C5E_0001;

  tap_state_t state_q;
  tap_state_t state_next;
  logic [3:0] ir_q;
  logic [3:0] ir_next;
  logic       request_q;
  logic       request_next;
  logic [3:0] ir_shift_q;
  logic [31:0] dr_q;

  always_comb begin
    case (state_q)
      TestLogicReset: state_next = tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    state_next = tms ? SelectDr : RunTestIdle;
      SelectDr:       state_next = tms ? SelectIr : CaptureDr;
      CaptureDr:      state_next = tms ? Exit1Dr : ShiftDr;
      ShiftDr:        state_next = tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        state_next = tms ? UpdateDr : PauseDr;
      PauseDr:        state_next = tms ? Exit2Dr : PauseDr;
      Exit2Dr:        state_next = tms ? UpdateDr : ShiftDr;
      UpdateDr:       state_next = tms ? SelectDr : RunTestIdle;
      SelectIr:       state_next = tms ? TestLogicReset : CaptureIr;
      CaptureIr:      state_next = tms ? Exit1Ir : ShiftIr;
      ShiftIr:        state_next = tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        state_next = tms ? UpdateIr : PauseIr;
      PauseIr:        state_next = tms ? Exit2Ir : PauseIr;
      Exit2Ir:        state_next = tms ? UpdateIr : ShiftIr;
      UpdateIr:       state_next = tms ? SelectDr : RunTestIdle;
      default:        state_next = TestLogicReset;
    endcase
  end

  // Registers take their new values on the rising edge that leaves the
  // update states, half a cycle after the falling edge used by the standard.
  always_comb begin
    ir_next      = ir_q;
    request_next = request_q;
    case (state_q)
      TestLogicReset: begin
        ir_next      = InstIdcode;
        request_next = 1'b0;
      end
      UpdateIr: begin
        ir_next = ir_shift_q;
      end
      UpdateDr: begin
        if (ir_q == InstMbistCtrl) begin
          request_next = dr_q[0];
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Asynchronously cleared flops
  // --------------------------------------------------------------------------

  // No kit scan flop has an asynchronous clear, so these nine flops carry
  // their own scan multiplexer and form a short chain. The clear is held off
  // in test mode so that capture cycles keep the chain contents.
  logic clear_n;

  assign clear_n = trst_n | test_mode;

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n) begin
      state_q   <= TestLogicReset;
      ir_q      <= InstIdcode;
      request_q <= 1'b0;
    end else if (scan_en) begin
      state_q   <= tap_state_t'({state_q[2:0], tap_scan_in});
      ir_q      <= {ir_q[2:0], state_q[3]};
      request_q <= ir_q[3];
    end else begin
      state_q   <= state_next;
      ir_q      <= ir_next;
      request_q <= request_next;
    end
  end

  assign tap_scan_out = request_q;
  assign bist_request = request_q;

  // --------------------------------------------------------------------------
  // Status crossing
  // --------------------------------------------------------------------------

  // The result moves only while DONE is low and is read only once the
  // synchronized DONE is high, so its bits need no synchronizer.
  logic        busy_sync;
  logic        done_sync;
  logic        refused_sync;
  logic [11:0] result_seen;
  logic [15:0] status;

  sre_sync u_busy_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_busy),
    .q     (busy_sync)
  );

  sre_sync u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  sre_sync u_refused_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_refused),
    .q     (refused_sync)
  );

  assign result_seen = done_sync ? bist_result : 12'd0;
  assign status      = {result_seen, refused_sync, |result_seen, done_sync, busy_sync};

  // --------------------------------------------------------------------------
  // Instruction and data shift registers
  // --------------------------------------------------------------------------

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      ir_shift_q <= '0;
    end else if (state_q == CaptureIr) begin
      ir_shift_q <= IrCapture;
    end else if (state_q == ShiftIr) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      dr_q <= '0;
    end else if (state_q == CaptureDr) begin
      case (ir_q)
        InstIdcode:      dr_q <= IdcodeValue;
        InstMbistStatus: dr_q <= {16'd0, status};
        default:         dr_q <= '0;
      endcase
    end else if (state_q == ShiftDr) begin
      case (ir_q)
        InstIdcode:      dr_q <= {tdi, dr_q[31:1]};
        InstMbistStatus: dr_q <= {16'd0, tdi, dr_q[15:1]};
        default:         dr_q <= {31'd0, tdi};
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Test data output
  // --------------------------------------------------------------------------

  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state_q == ShiftIr) begin
      tdo <= ir_shift_q[0];
    end else if (state_q == ShiftDr) begin
      tdo <= dr_q[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
