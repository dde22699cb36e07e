module trk_slice_cfg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             busy,

  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [9:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  output logic [15:0]      ch_l1_enable,
  output logic [15:0]      ch_l5_enable,
  output logic [15:0]      ch_l5_start,
  output logic [15:0][4:0] ch_sec_phase,
  output logic [15:0][7:0] ch_int_len,
  output logic [15:0][15:0] ch_bin_step,
  output logic [4:0]       gain_kp,
  output logic [4:0]       gain_ki,
  output logic [4:0]       gain_kf,
  output logic [4:0]       gain_kc,
  output logic [4:0]       gain_kd,
  output logic [4:0]       gain_k5,

  input  logic [15:0][7:0] ch_period,
  input  logic [15:0][4:0] ch_sec_k,
  input  logic [15:0]      ch_epoch,
  input  logic [15:0]      ch_started,
  input  logic [15:0]      dll_pending,
  input  logic [15:0]      dll_pending_late,

  output logic             mem_req,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [31:0]      mem_wdata,
  input  logic             mem_grant,
  input  logic [31:0]      state_rdata,
  input  logic             state_write,
  input  logic [7:0]       state_write_addr
);

  typedef enum logic [1:0] {
    CfgIdle,
    CfgWrite,
    CfgRead
  } cfg_state_t;

  cfg_state_t  state;
  logic        pending;
  logic        request_we;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;

  logic [3:0]  request_channel;
  logic [3:0]  request_word;
  logic        start;
  logic        is_state;
  logic        is_control;
  logic        is_status;
  logic        is_gains;
  logic        is_capture;
  logic        is_buffer;
  logic        is_holding;
  logic        state_pair_high;
  logic        state_pair_low;

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (cfg_req) begin
      pending <= 1'b1;
      request_we <= cfg_we;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end else if (cfg_ack) begin
      pending <= 1'b0;
    end
  end

  // address decode
  assign request_channel = request_addr[4:1];
  assign request_word = request_addr[3:0];
  assign start = (state == CfgIdle) && pending && !cfg_ack && !busy;
  assign is_state = request_addr[9:8] == 2'b00;
  assign is_control = (request_addr[9:5] == 5'b01000) && !request_addr[0];
  assign is_status = (request_addr[9:5] == 5'b01000) && request_addr[0];
  assign is_gains = request_addr == 10'h120;
  assign is_capture = request_addr[9:4] == 6'h14;
  assign is_buffer = (request_addr[9:4] == 6'h15) && (request_addr[3:0] <= 4'd6);
  assign is_holding = request_addr == 10'h160;
  assign state_pair_low = (request_word[3] == 1'b0) && !request_word[0];
  assign state_pair_high = (request_word[3] == 1'b0) && request_word[0];

  // channel control, one gated register per channel
  logic [15:0]       control_write;
  logic [15:0][30:0] control;

  for (genvar c = 0; c < 16; c++) begin : g_control
    logic        gated_clk;
    logic [30:0] value;

    assign control_write[c] = start && request_we && is_control && (request_channel == 4'(c));

    // the gate is also open in reset, because a two-state simulation that
    // starts with rst_n low gives a gated register no reset edge
    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (control_write[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {request_wdata[31:30], request_wdata[28:0]};
      end
    end

    assign control[c] = value;

    assign ch_l1_enable[c] = control[c][30];
    assign ch_l5_enable[c] = control[c][29];
    assign ch_sec_phase[c] = control[c][28:24];
    assign ch_int_len[c] = control[c][23:16];
    assign ch_bin_step[c] = control[c][15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_l5_start <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        ch_l5_start[c] <= control_write[c] && request_wdata[30] && !control[c][29];
      end
    end
  end

  // gains
  logic [29:0] gains;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gains <= '0;
    end else if (start && request_we && is_gains) begin
      gains <= request_wdata[29:0];
    end
  end

  assign gain_kp = gains[4:0];
  assign gain_ki = gains[9:5];
  assign gain_kf = gains[14:10];
  assign gain_kc = gains[19:15];
  assign gain_k5 = gains[24:20];
  assign gain_kd = gains[29:25];

  // state sram reads in passes of one word, a pair or words 2 to 8
  logic [3:0]  read_channel;
  logic [3:0]  read_first;
  logic [3:0]  read_last;
  logic [4:0]  read_next;
  logic        read_capture;
  logic        read_issued_all;
  logic        read_disturbed;
  logic [3:0]  restarts;
  logic        torn;
  logic [1:0]  land_valid;
  logic [1:0][2:0] land_slot;
  logic [31:0] read_low;
  logic [31:0] holding;
  logic [6:0][31:0] capture_buffer;
  logic        read_done;

  assign read_issued_all = read_next > {1'b0, read_last};
  assign read_disturbed = (state == CfgRead) && (read_next != {1'b0, read_first}) && !read_issued_all
                        && state_write && (state_write_addr[7:4] == read_channel)
                        && (state_write_addr[3:0] >= read_first) && (state_write_addr[3:0] <= read_last);
  assign read_done = (state == CfgRead) && read_issued_all && (land_valid == '0) && !busy;

  assign mem_req = (state == CfgWrite) || ((state == CfgRead) && !read_issued_all);
  assign mem_we = state == CfgWrite;
  assign mem_addr = (state == CfgWrite) ? request_addr[7:0] : {read_channel, read_next[3:0]};
  assign mem_wdata = request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_channel <= '0;
      read_first <= '0;
      read_last <= '0;
      read_next <= '0;
      read_capture <= 1'b0;
      restarts <= '0;
      torn <= 1'b0;
      land_valid <= '0;
      land_slot <= '0;
      read_low <= '0;
      holding <= '0;
      capture_buffer <= '0;
    end else begin
      if (start && !request_we && is_state && !state_pair_high) begin
        read_channel <= request_addr[7:4];
        read_first <= request_word;
        read_last <= state_pair_low ? request_word + 4'd1 : request_word;
        read_next <= {1'b0, request_word};
        read_capture <= 1'b0;
        restarts <= '0;
        torn <= 1'b0;
      end else if (start && !request_we && is_capture) begin
        read_channel <= request_addr[3:0];
        read_first <= 4'd2;
        read_last <= 4'd8;
        read_next <= 5'd2;
        read_capture <= 1'b1;
        restarts <= '0;
        torn <= 1'b0;
      end else if (read_disturbed && (restarts != 4'd15)) begin
        restarts <= restarts + 4'd1;
        read_next <= {1'b0, read_first};
      end else if (read_disturbed) begin
        torn <= 1'b1;
        if (mem_grant) begin
          read_next <= read_next + 5'd1;
        end
      end else if (mem_grant && (state == CfgRead)) begin
        read_next <= read_next + 5'd1;
      end

      land_valid <= {land_valid[0], mem_grant && (state == CfgRead)};
      land_slot <= {land_slot[0], 3'(read_next[3:0] - read_first)};

      if (land_valid[1]) begin
        if (read_capture) begin
          capture_buffer[land_slot[1]] <= state_rdata;
        end else if (land_slot[1] == 3'd0) begin
          read_low <= state_rdata;
        end else begin
          holding <= state_rdata;
        end
      end
    end
  end

  // register reads
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (is_control) begin
      register_rdata = {control[request_channel][30:29], 1'b0, control[request_channel][28:0]};
    end else if (is_status) begin
      register_rdata[23:16] = ch_period[request_channel];
      register_rdata[12:8] = ch_sec_k[request_channel];
      register_rdata[4] = ch_epoch[request_channel];
      register_rdata[3] = dll_pending[request_channel];
      register_rdata[2] = dll_pending_late[request_channel];
      register_rdata[0] = ch_started[request_channel];
    end else if (is_gains) begin
      register_rdata = {2'd0, gains};
    end else if (is_buffer) begin
      register_rdata = capture_buffer[request_addr[2:0]];
    end else if (is_holding || (is_state && state_pair_high)) begin
      register_rdata = holding;
    end
  end

  // access sequence and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CfgIdle;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        CfgIdle: begin
          if (start) begin
            if (is_state && request_we) begin
              state <= CfgWrite;
            end else if ((is_state && !state_pair_high) || (is_capture && !request_we)) begin
              state <= CfgRead;
            end else begin
              cfg_ack <= 1'b1;
              cfg_rdata <= request_we ? 32'd0 : register_rdata;
            end
          end
        end
        CfgWrite: begin
          if (mem_grant) begin
            state <= CfgIdle;
            cfg_ack <= 1'b1;
            cfg_rdata <= '0;
          end
        end
        default: begin
          if (read_done) begin
            state <= CfgIdle;
            cfg_ack <= 1'b1;
            cfg_rdata <= read_capture ? {24'd0, restarts, 3'd0, torn} : read_low;
          end
        end
      endcase
    end
  end

endmodule
