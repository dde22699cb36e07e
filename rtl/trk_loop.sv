module trk_loop
  import trk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     stop,
  output logic                     clear_busy,

  input  logic                     prompt_valid,
  input  logic [3:0]               prompt_channel,
  input  logic                     bundle_room,
  output logic                     carrier_start,

  input  logic [15:0]              prompt_scaled,
  input  logic [15:0]              arct_phase,

  input  logic [4:0]               gain_kp,
  input  logic [4:0]               gain_ki,
  input  logic [4:0]               gain_kf,
  input  logic [4:0]               gain_kc,
  input  logic [4:0]               gain_kd,
  input  logic [4:0]               gain_k5,

  input  logic                     noise_valid,
  input  logic [3:0]               noise_channel,
  input  logic [15:0]              noise_scaled,

  input  logic                     dll_valid,
  output logic                     dll_ready,
  input  logic [3:0]               dll_channel,
  input  logic signed [15:0]       dll_error,

  input  logic                     l5_valid,
  output logic                     l5_ready,
  input  logic [3:0]               l5_channel,
  input  logic signed [15:0]       l5_error,

  output logic                     carrier_valid,
  output logic [3:0]               carrier_channel,
  output logic [5:0]               carrier_seq,
  output logic [WordWidth-1:0]     carrier_word,

  output logic                     word_valid,
  input  logic                     word_ready,
  output logic [SliceNcoWidth-1:0] word_data,

  input  logic                     cfg_mem_req,
  input  logic                     cfg_mem_we,
  input  logic [7:0]               cfg_mem_addr,
  input  logic [31:0]              cfg_mem_wdata,
  output logic                     cfg_mem_grant,
  output logic [31:0]              state_rdata,
  output logic                     state_write,
  output logic [7:0]               state_write_addr,

  output logic                     mem_en,
  output logic                     mem_write_en,
  output logic                     mem_read_en,
  output logic [7:0]               mem_addr,
  output logic [31:0]              mem_wdata,
  input  logic [31:0]              mem_rdata,

  input  logic                     scan_en
);

  // carrier reads at offsets 0 and 1, writes at 8 to 11
  localparam logic [11:0] CarrierPattern = 12'b1111_0000_0011;

  logic [11:0]          reservation;
  logic [5:1]           offset_valid;
  logic [5:1][3:0]      offset_channel;
  logic                 same_channel;
  logic                 carrier_port;

  logic                 l1_valid;
  logic [3:0]           l1_channel;
  logic [15:0]          l1_phase;
  logic [47:0]          l1_pll_integral;
  logic [47:0]          l1_fll_integral;
  logic [47:0]          l1_pll_proportional;
  logic                 l2_valid;
  logic [3:0]           l2_channel;
  logic [15:0]          l2_phase;
  logic [47:0]          l2_integrator;
  logic [47:0]          l2_pll_proportional;
  logic [3:0]           l3_channel;
  logic [47:0]          l3_word;
  logic [5:0]           l3_seq;
  logic [3:0]           write_phase;

  logic [31:0]          state_low;
  logic [15:0]          state_high;
  logic [14:0]          prev_phase;
  logic signed [14:0]   pll_error;
  logic signed [14:0]   fll_error;

  logic [5:0]           seq_carrier [16];
  logic [15:0]          prompt_average [16];
  logic [15:0]          noise_average [16];
  logic [15:0]          status_dirty;

  // carrier start
  always_comb begin
    same_channel = 1'b0;
    for (int k = 1; k <= 5; k++) begin
      if (offset_valid[k] && (offset_channel[k] == prompt_channel)) begin
        same_channel = 1'b1;
      end
    end
    if (l1_valid && (l1_channel == prompt_channel)) begin
      same_channel = 1'b1;
    end
    if (l2_valid && (l2_channel == prompt_channel)) begin
      same_channel = 1'b1;
    end
    if ((write_phase != '0) && (l3_channel == prompt_channel)) begin
      same_channel = 1'b1;
    end
  end

  assign carrier_start = prompt_valid && !stop && !clear_busy && bundle_room
                       && ((reservation & CarrierPattern) == '0) && !same_channel;
  assign carrier_port = carrier_start || reservation[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reservation <= '0;
      offset_valid <= '0;
      offset_channel <= '0;
    end else begin
      reservation <= (reservation | (carrier_start ? CarrierPattern : 12'd0)) >> 1;
      offset_valid <= {offset_valid[4:1], carrier_start};
      offset_channel <= {offset_channel[4:1], prompt_channel};
    end
  end

  // state words 0 and 1 arrive at offsets 2 and 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_low <= '0;
      state_high <= '0;
      prev_phase <= '0;
    end else begin
      if (offset_valid[2]) begin
        state_low <= state_rdata;
      end
      if (offset_valid[3]) begin
        state_high <= state_rdata[15:0];
        prev_phase <= state_rdata[30:16];
      end
    end
  end

  // loop filter stage 1, errors and gain shifts
  assign pll_error = arct_phase[14:0];
  assign fll_error = arct_phase[14:0] - prev_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_channel <= '0;
      l1_phase <= '0;
      l1_pll_integral <= '0;
      l1_fll_integral <= '0;
      l1_pll_proportional <= '0;
    end else begin
      l1_valid <= offset_valid[5];
      if (offset_valid[5]) begin
        l1_channel <= offset_channel[5];
        l1_phase <= arct_phase;
        l1_pll_integral <= 48'(pll_error) << gain_ki;
        l1_fll_integral <= 48'(fll_error) << gain_kf;
        l1_pll_proportional <= 48'(pll_error) << gain_kp;
      end
    end
  end

  // loop filter stage 2, frequency integrator
  // the three terms are compressed to two ahead of the one carry-propagate add
  logic [47:0] integrator_sum;
  logic [47:0] integrator_carry;

  assign integrator_sum = {state_high, state_low} ^ l1_pll_integral ^ l1_fll_integral;
  assign integrator_carry = (({state_high, state_low} & l1_pll_integral) | ({state_high, state_low} & l1_fll_integral)
                          | (l1_pll_integral & l1_fll_integral)) << 1;


  // the next carrier update starts at least four cycles later, so words 0
  // and 1 are still in state_low and state_high here, and l2 still holds
  // this update's integrator and phase for the writes at offsets 8 and 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_channel <= '0;
      l2_phase <= '0;
      l2_integrator <= '0;
      l2_pll_proportional <= '0;
    end else begin
      l2_valid <= l1_valid;
      if (l1_valid) begin
        l2_channel <= l1_channel;
        l2_phase <= l1_phase;
        l2_integrator <= integrator_sum + integrator_carry;
        l2_pll_proportional <= l1_pll_proportional;
      end
    end
  end

  // loop filter stage 3, carrier word held for the writes at offsets 8 to 11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= '0;
      l3_channel <= '0;
      l3_word <= '0;
      l3_seq <= '0;
      for (int c = 0; c < 16; c++) begin
        seq_carrier[c] <= '0;
      end
    end else begin
      write_phase <= {write_phase[2:0], l2_valid};
      if (l2_valid) begin
        l3_channel <= l2_channel;
        l3_word <= l2_integrator + l2_pll_proportional;
        l3_seq <= seq_carrier[l2_channel] + 6'd1;
        seq_carrier[l2_channel] <= seq_carrier[l2_channel] + 6'd1;
      end
    end
  end

  assign carrier_valid = write_phase[0];
  assign carrier_channel = l3_channel;
  assign carrier_seq = l3_seq;
  assign carrier_word = l3_word;

  // prompt and noise averages
  logic [17:0] prompt_step;
  logic [15:0] prompt_next;
  logic [17:0] noise_step;
  logic [15:0] noise_next;
  logic [3:0]  prompt_channel_1;
  logic        prompt_changed;
  logic        noise_changed;

  assign prompt_channel_1 = offset_channel[1];
  assign prompt_step = 18'(prompt_scaled) - 18'(prompt_average[prompt_channel_1]);
  assign prompt_next = 16'(18'(prompt_average[prompt_channel_1]) + 18'($signed(prompt_step) >>> 4));
  assign noise_step = 18'(noise_scaled) - 18'(noise_average[noise_channel]);
  assign noise_next = 16'(18'(noise_average[noise_channel]) + 18'($signed(noise_step) >>> 4));

  // an average changes exactly when its step shifted by four is not zero,
  // which is known before the second add
  assign prompt_changed = offset_valid[1] && (prompt_step[17:4] != '0);
  assign noise_changed = noise_valid && (noise_step[17:4] != '0);

  // one clock gate per channel and average
  // the gates are also open in reset, because a two-state simulation that
  // starts with rst_n low gives a gated register no reset edge
  for (genvar c = 0; c < 16; c++) begin : g_average
    logic        prompt_clk;
    logic        noise_clk;
    logic [15:0] prompt_reg;
    logic [15:0] noise_reg;

    trk_clock_gate u_prompt_gate (
      .clk         (clk),
      .enable      ((prompt_changed && (prompt_channel_1 == 4'(c))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (prompt_clk)
    );

    trk_clock_gate u_noise_gate (
      .clk         (clk),
      .enable      ((noise_changed && (noise_channel == 4'(c))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (noise_clk)
    );

    always_ff @(posedge prompt_clk or negedge rst_n) begin
      if (!rst_n) begin
        prompt_reg <= '0;
      end else begin
        prompt_reg <= prompt_next;
      end
    end

    always_ff @(posedge noise_clk or negedge rst_n) begin
      if (!rst_n) begin
        noise_reg <= '0;
      end else begin
        noise_reg <= noise_next;
      end
    end

    assign prompt_average[c] = prompt_reg;
    assign noise_average[c] = noise_reg;
  end

  // free cycles go to the dll and l5 fll updates, status, then cfg
  logic        port_free;
  logic        update_req;
  logic        update_we;
  logic [7:0]  update_addr;
  logic [31:0] update_wdata;
  logic        update_grant;
  logic        status_req;
  logic [3:0]  status_channel;
  logic        status_grant;
  logic        carrier_hold;
  logic        update_hold;
  logic        cfg_hold;

  assign port_free = !stop && !clear_busy && !carrier_port;

  always_comb begin
    status_channel = '0;
    for (int c = 15; c >= 0; c--) begin
      if (status_dirty[c]) begin
        status_channel = 4'(c);
      end
    end
  end

  assign status_req = status_dirty != '0;
  assign update_grant = port_free && update_req;
  assign status_grant = port_free && status_req && !update_req;
  assign cfg_mem_grant = port_free && cfg_mem_req && !status_req && !update_req && !cfg_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_dirty <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if ((prompt_changed && (prompt_channel_1 == 4'(c))) || (noise_changed && (noise_channel == 4'(c)))) begin
          status_dirty[c] <= 1'b1;
        end else if (status_grant && (status_channel == 4'(c))) begin
          status_dirty[c] <= 1'b0;
        end
      end
    end
  end

  // one engine reads, adds, writes and sends the dll and l5 fll updates, one
  // at a time with the dll first
  typedef enum logic [2:0] {
    UpdateIdle,
    UpdateReadLow,
    UpdateReadHigh,
    UpdateWait,
    UpdateAdd,
    UpdateWriteLow,
    UpdateWriteHigh,
    UpdateSend
  } update_state_t;

  update_state_t update_state;
  logic          update_l5;
  logic [3:0]    update_channel;
  logic [47:0]   update_term;
  logic signed [15:0] update_error;
  logic [47:0]   update_value;
  logic [5:0]    update_seq;
  logic [5:0]    seq_dll [16];
  logic [5:0]    seq_l5 [16];
  logic          read_issued;
  logic          update_read_1;
  logic          update_read_2;
  logic          update_high_1;
  logic          update_high_2;

  assign dll_ready = update_state == UpdateIdle;
  assign l5_ready = (update_state == UpdateIdle) && !dll_valid;
  assign update_req = (update_state == UpdateReadLow) || (update_state == UpdateReadHigh)
                    || (update_state == UpdateWriteLow) || (update_state == UpdateWriteHigh);
  assign update_we = (update_state == UpdateWriteLow) || (update_state == UpdateWriteHigh);
  assign update_addr = {update_channel, 2'b01, update_l5, (update_state == UpdateReadHigh) || (update_state == UpdateWriteHigh)};
  assign update_wdata = (update_state == UpdateWriteLow) ? update_value[31:0] : {10'd0, update_seq, update_value[47:32]};

  // a cfg write of a word that an update has read waits for its write-back,
  // since the update would otherwise overwrite it
  always_comb begin
    carrier_hold = 1'b0;
    for (int k = 1; k <= 5; k++) begin
      if (offset_valid[k] && (offset_channel[k] == cfg_mem_addr[7:4])) begin
        carrier_hold = 1'b1;
      end
    end
    if (l1_valid && (l1_channel == cfg_mem_addr[7:4])) begin
      carrier_hold = 1'b1;
    end
    if (l2_valid && (l2_channel == cfg_mem_addr[7:4])) begin
      carrier_hold = 1'b1;
    end
    if (cfg_mem_addr[3:1] != 3'd0) begin
      carrier_hold = 1'b0;
    end
  end

  assign update_hold = (update_state != UpdateIdle) && (update_state != UpdateReadLow) && (update_state != UpdateSend)
                     && (cfg_mem_addr[7:1] == {update_channel, 2'b01, update_l5});
  assign cfg_hold = cfg_mem_we && (carrier_hold || update_hold);

  // read data returns two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      state_rdata <= '0;
      update_read_1 <= 1'b0;
      update_read_2 <= 1'b0;
      update_high_1 <= 1'b0;
      update_high_2 <= 1'b0;
    end else begin
      read_issued <= mem_en && mem_read_en;
      if (read_issued) begin
        state_rdata <= mem_rdata;
      end
      update_read_1 <= update_grant && !update_we;
      update_read_2 <= update_read_1;
      update_high_1 <= update_state == UpdateReadHigh;
      update_high_2 <= update_high_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_state <= UpdateIdle;
      update_l5 <= 1'b0;
      update_channel <= '0;
      update_term <= '0;
      update_error <= '0;
      update_value <= '0;
      update_seq <= '0;
      for (int c = 0; c < 16; c++) begin
        seq_dll[c] <= '0;
        seq_l5[c] <= '0;
      end
    end else begin
      case (update_state)
        UpdateIdle: begin
          if (dll_valid) begin
            update_l5 <= 1'b0;
            update_channel <= dll_channel;
            update_term <= 48'(dll_error) << gain_kc;
            update_error <= dll_error;
            update_state <= UpdateReadLow;
          end else if (l5_valid) begin
            update_l5 <= 1'b1;
            update_channel <= l5_channel;
            update_term <= 48'(l5_error) << gain_k5;
            update_error <= '0;
            update_state <= UpdateReadLow;
          end
        end
        UpdateReadLow: begin
          if (update_grant) begin
            update_state <= UpdateReadHigh;
          end
        end
        UpdateReadHigh: begin
          if (update_grant) begin
            update_state <= UpdateWait;
          end
        end
        UpdateWait: begin
          if (update_read_2 && update_high_2) begin
            update_state <= UpdateAdd;
          end
        end
        // the integrator C (G) is written back, and the dll's code word V
        // adds the proportional term to it after the write
        UpdateAdd: begin
          update_value <= update_value + update_term;
          update_term <= 48'(update_error) << gain_kd;
          update_seq <= (update_l5 ? seq_l5[update_channel] : seq_dll[update_channel]) + 6'd1;
          update_state <= UpdateWriteLow;
        end
        UpdateWriteLow: begin
          if (update_grant) begin
            update_state <= UpdateWriteHigh;
          end
        end
        UpdateWriteHigh: begin
          if (update_grant) begin
            update_value <= update_value + update_term;
            if (update_l5) begin
              seq_l5[update_channel] <= update_seq;
            end else begin
              seq_dll[update_channel] <= update_seq;
            end
            update_state <= UpdateSend;
          end
        end
        default: begin
          if (word_ready) begin
            update_state <= UpdateIdle;
          end
        end
      endcase

      if (update_read_2 && !update_high_2) begin
        update_value[31:0] <= state_rdata;
      end
      if (update_read_2 && update_high_2) begin
        update_value[47:32] <= state_rdata[15:0];
      end
    end
  end

  // nco words of the dll and l5 fll
  assign word_valid = update_state == UpdateSend;
  assign word_data = {update_channel, update_l5, update_l5 ? KindCarrier : KindCode, update_seq, update_value};

  // state sram clear after reset
  logic [7:0] clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy && !stop) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // state sram port
  always_comb begin
    mem_en = 1'b0;
    mem_write_en = 1'b0;
    mem_read_en = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;
    if (stop) begin
      mem_en = 1'b0;
    end else if (clear_busy) begin
      mem_en = 1'b1;
      mem_write_en = 1'b1;
      mem_addr = clear_addr;
    end else if (carrier_start) begin
      mem_en = 1'b1;
      mem_read_en = 1'b1;
      mem_addr = {prompt_channel, 4'd0};
    end else if (offset_valid[1]) begin
      mem_en = 1'b1;
      mem_read_en = 1'b1;
      mem_addr = {offset_channel[1], 4'd1};
    end else if (write_phase[0]) begin
      mem_en = 1'b1;
      mem_write_en = 1'b1;
      mem_addr = {l3_channel, 4'd0};
      mem_wdata = l2_integrator[31:0];
    end else if (write_phase[1]) begin
      mem_en = 1'b1;
      mem_write_en = 1'b1;
      mem_addr = {l3_channel, 4'd1};
      mem_wdata = {l2_phase, l2_integrator[47:32]};
    end else if (write_phase[2]) begin
      mem_en = 1'b1;
      mem_write_en = 1'b1;
      mem_addr = {l3_channel, 4'd2};
      mem_wdata = l3_word[31:0];
    end else if (write_phase[3]) begin
      mem_en = 1'b1;
      mem_write_en = 1'b1;
      mem_addr = {l3_channel, 4'd3};
      mem_wdata = {10'd0, l3_seq, l3_word[47:32]};
    end else if (update_grant) begin
      mem_en = 1'b1;
      mem_write_en = update_we;
      mem_read_en = !update_we;
      mem_addr = update_addr;
      mem_wdata = update_wdata;
    end else if (status_grant) begin
      mem_en = 1'b1;
      mem_write_en = 1'b1;
      mem_addr = {status_channel, 4'd8};
      mem_wdata = {noise_average[status_channel], prompt_average[status_channel]};
    end else if (cfg_mem_grant) begin
      mem_en = 1'b1;
      mem_write_en = cfg_mem_we;
      mem_read_en = !cfg_mem_we;
      mem_addr = cfg_mem_addr;
      mem_wdata = cfg_mem_wdata;
    end
  end

  assign state_write = mem_en && mem_write_en;
  assign state_write_addr = mem_addr;

endmodule
