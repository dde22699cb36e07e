module trk_wipe
  import trk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     pilot_valid,
  output logic                     pilot_ready,
  input  logic [3:0]               pilot_channel,
  input  logic [1:0]               pilot_tap,
  input  logic signed [23:0]       pilot_i,
  input  logic signed [23:0]       pilot_q,

  input  logic [15:0]              ch_l5_enable,
  input  logic [15:0]              ch_l5_start,
  input  logic [15:0][4:0]         ch_sec_phase,
  input  logic [15:0][7:0]         ch_int_len,
  input  logic [15:0][15:0]        ch_bin_step,

  output logic [15:0][7:0]         ch_period,
  output logic [15:0][4:0]         ch_sec_k,
  output logic [15:0]              ch_epoch,
  output logic [15:0]              ch_started,

  output logic                     wiped_valid,
  input  logic                     wiped_ready,
  output logic [3:0]               wiped_channel,
  output logic [1:0]               wiped_tap,
  output logic signed [24:0]       wiped_i,
  output logic signed [24:0]       wiped_q,
  output logic [15:0]              wiped_theta,
  output logic                     wiped_epoch,
  output logic                     wiped_first,
  output logic                     wiped_bins_read
);

  // input stage, so that the channel state is indexed from a register
  // rather than through the pilot queue's read mux
  logic               held_valid;
  logic               held_ready;
  logic [3:0]         held_channel;
  logic [1:0]         held_tap;
  logic signed [23:0] held_i;
  logic signed [23:0] held_q;

  assign pilot_ready = !held_valid || held_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_channel <= '0;
      held_tap <= '0;
      held_i <= '0;
      held_q <= '0;
    end else if (pilot_ready) begin
      held_valid <= pilot_valid;
      if (pilot_valid) begin
        held_channel <= pilot_channel;
        held_tap <= pilot_tap;
        held_i <= pilot_i;
        held_q <= pilot_q;
      end
    end
  end

  // channel state
  logic [15:0][1:0]  last_tap;
  logic [15:0][15:0] theta;
  logic [15:0][3:0]  written;

  // a phase register above 19 starts the code at its value modulo 20
  function automatic logic [4:0] initial_chip(input logic [4:0] phase);
    initial_chip = (phase >= 5'd20) ? phase - 5'd20 : phase;
  endfunction

  // current state of the record's channel
  logic [3:0]  channel;
  logic        start;
  logic        cur_started;
  logic [1:0]  cur_last;
  logic [7:0]  cur_period;
  logic [4:0]  cur_k;
  logic [15:0] cur_theta;
  logic        cur_epoch;
  logic [3:0]  cur_written;

  assign channel = held_channel;
  assign start = ch_l5_start[channel];
  assign cur_started = start ? 1'b0 : ch_started[channel];
  assign cur_last = last_tap[channel];
  assign cur_period = start ? 8'd0 : ch_period[channel];
  assign cur_k = start ? initial_chip(ch_sec_phase[channel]) : ch_sec_k[channel];
  assign cur_theta = start ? 16'd0 : theta[channel];
  assign cur_epoch = start ? 1'b0 : ch_epoch[channel];
  assign cur_written = start ? 4'd0 : written[channel];

  // code period and epoch rules
  logic        duplicate;
  logic        new_period;
  logic [7:0]  period_step;
  logic        epoch_end;
  logic [4:0]  k_step;
  logic [15:0] theta_step;
  logic [7:0]  next_period;
  logic [4:0]  next_k;
  logic [15:0] next_theta;
  logic        next_epoch;
  logic [3:0]  kept_written;
  logic [3:0]  next_written;
  logic        first;
  logic        bins_read;
  logic        take;

  assign duplicate = cur_started && (held_tap == cur_last);
  assign new_period = cur_started && (held_tap < cur_last);

  // int_len 0 stands for 256, which the 8-bit count reaches when it wraps
  assign period_step = cur_period + 8'd1;
  assign epoch_end = new_period && (period_step == ch_int_len[channel]);
  assign k_step = (cur_k == 5'd19) ? 5'd0 : cur_k + 5'd1;
  assign theta_step = cur_theta + ch_bin_step[channel];

  always_comb begin
    next_period = cur_period;
    next_k = cur_k;
    next_theta = cur_theta;
    if (new_period) begin
      next_period = period_step;
      next_k = k_step;
      next_theta = theta_step;
    end
    if (epoch_end) begin
      next_period = 8'd0;
      next_theta = 16'd0;
    end
  end

  assign next_epoch = cur_epoch ^ epoch_end;
  assign kept_written = epoch_end ? 4'd0 : cur_written;
  assign next_written = kept_written | (4'd1 << held_tap);
  assign first = !kept_written[held_tap];
  assign bins_read = epoch_end && cur_written[TapPrompt];
  assign take = held_valid && held_ready && ch_l5_enable[channel] && !duplicate;

  // state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tap <= '0;
      theta <= '0;
      written <= '0;
      ch_period <= '0;
      ch_sec_k <= '0;
      ch_epoch <= '0;
      ch_started <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (take && (channel == 4'(c))) begin
          last_tap[c] <= held_tap;
          theta[c] <= next_theta;
          written[c] <= next_written;
          ch_period[c] <= next_period;
          ch_sec_k[c] <= next_k;
          ch_epoch[c] <= next_epoch;
          ch_started[c] <= 1'b1;
        end else if (ch_l5_start[c]) begin
          last_tap[c] <= '0;
          theta[c] <= '0;
          written[c] <= '0;
          ch_period[c] <= '0;
          ch_sec_k[c] <= initial_chip(ch_sec_phase[c]);
          ch_epoch[c] <= 1'b0;
          ch_started[c] <= 1'b0;
        end
      end
    end
  end

  // decided record
  logic               decided_valid;
  logic [3:0]         decided_channel;
  logic [1:0]         decided_tap;
  logic signed [23:0] decided_i;
  logic signed [23:0] decided_q;
  logic               decided_negate;
  logic [15:0]        decided_theta;
  logic               decided_epoch;
  logic               decided_first;
  logic               decided_bins_read;
  logic               output_free;

  assign output_free = !wiped_valid || wiped_ready;
  assign held_ready = !decided_valid || output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
      decided_channel <= '0;
      decided_tap <= '0;
      decided_i <= '0;
      decided_q <= '0;
      decided_negate <= 1'b0;
      decided_theta <= '0;
      decided_epoch <= 1'b0;
      decided_first <= 1'b0;
      decided_bins_read <= 1'b0;
    end else if (held_ready) begin
      decided_valid <= take;
      if (take) begin
        decided_channel <= channel;
        decided_tap <= held_tap;
        decided_i <= held_i;
        decided_q <= held_q;
        decided_negate <= SecondaryCode[next_k];
        decided_theta <= next_theta;
        decided_epoch <= next_epoch;
        decided_first <= first;
        decided_bins_read <= bins_read;
      end
    end
  end

  // secondary code wipe-off
  logic signed [24:0] wide_i;
  logic signed [24:0] wide_q;

  assign wide_i = 25'(decided_i);
  assign wide_q = 25'(decided_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wiped_valid <= 1'b0;
      wiped_channel <= '0;
      wiped_tap <= '0;
      wiped_i <= '0;
      wiped_q <= '0;
      wiped_theta <= '0;
      wiped_epoch <= 1'b0;
      wiped_first <= 1'b0;
      wiped_bins_read <= 1'b0;
    end else if (output_free) begin
      wiped_valid <= decided_valid;
      if (decided_valid) begin
        wiped_channel <= decided_channel;
        wiped_tap <= decided_tap;
        wiped_i <= decided_negate ? -wide_i : wide_i;
        wiped_q <= decided_negate ? -wide_q : wide_q;
        wiped_theta <= decided_theta;
        wiped_epoch <= decided_epoch;
        wiped_first <= decided_first;
        wiped_bins_read <= decided_bins_read;
      end
    end
  end

endmodule
