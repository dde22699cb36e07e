module trk_aid
  import trk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 carrier_valid,
  input  logic [3:0]           carrier_channel,
  input  logic [5:0]           carrier_seq,
  input  logic [WordWidth-1:0] carrier_word,

  output logic                 bundle_valid,
  output logic [3:0]           bundle_channel,
  output logic [5:0]           bundle_seq,
  output logic [WordWidth-1:0] bundle_carrier_aid,
  output logic [WordWidth-1:0] bundle_code_aid,
  output logic [WordWidth-1:0] bundle_carrier_word
);

  // canonical signed digits of the two factors, as positive and negative
  // digit masks (digit j has weight 2^j)
  localparam int Digits = 52;
  localparam int Period = 30;

  function automatic logic [Digits-1:0] csd_mask(input logic [Digits-1:0] factor, input logic negative);
    logic [Digits:0]   rest;
    logic [Digits-1:0] mask;
    rest = {1'b0, factor};
    mask = '0;
    for (int j = 0; j < Digits; j++) begin
      if (rest[1:0] == 2'b01) begin
        mask[j] = !negative;
        rest = rest - 1'b1;
      end else if (rest[1:0] == 2'b11) begin
        mask[j] = negative;
        rest = rest + 1'b1;
      end
      rest = rest >> 1;
    end
    return mask;
  endfunction

  // both factors are multiples of 1/77 to within rounding and 2^30 is 1
  // modulo 77, so most digits repeat 30 places higher. a digit below 30 that
  // repeats goes to the pattern and every other digit to the rest
  function automatic logic [Digits-1:0] pattern_mask(input logic [Digits-1:0] same);
    logic [Digits-1:0] mask;
    mask = '0;
    for (int j = 0; j < Digits - Period; j++) begin
      mask[j] = same[j] && same[j + Period];
    end
    return mask;
  endfunction

  localparam logic [Digits-1:0] CarrierPlus = csd_mask(Digits'(CarrierAidFactor), 1'b0);
  localparam logic [Digits-1:0] CarrierMinus = csd_mask(Digits'(CarrierAidFactor), 1'b1);
  localparam logic [Digits-1:0] CodePlus = csd_mask(Digits'(CodeAidFactor), 1'b0);
  localparam logic [Digits-1:0] CodeMinus = csd_mask(Digits'(CodeAidFactor), 1'b1);
  localparam logic [Digits-1:0] CarrierPatternPlus = pattern_mask(CarrierPlus);
  localparam logic [Digits-1:0] CarrierPatternMinus = pattern_mask(CarrierMinus);
  localparam logic [Digits-1:0] CodePatternPlus = pattern_mask(CodePlus);
  localparam logic [Digits-1:0] CodePatternMinus = pattern_mask(CodeMinus);
  localparam logic [Digits-1:0] CarrierRestPlus = CarrierPlus & ~CarrierPatternPlus & ~(CarrierPatternPlus << Period);
  localparam logic [Digits-1:0] CarrierRestMinus = CarrierMinus & ~CarrierPatternMinus & ~(CarrierPatternMinus << Period);
  localparam logic [Digits-1:0] CodeRestPlus = CodePlus & ~CodePatternPlus & ~(CodePatternPlus << Period);
  localparam logic [Digits-1:0] CodeRestMinus = CodeMinus & ~CodePatternMinus & ~(CodePatternMinus << Period);

  localparam int PatternWidth = WordWidth + Period + 1;
  localparam int SumWidth = WordWidth + Digits + 1;

  // stage 1, the word times the repeating pattern of each factor
  logic signed [PatternWidth-1:0] pattern_operand;
  logic signed [PatternWidth-1:0] carrier_pattern_next;
  logic signed [PatternWidth-1:0] code_pattern_next;

  assign pattern_operand = PatternWidth'($signed(carrier_word));

  always_comb begin
    carrier_pattern_next = '0;
    code_pattern_next = '0;
    for (int j = 0; j < Period; j++) begin
      if (CarrierPatternPlus[j]) begin
        carrier_pattern_next = carrier_pattern_next + (pattern_operand <<< j);
      end
      if (CarrierPatternMinus[j]) begin
        carrier_pattern_next = carrier_pattern_next - (pattern_operand <<< j);
      end
      if (CodePatternPlus[j]) begin
        code_pattern_next = code_pattern_next + (pattern_operand <<< j);
      end
      if (CodePatternMinus[j]) begin
        code_pattern_next = code_pattern_next - (pattern_operand <<< j);
      end
    end
  end

  logic                           stage_valid;
  logic [3:0]                     stage_channel;
  logic [5:0]                     stage_seq;
  logic [WordWidth-1:0]           stage_word;
  logic signed [PatternWidth-1:0] carrier_pattern;
  logic signed [PatternWidth-1:0] code_pattern;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_channel <= '0;
      stage_seq <= '0;
      stage_word <= '0;
      carrier_pattern <= '0;
      code_pattern <= '0;
    end else begin
      stage_valid <= carrier_valid;
      if (carrier_valid) begin
        stage_channel <= carrier_channel;
        stage_seq <= carrier_seq;
        stage_word <= carrier_word;
        carrier_pattern <= carrier_pattern_next;
        code_pattern <= code_pattern_next;
      end
    end
  end

  // stage 2, the pattern once and 30 places up, the other digits and the
  // rounding constant
  logic signed [SumWidth-1:0] rest_operand;
  logic signed [SumWidth-1:0] carrier_sum;
  logic signed [SumWidth-1:0] code_sum;

  assign rest_operand = SumWidth'($signed(stage_word));

  always_comb begin
    carrier_sum = SumWidth'(1) <<< (CarrierAidShift - 1);
    code_sum = SumWidth'(1) <<< (CodeAidShift - 1);
    carrier_sum = carrier_sum + SumWidth'(carrier_pattern) + (SumWidth'(carrier_pattern) <<< Period);
    code_sum = code_sum + SumWidth'(code_pattern) + (SumWidth'(code_pattern) <<< Period);
    for (int j = 0; j < Digits; j++) begin
      if (CarrierRestPlus[j]) begin
        carrier_sum = carrier_sum + (rest_operand <<< j);
      end
      if (CarrierRestMinus[j]) begin
        carrier_sum = carrier_sum - (rest_operand <<< j);
      end
      if (CodeRestPlus[j]) begin
        code_sum = code_sum + (rest_operand <<< j);
      end
      if (CodeRestMinus[j]) begin
        code_sum = code_sum - (rest_operand <<< j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_valid <= 1'b0;
      bundle_channel <= '0;
      bundle_seq <= '0;
      bundle_carrier_aid <= '0;
      bundle_code_aid <= '0;
      bundle_carrier_word <= '0;
    end else begin
      bundle_valid <= stage_valid;
      if (stage_valid) begin
        bundle_channel <= stage_channel;
        bundle_seq <= stage_seq;
        bundle_carrier_aid <= WordWidth'(carrier_sum >>> CarrierAidShift);
        bundle_code_aid <= WordWidth'(code_sum >>> CodeAidShift);
        bundle_carrier_word <= stage_word;
      end
    end
  end

endmodule
