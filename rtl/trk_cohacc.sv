module trk_cohacc
  import trk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mbist_active,

  input  logic                    wiped_valid,
  output logic                    wiped_ready,
  input  logic [3:0]              wiped_channel,
  input  logic [1:0]              wiped_tap,
  input  logic signed [24:0]      wiped_i,
  input  logic signed [24:0]      wiped_q,
  input  logic [15:0]             wiped_theta,
  input  logic                    wiped_epoch,
  input  logic                    wiped_first,
  input  logic                    wiped_bins_read,

  output logic                    even_mem_en,
  output logic                    even_write_en,
  output logic                    even_read_en,
  output logic [8:0]              even_addr,
  output logic [63:0]             even_wdata,
  input  logic [63:0]             even_rdata,

  output logic                    odd_mem_en,
  output logic                    odd_write_en,
  output logic                    odd_read_en,
  output logic [8:0]              odd_addr,
  output logic [63:0]             odd_wdata,
  input  logic [63:0]             odd_rdata,

  output logic                    bins_valid,
  input  logic                    bins_ready,
  output logic [3:0]              bins_channel,
  output logic [7:0][31:0]        bins_i,
  output logic [7:0][31:0]        bins_q,

  output logic                    busy,

  input  logic                    scan_en
);

  // bins per rotator, and the cycles that a record holds the banks
  localparam int Steps = 8 / NumBinRot;
  localparam int Window = 2 * Steps;
  localparam int PromptReads = 4;
  localparam int StepWidth = $clog2(Window + PromptReads);

  // stages of an operation after issue: bank read at the pins in stage 2,
  // read data and rotated dump in stage 4, write at the pins in stage 2 + Steps
  localparam int ReadStage = 1;
  localparam int AddStage = 4;
  localparam int WriteStage = 1 + Steps;

  typedef struct packed {
    logic       valid;
    logic       prompt_read;
    logic [2:0] index;
    logic [3:0] channel;
    logic [1:0] tap;
    logic       epoch;
    logic       first;
  } op_t;

  // record held during issue
  logic                record_active;
  logic [StepWidth-1:0] record_step;
  logic [StepWidth-1:0] record_last;
  logic                record_prompt_read;
  logic [3:0]          record_channel;
  logic [1:0]          record_tap;
  logic signed [24:0]  record_i;
  logic signed [24:0]  record_q;
  logic [15:0]         record_theta;
  logic                record_epoch;
  logic                record_first;
  logic                result_owed;
  logic                accept;

  assign wiped_ready = !mbist_active
                    && (!record_active || (record_step == record_last))
                    && !(wiped_bins_read && result_owed);
  assign accept = wiped_valid && wiped_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_active <= 1'b0;
      record_step <= '0;
      record_last <= '0;
      record_prompt_read <= 1'b0;
      record_channel <= '0;
      record_tap <= '0;
      record_i <= '0;
      record_q <= '0;
      record_theta <= '0;
      record_epoch <= 1'b0;
      record_first <= 1'b0;
    end else if (accept) begin
      record_active <= 1'b1;
      record_step <= '0;
      record_last <= wiped_bins_read ? StepWidth'(Window + PromptReads - 1) : StepWidth'(Window - 1);
      record_prompt_read <= wiped_bins_read;
      record_channel <= wiped_channel;
      record_tap <= wiped_tap;
      record_i <= wiped_i;
      record_q <= wiped_q;
      record_theta <= wiped_theta;
      record_epoch <= wiped_epoch;
      record_first <= wiped_first;
    end else if (record_active) begin
      record_step <= record_step + 1'b1;
      if (record_step == record_last) begin
        record_active <= 1'b0;
      end
    end
  end

  // operation issue
  logic       next_active;
  logic [StepWidth-1:0] next_step;
  logic       next_prompt_read;
  logic [StepWidth-1:0] next_bin_step;
  logic       issue_valid;
  logic       issue_prompt_read;
  logic [2:0] issue_index;

  always_comb begin
    next_active = record_active && (record_step != record_last);
    next_step = record_step + 1'b1;
    next_prompt_read = record_prompt_read;
    if (accept) begin
      next_active = 1'b1;
      next_step = '0;
      next_prompt_read = wiped_bins_read;
    end
  end

  // the prompt reads of a finished epoch come first, then the bin steps
  assign next_bin_step = next_prompt_read ? next_step - StepWidth'(PromptReads) : next_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_prompt_read <= 1'b0;
      issue_index <= '0;
    end else begin
      issue_valid <= 1'b0;
      issue_prompt_read <= 1'b0;
      if (next_active && next_prompt_read && (next_step < StepWidth'(PromptReads))) begin
        issue_valid <= 1'b1;
        issue_prompt_read <= 1'b1;
        issue_index <= {next_step[1:0], 1'b0};
      end else if (next_active && (next_bin_step < StepWidth'(Steps))) begin
        issue_valid <= 1'b1;
        issue_index <= (NumBinRot == 2) ? {next_bin_step[1:0], 1'b0} : next_bin_step[2:0];
      end
    end
  end

  // operation pipeline
  op_t [WriteStage:1] ops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= WriteStage; s++) begin
        ops[s] <= '0;
      end
    end else begin
      ops[1].valid <= issue_valid;
      ops[1].prompt_read <= issue_prompt_read;
      ops[1].index <= issue_index;
      ops[1].channel <= record_channel;
      ops[1].tap <= issue_prompt_read ? TapPrompt : record_tap;
      ops[1].epoch <= issue_prompt_read ? !record_epoch : record_epoch;
      ops[1].first <= record_first;
      for (int s = 2; s <= WriteStage; s++) begin
        ops[s] <= ops[s - 1];
      end
    end
  end

  // sram read data, registered at the macro pins
  logic [63:0] even_captured;
  logic [63:0] odd_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_captured <= '0;
      odd_captured <= '0;
    end else begin
      even_captured <= even_rdata;
      odd_captured <= odd_rdata;
    end
  end

  // rotation and accumulation lanes
  logic signed [NumBinRot-1:0][32:0] lane_sum_i;
  logic signed [NumBinRot-1:0][32:0] lane_sum_q;

  for (genvar lane = 0; lane < NumBinRot; lane++) begin : g_lane
    logic [2:0]         bin;
    logic signed [24:0] rot_i;
    logic signed [24:0] rot_q;
    logic [63:0]        captured;
    logic signed [31:0] old_i;
    logic signed [31:0] old_q;
    logic signed [32:0] sum_i [AddStage+1:WriteStage];
    logic signed [32:0] sum_q [AddStage+1:WriteStage];

    assign bin = issue_index | 3'(lane);

    trk_binrot u_binrot (
      .clk   (clk),
      .rst_n (rst_n),
      .bin   (bin),
      .theta (record_theta),
      .in_i  (record_i),
      .in_q  (record_q),
      .rot_i (rot_i),
      .rot_q (rot_q)
    );

    if (NumBinRot == 2) begin : g_bank
      assign captured = (lane == 0) ? even_captured : odd_captured;
    end else begin : g_bank
      assign captured = ops[AddStage].index[0] ? odd_captured : even_captured;
    end

    // the first record of a tap in an epoch overwrites, so the old sum is zero
    assign old_i = ops[AddStage].first ? 32'sd0 : $signed(captured[63:32]);
    assign old_q = ops[AddStage].first ? 32'sd0 : $signed(captured[31:0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = AddStage + 1; s <= WriteStage; s++) begin
          sum_i[s] <= '0;
          sum_q[s] <= '0;
        end
      end else begin
        sum_i[AddStage+1] <= 33'(old_i) + 33'(rot_i);
        sum_q[AddStage+1] <= 33'(old_q) + 33'(rot_q);
        for (int s = AddStage + 2; s <= WriteStage; s++) begin
          sum_i[s] <= sum_i[s - 1];
          sum_q[s] <= sum_q[s - 1];
        end
      end
    end

    assign lane_sum_i[lane] = sum_i[WriteStage];
    assign lane_sum_q[lane] = sum_q[WriteStage];
  end

  function automatic logic [31:0] saturate(input logic signed [32:0] value);
    if (value[32] != value[31]) begin
      saturate = value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      saturate = value[31:0];
    end
  endfunction

  // bank commands, registered at the macro pins
  logic [8:0] read_addr;
  logic [8:0] write_addr;

  assign read_addr = {ops[ReadStage].epoch, ops[ReadStage].channel, ops[ReadStage].index[2:1], ops[ReadStage].tap};
  assign write_addr = {ops[WriteStage].epoch, ops[WriteStage].channel, ops[WriteStage].index[2:1], ops[WriteStage].tap};

  logic [1:0]       read_hit;
  logic [1:0]       write_hit;
  logic [1:0][63:0] write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_command
    logic read_owner;
    logic write_owner;
    localparam int Lane = (NumBinRot == 2) ? bank : 0;

    assign read_owner = (NumBinRot == 2) || (ops[ReadStage].index[0] == 1'(bank));
    assign write_owner = (NumBinRot == 2) || (ops[WriteStage].index[0] == 1'(bank));
    assign read_hit[bank] = ops[ReadStage].valid
                         && (ops[ReadStage].prompt_read || (!ops[ReadStage].first && read_owner));
    assign write_hit[bank] = ops[WriteStage].valid && !ops[WriteStage].prompt_read && write_owner;
    assign write_data[bank] = {saturate(lane_sum_i[Lane]), saturate(lane_sum_q[Lane])};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_mem_en <= 1'b0;
      even_write_en <= 1'b0;
      even_read_en <= 1'b0;
      even_addr <= '0;
      even_wdata <= '0;
      odd_mem_en <= 1'b0;
      odd_write_en <= 1'b0;
      odd_read_en <= 1'b0;
      odd_addr <= '0;
      odd_wdata <= '0;
    end else begin
      even_mem_en <= (read_hit[0] || write_hit[0]) && !mbist_active;
      even_write_en <= write_hit[0];
      even_read_en <= read_hit[0] && !write_hit[0];
      odd_mem_en <= (read_hit[1] || write_hit[1]) && !mbist_active;
      odd_write_en <= write_hit[1];
      odd_read_en <= read_hit[1] && !write_hit[1];
      if (write_hit[0]) begin
        even_addr <= write_addr;
        even_wdata <= write_data[0];
      end else if (read_hit[0]) begin
        even_addr <= read_addr;
      end
      if (write_hit[1]) begin
        odd_addr <= write_addr;
        odd_wdata <= write_data[1];
      end else if (read_hit[1]) begin
        odd_addr <= read_addr;
      end
    end
  end

  // prompt bins of a finished epoch, held until taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_owed <= 1'b0;
      bins_valid <= 1'b0;
      bins_channel <= '0;
    end else begin
      if (accept && wiped_bins_read) begin
        result_owed <= 1'b1;
      end else if (bins_valid && bins_ready) begin
        result_owed <= 1'b0;
      end
      if (bins_valid && bins_ready) begin
        bins_valid <= 1'b0;
      end
      if (ops[AddStage].valid && ops[AddStage].prompt_read) begin
        if (ops[AddStage].index[2:1] == 2'd3) begin
          bins_valid <= 1'b1;
          bins_channel <= ops[AddStage].channel;
        end
      end
    end
  end

  // prompt bin pairs, one clock gate each
  for (genvar pair = 0; pair < 4; pair++) begin : g_bin_pair
    logic        pair_clk;
    logic [63:0] even_bin;
    logic [63:0] odd_bin;

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (ops[AddStage].valid && ops[AddStage].prompt_read && (ops[AddStage].index[2:1] == 2'(pair))),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        even_bin <= '0;
        odd_bin <= '0;
      end else begin
        even_bin <= even_captured;
        odd_bin <= odd_captured;
      end
    end

    assign bins_i[2 * pair] = even_bin[63:32];
    assign bins_q[2 * pair] = even_bin[31:0];
    assign bins_i[2 * pair + 1] = odd_bin[63:32];
    assign bins_q[2 * pair + 1] = odd_bin[31:0];
  end

  // activity
  logic [WriteStage:1] stage_valid;

  for (genvar s = 1; s <= WriteStage; s++) begin : g_activity
    assign stage_valid[s] = ops[s].valid;
  end

  assign busy = record_active || issue_valid || (|stage_valid) || even_mem_en || odd_mem_en;

endmodule
