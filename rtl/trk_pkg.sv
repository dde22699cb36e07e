package trk_pkg;

  // sizing
  localparam int NumBinRot = 1;
  localparam int NumSlices = 4;
  localparam int NumLocalChannels = 16;

  // record and word widths
  localparam int DumpWidth = 57;
  localparam int SliceDumpWidth = 55;
  localparam int NcoWidth = 64;
  localparam int SliceNcoWidth = 62;
  localparam int SampleWidth = 24;
  localparam int WordWidth = 48;

  // taps
  localparam logic [1:0] TapEarly = 2'd0;
  localparam logic [1:0] TapPrompt = 2'd1;
  localparam logic [1:0] TapLate = 2'd2;
  localparam logic [1:0] TapNoise = 2'd3;

  // nco word kinds
  localparam logic [2:0] KindCarrier = 3'd0;
  localparam logic [2:0] KindCode = 3'd1;
  localparam logic [2:0] KindCarrierAid = 3'd2;
  localparam logic [2:0] KindCodeAid = 3'd3;

  // aiding scaler constants
  localparam logic [49:0] CarrierAidFactor = 50'd840769410953908;
  localparam int CarrierAidShift = 50;
  localparam logic [48:0] CodeAidFactor = 49'd467906454791740;
  localparam int CodeAidShift = 56;

  // L5 secondary code, chip 0 in bit 0
  localparam logic [19:0] SecondaryCode = 20'b0111_0010_1011_0010_0000;

endpackage
