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
  output logic [WordWidth-1:0] bundle_carrier_word,

  input  logic                 scan_en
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

  // the products are taken modulo 2^98, which holds both signed results
  localparam int Width = 98;

  // the word enters as an unsigned value with its sign bit inverted (the
  // word plus 2^47), and a negative digit takes the inverted word, so no row
  // is sign extended. the offsets of every row and the rounding term go into
  // one constant
  function automatic logic [Width-1:0] offset_constant(input logic [Digits-1:0] plus, input logic [Digits-1:0] minus,
                                                       input int shift);
    logic [Width-1:0] total;
    total = Width'(1) << (shift - 1);
    for (int j = 0; j < Digits; j++) begin
      if (plus[j]) begin
        total = total - (Width'(1) << (WordWidth - 1 + j));
      end
      if (minus[j]) begin
        total = total + (Width'(1) << j) + (Width'(1) << (WordWidth - 1 + j)) - (Width'(1) << (WordWidth + j));
      end
    end
    return total;
  endfunction

  function automatic int digit_count(input logic [Digits-1:0] mask);
    int count;
    count = 0;
    for (int j = 0; j < Digits; j++) begin
      count += int'(mask[j]);
    end
    return count;
  endfunction

  // position of the digit that gives row k
  function automatic int digit_position(input logic [Digits-1:0] mask, input int k);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int j = 0; j < Digits; j++) begin
      if (mask[j]) begin
        if (count == k) begin
          position = j;
        end
        count++;
      end
    end
    return position;
  endfunction

  function automatic int highest_digit(input logic [Digits-1:0] mask);
    int position;
    position = 0;
    for (int j = 0; j < Digits; j++) begin
      if (mask[j]) begin
        position = j;
      end
    end
    return position;
  endfunction

  // rows left after one level of 3:2 compression
  function automatic int tree_rows(input int rows, input int level);
    int count;
    count = rows;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int level;
    level = 0;
    while (tree_rows(rows, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  logic [WordWidth-1:0] word_plus;
  logic [WordWidth-1:0] word_minus;
  logic                 stage_valid;
  logic [3:0]           stage_channel;
  logic [5:0]           stage_seq;
  logic [WordWidth-1:0] stage_word;
  logic [WordWidth-1:0] stage_plus;
  logic [WordWidth-1:0] stage_minus;
  logic [1:0][Width-1:0] total;

  logic                 first_clk;
  logic                 second_clk;

  trk_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (carrier_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  trk_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  assign word_plus = {!carrier_word[WordWidth-1], carrier_word[WordWidth-2:0]};
  assign word_minus = ~word_plus;
  assign stage_plus = {!stage_word[WordWidth-1], stage_word[WordWidth-2:0]};
  assign stage_minus = ~stage_plus;

  // product 0 is the carrier aid, product 1 the code aid
  for (genvar p = 0; p < 2; p++) begin : g_product
    localparam logic [Digits-1:0] Plus = (p == 0) ? CarrierPlus : CodePlus;
    localparam logic [Digits-1:0] Minus = (p == 0) ? CarrierMinus : CodeMinus;
    localparam logic [Digits-1:0] PatternPlus = pattern_mask(Plus);
    localparam logic [Digits-1:0] PatternMinus = pattern_mask(Minus);
    localparam logic [Digits-1:0] Pattern = PatternPlus | PatternMinus;
    localparam logic [Digits-1:0] Rest = (Plus | Minus) & ~Pattern & ~(Pattern << Period);
    localparam logic [Width-1:0] Offset = offset_constant(Plus, Minus, (p == 0) ? CarrierAidShift : CodeAidShift);
    localparam int PatternRows = digit_count(Pattern);
    localparam int RestRows = digit_count(Rest);
    localparam int PatternWidth = WordWidth + highest_digit(Pattern) + 1;
    localparam int FirstLevels = tree_levels(PatternRows);
    localparam int SecondRows = 5 + RestRows;
    localparam int SecondLevels = tree_levels(SecondRows);

    // stage 1, the pattern rows down to a sum and a carry vector
    logic [PatternWidth-1:0] first_rows [PatternRows];

    for (genvar k = 0; k < PatternRows; k++) begin : g_pattern_row
      localparam int Position = digit_position(Pattern, k);

      if (PatternPlus[Position]) begin : g_plus
        assign first_rows[k] = PatternWidth'(word_plus) << Position;
      end else begin : g_minus
        assign first_rows[k] = PatternWidth'(word_minus) << Position;
      end
    end

    for (genvar level = 0; level < FirstLevels; level++) begin : g_first_level
      localparam int Count = tree_rows(PatternRows, level);
      localparam int Groups = Count / 3;
      logic [PatternWidth-1:0] inputs [Count];
      logic [PatternWidth-1:0] outputs [tree_rows(PatternRows, level + 1)];

      if (level == 0) begin : g_rows
        assign inputs = first_rows;
      end else begin : g_previous
        assign inputs = g_first_level[level - 1].outputs;
      end

      for (genvar group = 0; group < Groups; group++) begin : g_adder
        logic [PatternWidth-1:0] a;
        logic [PatternWidth-1:0] b;
        logic [PatternWidth-1:0] c;

        assign a = inputs[3 * group];
        assign b = inputs[3 * group + 1];
        assign c = inputs[3 * group + 2];
        assign outputs[2 * group] = a ^ b ^ c;
        assign outputs[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 3 * Groups; rest < Count; rest++) begin : g_pass
        assign outputs[rest - Groups] = inputs[rest];
      end
    end

    logic [PatternWidth-1:0] pattern_sum;
    logic [PatternWidth-1:0] pattern_carry;

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        pattern_sum <= '0;
        pattern_carry <= '0;
      end else begin
        pattern_sum <= g_first_level[FirstLevels - 1].outputs[0];
        pattern_carry <= g_first_level[FirstLevels - 1].outputs[1];
      end
    end

    // stage 2, the pattern once and 30 places up, the other digits and the
    // constant, then one carry-propagate add
    logic [Width-1:0] second_rows [SecondRows];

    assign second_rows[0] = Width'(pattern_sum);
    assign second_rows[1] = Width'(pattern_carry);
    assign second_rows[2] = Width'(pattern_sum) << Period;
    assign second_rows[3] = Width'(pattern_carry) << Period;
    assign second_rows[4] = Offset;

    for (genvar k = 0; k < RestRows; k++) begin : g_rest_row
      localparam int Position = digit_position(Rest, k);

      if (Plus[Position]) begin : g_plus
        assign second_rows[5 + k] = Width'(stage_plus) << Position;
      end else begin : g_minus
        assign second_rows[5 + k] = Width'(stage_minus) << Position;
      end
    end

    for (genvar level = 0; level < SecondLevels; level++) begin : g_second_level
      localparam int Count = tree_rows(SecondRows, level);
      localparam int Groups = Count / 3;
      logic [Width-1:0] inputs [Count];
      logic [Width-1:0] outputs [tree_rows(SecondRows, level + 1)];

      if (level == 0) begin : g_rows
        assign inputs = second_rows;
      end else begin : g_previous
        assign inputs = g_second_level[level - 1].outputs;
      end

      for (genvar group = 0; group < Groups; group++) begin : g_adder
        logic [Width-1:0] a;
        logic [Width-1:0] b;
        logic [Width-1:0] c;

        assign a = inputs[3 * group];
        assign b = inputs[3 * group + 1];
        assign c = inputs[3 * group + 2];
        assign outputs[2 * group] = a ^ b ^ c;
        assign outputs[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 3 * Groups; rest < Count; rest++) begin : g_pass
        assign outputs[rest - Groups] = inputs[rest];
      end
    end

    assign total[p] = g_second_level[SecondLevels - 1].outputs[0] + g_second_level[SecondLevels - 1].outputs[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      bundle_valid <= 1'b0;
    end else begin
      stage_valid <= carrier_valid;
      bundle_valid <= stage_valid;
    end
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_channel <= '0;
      stage_seq <= '0;
      stage_word <= '0;
    end else begin
      stage_channel <= carrier_channel;
      stage_seq <= carrier_seq;
      stage_word <= carrier_word;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_channel <= '0;
      bundle_seq <= '0;
      bundle_carrier_aid <= '0;
      bundle_code_aid <= '0;
      bundle_carrier_word <= '0;
    end else begin
      bundle_channel <= stage_channel;
      bundle_seq <= stage_seq;
      bundle_carrier_aid <= total[0][Width-1:CarrierAidShift];
      bundle_code_aid <= WordWidth'($signed(total[1][Width-1:CodeAidShift]));
      bundle_carrier_word <= stage_word;
    end
  end

endmodule
