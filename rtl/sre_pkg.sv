// ============================================================================
// sre_pkg.sv : record, tag and flit formats
// ============================================================================

package sre_pkg;

  // record format
  localparam int RecordBits  = 128;
  localparam int SidBits     = 24;
  localparam int FieldCount  = 6;
  localparam int FieldBits   = 16;

  localparam int OpHigh      = 127;
  localparam int OpLow       = 126;
  localparam int MaskHigh    = 125;
  localparam int MaskLow     = 120;
  localparam int FieldLow    = 24;

  localparam logic [1:0] OpNone   = 2'b00;
  localparam logic [1:0] OpCreate = 2'b01;
  localparam logic [1:0] OpUpdate = 2'b10;
  localparam logic [1:0] OpDelete = 2'b11;

  // table geometry
  localparam int Sets        = 256;
  localparam int Ways        = 4;
  localparam int SetBits     = 8;
  localparam int TagBits     = 16;

  // tag word
  localparam int TagValid    = 16;
  localparam int TagDirty    = 17;
  localparam int TagCreate   = 18;
  localparam int TagDelete   = 19;
  localparam int StampLow    = 20;
  localparam int StampHigh   = 27;
  localparam int TagReissue  = 28;

  // header flit
  localparam logic [7:0] HeaderMarker = 8'hA5;
  localparam int HdrMarkerLow  = 120;
  localparam int HdrRestart    = 119;
  localparam int HdrSync       = 118;
  localparam int HdrNak        = 117;
  localparam int HdrAckValid   = 116;
  localparam int HdrCountLow   = 112;
  localparam int HdrSeqLow     = 96;
  localparam int HdrAckLow     = 80;
  localparam int HdrNakSeqLow  = 64;
  localparam int HdrEchoLow    = 48;

  localparam int MaxRecords    = 8;
  localparam int MaxOutstanding = 64;
  localparam int ApplyDepth    = 16;

  // BIST fail map order
  localparam int FailFifoLow   = 0;
  localparam int FailFifoHigh  = 1;
  localparam int FailTag0      = 2;
  localparam int FailRecord0   = 6;
  localparam int FailWindow0   = 10;
  localparam int MacroCount    = 12;

  function automatic logic [1:0] record_op(input logic [127:0] record);
    return record[OpHigh:OpLow];
  endfunction

  function automatic logic [5:0] record_mask(input logic [127:0] record);
    return record[MaskHigh:MaskLow];
  endfunction

  function automatic logic [23:0] record_sid(input logic [127:0] record);
    return record[SidBits-1:0];
  endfunction

endpackage
