// ============================================================================
// sre_crc32.sv : CRC-32 over one 128-bit flit per cycle
// ============================================================================

module sre_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         start,
  input  logic [127:0] data,
  output logic [31:0]  crc
);

  // --------------------------------------------------------------------------
  // Update matrix
  // --------------------------------------------------------------------------

  localparam logic [31:0] Polynomial = 32'hEDB8_8320;
  localparam logic [31:0] Seed       = 32'hFFFF_FFFF;

  function automatic logic [31:0] serial_update(input logic [31:0] state, input logic [127:0] flit);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int i = 0; i < 128; i++) begin
      feedback = value[0] ^ flit[i];
      value    = value >> 1;
      if (feedback) begin
        value = value ^ Polynomial;
      end
    end
    return value;
  endfunction

  // Row i selects the state and data bits whose parity is bit i of the next
  // state. Writing the update as 32 parity trees keeps the depth at about
  // seven XOR levels instead of a 128-step chain.
  function automatic logic [31:0][159:0] update_rows();
    logic [31:0][159:0] rows;
    logic [159:0]       unit;
    logic [31:0]        column;
    rows = '0;
    for (int j = 0; j < 160; j++) begin
      unit   = 160'd1 << j;
      column = serial_update(unit[31:0], unit[159:32]);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][159:0] Rows = update_rows();

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [31:0] state;
  logic [31:0] current;
  logic [31:0] next;

  assign current = start ? Seed : state;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next[i] = ^({data, current} & Rows[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Seed;
    end else if (enable) begin
      state <= next;
    end
  end

  assign crc = ~state;

endmodule
