module trk_disc
  import trk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   carrier_start,
  input  logic signed [23:0]     prompt_i,
  input  logic signed [23:0]     prompt_q,
  output logic [15:0]            prompt_scaled,
  output logic [15:0]            arct_phase,

  input  logic                   tap_valid,
  output logic                   tap_ready,
  input  logic [3:0]             tap_channel,
  input  logic [1:0]             tap_tap,
  input  logic signed [23:0]     tap_i,
  input  logic signed [23:0]     tap_q,

  output logic                   noise_valid,
  output logic [3:0]             noise_channel,
  output logic [15:0]            noise_scaled,

  output logic                   dll_valid,
  input  logic                   dll_ready,
  output logic [3:0]             dll_channel,
  output logic signed [15:0]     dll_error,
  output logic [15:0]            dll_pending,
  output logic [15:0]            dll_pending_late,

  input  logic                   bins_valid,
  output logic                   bins_ready,
  input  logic [3:0]             bins_channel,
  input  logic [7:0][31:0]       bins_i,
  input  logic [7:0][31:0]       bins_q,

  output logic                   l5_valid,
  input  logic                   l5_ready,
  output logic [3:0]             l5_channel,
  output logic signed [15:0]     l5_error,

  input  logic                   scan_en
);

  typedef struct packed {
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic [15:0]        z;
  } cordic_t;

  localparam logic [15:0] Angle [10] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20
  };

  // the sign of y picks add or subtract in one adder, and the extra low bit
  // carries the +1 of a subtraction
  function automatic logic signed [25:0] add_or_subtract(input logic signed [25:0] a, input logic signed [25:0] b,
                                                        input logic subtract);
    // verilator lint_off UNUSEDSIGNAL
    logic [26:0] sum;
    // verilator lint_on UNUSEDSIGNAL
    sum = {a, 1'b1} + {b ^ {26{subtract}}, subtract};
    return sum[26:1];
  endfunction

  function automatic cordic_t rotate(input cordic_t a, input int i);
    cordic_t b;
    b.x = add_or_subtract(a.x, a.y >>> i, a.y[25]);
    b.y = add_or_subtract(a.y, a.x >>> i, !a.y[25]);
    b.z = a.z;
    return b;
  endfunction

  // both angle steps of a stage as one constant, so z takes one add
  function automatic logic [15:0] angle_step(input int i, input logic first_negative, input logic second_negative);
    case ({first_negative, second_negative})
      2'b00: angle_step = Angle[i] + Angle[i + 1];
      2'b01: angle_step = Angle[i] - Angle[i + 1];
      2'b10: angle_step = -Angle[i] + Angle[i + 1];
      default: angle_step = -Angle[i] - Angle[i + 1];
    endcase
  endfunction

  // arctangent, first stage
  // the reflection for I < 0 is folded into iteration 0 as an inversion
  // plus carry terms, to keep one adder per iteration in this stage
  logic              reflect;
  logic [24:0]       prompt_magnitude_next;
  logic signed [25:0] x_inverted;
  logic signed [25:0] y_inverted;
  logic              y_start_negative;
  cordic_t           first_rotation;
  cordic_t           stage_in [1:5];
  cordic_t           stage_out [1:5];
  cordic_t           stage_q [1:5];
  logic [4:1]        stage_valid;

  assign reflect = prompt_i[23];
  assign x_inverted = 26'(prompt_i) ^ {26{reflect}};
  assign y_inverted = 26'(prompt_q) ^ {26{reflect}};
  assign y_start_negative = reflect ? (!prompt_q[23] && (prompt_q != '0)) : prompt_q[23];

  // iteration 0 leaves x at abs(I) + abs(Q), the prompt magnitude
  assign first_rotation.x = 26'(prompt_magnitude_next);
  assign first_rotation.y = y_inverted + (x_inverted ^ {26{!y_start_negative}})
                          + (y_start_negative ? {24'd0, reflect, 1'b0} : 26'd1);
  assign first_rotation.z = {reflect, 15'd0};

  assign stage_in[1] = first_rotation;
  assign stage_in[2] = stage_q[1];
  assign stage_in[3] = stage_q[2];
  assign stage_in[4] = stage_q[3];
  assign stage_in[5] = stage_q[4];

  // arctangent, two iterations a stage
  for (genvar s = 1; s <= 5; s++) begin : g_stage
    cordic_t step1;
    cordic_t step2;
    logic    first_negative;
    logic    enable;

    if (s == 1) begin : g_first
      assign step1 = stage_in[s];
      assign first_negative = y_start_negative;
      assign enable = carrier_start;
    end else begin : g_next
      assign step1 = rotate(stage_in[s], 2 * s - 2);
      assign first_negative = stage_in[s].y[25];
      assign enable = stage_valid[s - 1];
    end
    assign step2 = rotate(step1, 2 * s - 1);
    assign stage_out[s].x = step2.x;
    assign stage_out[s].y = step2.y;
    assign stage_out[s].z = step2.z + angle_step(2 * s - 2, first_negative, step1.y[25]);

    logic    stage_clk;
    cordic_t stage_reg;

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_reg <= '0;
      end else begin
        stage_reg <= stage_out[s];
      end
    end

    assign stage_q[s] = stage_reg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], carrier_start};
    end
  end

  assign arct_phase = stage_q[5].z;

  // prompt magnitude, scaled for the average
  assign prompt_magnitude_next = 25'(prompt_i ^ {24{prompt_i[23]}}) + 25'(prompt_q ^ {24{prompt_q[23]}})
                               + 25'(prompt_i[23]) + 25'(prompt_q[23]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_scaled <= '0;
    end else if (carrier_start) begin
      prompt_scaled <= prompt_magnitude_next[24:9];
    end
  end

  // l1 tap magnitudes
  logic        tap_stage_valid;
  logic [3:0]  tap_stage_channel;
  logic [1:0]  tap_stage_tap;
  logic [24:0] tap_stage_magnitude;
  logic [24:0] tap_magnitude_next;
  logic        tap_stage_go;

  assign tap_magnitude_next = 25'(tap_i ^ {24{tap_i[23]}}) + 25'(tap_q ^ {24{tap_q[23]}})
                            + 25'(tap_i[23]) + 25'(tap_q[23]);
  assign tap_ready = !tap_stage_valid || tap_stage_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_stage_valid <= 1'b0;
      tap_stage_channel <= '0;
      tap_stage_tap <= '0;
      tap_stage_magnitude <= '0;
    end else if (tap_ready) begin
      tap_stage_valid <= tap_valid;
      if (tap_valid) begin
        tap_stage_channel <= tap_channel;
        tap_stage_tap <= tap_tap;
        tap_stage_magnitude <= tap_magnitude_next;
      end
    end
  end

  assign noise_valid = tap_stage_valid && (tap_stage_tap == TapNoise);
  assign noise_channel = tap_stage_channel;
  assign noise_scaled = tap_stage_magnitude[24:9];

  // early and late pairing
  logic [24:0] pending_magnitude [16];
  logic        tap_is_early;
  logic        tap_is_late;
  logic        pair_complete;
  logic        pending_store;
  logic [24:0] other_magnitude;
  logic [24:0] early_magnitude;
  logic [24:0] late_magnitude;
  logic        dll_pair_valid;
  logic        dll_pair_take;
  logic [3:0]  dll_pair_channel;
  logic signed [26:0] dll_pair_numerator;
  logic [25:0] dll_pair_denominator;

  assign tap_is_early = tap_stage_valid && (tap_stage_tap == TapEarly);
  assign tap_is_late = tap_stage_valid && (tap_stage_tap == TapLate);
  assign other_magnitude = pending_magnitude[tap_stage_channel];
  assign pair_complete = dll_pending[tap_stage_channel]
                       && ((tap_is_early && dll_pending_late[tap_stage_channel])
                        || (tap_is_late && !dll_pending_late[tap_stage_channel]));
  assign tap_stage_go = !pair_complete || !dll_pair_valid || dll_pair_take;
  assign early_magnitude = tap_is_early ? tap_stage_magnitude : other_magnitude;
  assign late_magnitude = tap_is_early ? other_magnitude : tap_stage_magnitude;

  assign pending_store = tap_stage_go && (tap_is_early || tap_is_late) && !pair_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dll_pending <= '0;
      dll_pending_late <= '0;
    end else if (tap_stage_go && (tap_is_early || tap_is_late)) begin
      if (pair_complete) begin
        dll_pending[tap_stage_channel] <= 1'b0;
        dll_pending_late[tap_stage_channel] <= 1'b0;
      end else begin
        dll_pending[tap_stage_channel] <= 1'b1;
        dll_pending_late[tap_stage_channel] <= tap_is_late;
      end
    end
  end

  // pending magnitudes, one clock gate per channel
  for (genvar c = 0; c < 16; c++) begin : g_pending
    logic        pending_clk;
    logic [24:0] pending_reg;

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_store && (tap_stage_channel == 4'(c))),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_reg <= '0;
      end else begin
        pending_reg <= tap_stage_magnitude;
      end
    end

    assign pending_magnitude[c] = pending_reg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dll_pair_valid <= 1'b0;
      dll_pair_channel <= '0;
      dll_pair_numerator <= '0;
      dll_pair_denominator <= '0;
    end else if (tap_stage_go && pair_complete) begin
      dll_pair_valid <= 1'b1;
      dll_pair_channel <= tap_stage_channel;
      dll_pair_numerator <= 27'(early_magnitude) - 27'(late_magnitude);
      dll_pair_denominator <= 26'(early_magnitude) + 26'(late_magnitude);
    end else if (dll_pair_take) begin
      dll_pair_valid <= 1'b0;
    end
  end

  // l5 bin magnitudes, one bin a cycle
  logic        bins_active;
  logic [2:0]  bin_index;
  logic        bin_a_valid;
  logic        bin_a_high;
  logic        bin_a_last;
  logic signed [31:0] bin_a_i;
  logic signed [31:0] bin_a_q;
  logic        bin_b_valid;
  logic        bin_b_high;
  logic        bin_b_last;
  logic [32:0] bin_b_magnitude;
  logic        bin_c_done;
  logic [34:0] sum_low;
  logic [34:0] sum_high;
  logic [34:0] sum_next;
  logic [3:0]  bins_latched_channel;
  logic        l5_pair_valid;
  logic        l5_pair_take;
  logic [3:0]  l5_pair_channel;
  logic signed [36:0] l5_pair_numerator;
  logic [35:0] l5_pair_denominator;
  logic        l5_engine_busy;

  assign bins_ready = bins_active && (bin_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_active <= 1'b0;
      bin_index <= '0;
      bins_latched_channel <= '0;
    end else if (!bins_active) begin
      if (bins_valid && !l5_engine_busy) begin
        bins_active <= 1'b1;
        bin_index <= '0;
        bins_latched_channel <= bins_channel;
      end
    end else begin
      bin_index <= bin_index + 3'd1;
      if (bin_index == 3'd7) begin
        bins_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_a_valid <= 1'b0;
      bin_a_high <= 1'b0;
      bin_a_last <= 1'b0;
      bin_a_i <= '0;
      bin_a_q <= '0;
      bin_b_valid <= 1'b0;
      bin_b_high <= 1'b0;
      bin_b_last <= 1'b0;
      bin_b_magnitude <= '0;
    end else begin
      bin_a_valid <= bins_active;
      bin_a_high <= bin_index[2];
      bin_a_last <= bin_index == 3'd7;
      if (bins_active) begin
        bin_a_i <= bins_i[bin_index];
        bin_a_q <= bins_q[bin_index];
      end
      bin_b_valid <= bin_a_valid;
      bin_b_high <= bin_a_high;
      bin_b_last <= bin_a_last;
      if (bin_a_valid) begin
        bin_b_magnitude <= 33'(bin_a_i ^ {32{bin_a_i[31]}}) + 33'(bin_a_q ^ {32{bin_a_q[31]}})
                         + 33'(bin_a_i[31]) + 33'(bin_a_q[31]);
      end
    end
  end

  // one adder serves both sums, since a bin goes to one of them
  assign sum_next = (bin_b_high ? sum_high : sum_low) + 35'(bin_b_magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low <= '0;
      sum_high <= '0;
      bin_c_done <= 1'b0;
    end else begin
      bin_c_done <= bin_b_valid && bin_b_last;
      if (bin_a_valid && !bin_b_valid) begin
        sum_low <= '0;
        sum_high <= '0;
      end else if (bin_b_valid && bin_b_high) begin
        sum_high <= sum_next;
      end else if (bin_b_valid) begin
        sum_low <= sum_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l5_engine_busy <= 1'b0;
      l5_pair_valid <= 1'b0;
      l5_pair_channel <= '0;
      l5_pair_numerator <= '0;
      l5_pair_denominator <= '0;
    end else begin
      if (!bins_active && bins_valid && !l5_engine_busy) begin
        l5_engine_busy <= 1'b1;
      end else if (l5_pair_take) begin
        l5_engine_busy <= 1'b0;
      end
      if (bin_c_done) begin
        l5_pair_valid <= 1'b1;
        l5_pair_channel <= bins_latched_channel;
        l5_pair_numerator <= 37'(sum_high) - 37'(sum_low);
        l5_pair_denominator <= 36'(sum_high) + 36'(sum_low);
      end else if (l5_pair_take) begin
        l5_pair_valid <= 1'b0;
      end
    end
  end

  // shared restoring divider, the dll first
  logic        divide_busy;
  logic        divide_done;
  logic        divide_owner_l5;
  logic [3:0]  divide_channel;
  logic [3:0]  divide_step;
  logic [36:0] divide_remainder;
  logic [35:0] divide_denominator;
  logic [14:0] divide_quotient;
  logic        divide_negative;
  logic        divide_zero;
  logic signed [37:0] divide_difference;
  logic signed [36:0] start_numerator;
  logic [35:0] start_denominator;
  logic        divide_start;
  logic signed [15:0] divide_result;
  logic        result_taken;

  assign divide_start = !divide_busy && !divide_done && (dll_pair_valid || l5_pair_valid);
  assign dll_pair_take = divide_start && dll_pair_valid;
  assign l5_pair_take = divide_start && !dll_pair_valid;
  assign start_numerator = dll_pair_valid ? 37'(dll_pair_numerator) : l5_pair_numerator;
  assign start_denominator = dll_pair_valid ? 36'(dll_pair_denominator) : l5_pair_denominator;
  assign divide_difference = 38'(divide_remainder) - 38'(divide_denominator);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_owner_l5 <= 1'b0;
      divide_channel <= '0;
      divide_step <= '0;
      divide_remainder <= '0;
      divide_denominator <= '0;
      divide_quotient <= '0;
      divide_negative <= 1'b0;
      divide_zero <= 1'b0;
    end else if (divide_start) begin
      divide_busy <= 1'b1;
      divide_owner_l5 <= !dll_pair_valid;
      divide_channel <= dll_pair_valid ? dll_pair_channel : l5_pair_channel;
      divide_step <= '0;
      divide_remainder <= start_numerator[36] ? 37'(-start_numerator) : 37'(start_numerator);
      divide_denominator <= start_denominator;
      divide_quotient <= '0;
      divide_negative <= start_numerator[36];
      divide_zero <= start_denominator == '0;
    end else if (divide_busy) begin
      if (!divide_difference[37]) begin
        divide_remainder <= 37'(divide_difference) << 1;
        divide_quotient <= {divide_quotient[13:0], 1'b1};
      end else begin
        divide_remainder <= divide_remainder << 1;
        divide_quotient <= {divide_quotient[13:0], 1'b0};
      end
      divide_step <= divide_step + 4'd1;
      if (divide_step == 4'd14) begin
        divide_busy <= 1'b0;
      end
    end
  end

  // divider result, held until its loop takes it
  always_comb begin
    if (divide_zero) begin
      divide_result = '0;
    end else if (divide_negative) begin
      divide_result = -16'(divide_quotient);
    end else begin
      divide_result = 16'(divide_quotient);
    end
  end

  assign result_taken = (dll_valid && dll_ready) || (l5_valid && l5_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_done <= 1'b0;
      dll_valid <= 1'b0;
      l5_valid <= 1'b0;
      dll_channel <= '0;
      l5_channel <= '0;
      dll_error <= '0;
      l5_error <= '0;
    end else if (divide_busy && (divide_step == 4'd14)) begin
      divide_done <= 1'b1;
    end else if (divide_done && !dll_valid && !l5_valid) begin
      dll_valid <= !divide_owner_l5;
      l5_valid <= divide_owner_l5;
      dll_channel <= divide_channel;
      l5_channel <= divide_channel;
      dll_error <= divide_result;
      l5_error <= divide_result;
    end else if (result_taken) begin
      divide_done <= 1'b0;
      dll_valid <= 1'b0;
      l5_valid <= 1'b0;
    end
  end

endmodule
