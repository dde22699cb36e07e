module trk_snapshot (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              mbist_active,

  input  logic              reg_valid,
  input  logic              reg_we,
  input  logic [1:0]        reg_index,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,

  output logic              snap_cfg_start,
  output logic [1:0]        snap_cfg_slice,
  output logic [9:0]        snap_cfg_addr,
  input  logic              snap_cfg_done,
  input  logic [31:0]       snap_cfg_rdata,

  output logic [1:0]        buffer_write_en,
  output logic [8:0]        buffer_addr,
  output logic [31:0]       buffer_wdata,

  input  logic              clk_fab,
  input  logic              rst_fab_n,
  input  logic [1:0]        release_buffer,
  output logic [1:0]        readable,
  output logic              core_ready_fab,
  output logic              fab_ready
);

  localparam logic [31:0] MinPeriod = 32'd4096;
  localparam logic [9:0]  CaptureBase = 10'h140;
  localparam logic [9:0]  CaptureBuffer = 10'h150;

  typedef enum logic [1:0] {
    WriterIdle,
    WriterIssue,
    WriterWait,
    WriterFinish
  } writer_state_t;

  // core side
  logic                     core_alive;
  logic                     fab_waiting_core;
  logic [1:0]               released_core;
  logic [1:0]               handed;
  logic [1:0]               returning;
  logic [1:0]               buffer_free;

  writer_state_t            writer_state;
  logic                     busy;
  logic                     fill_buffer;
  logic                     last_buffer;
  logic [5:0]               channel_count;
  logic [2:0]               step;
  logic [31:0]              sequence_number;
  logic [15:0]              last_sequence;
  logic                     overrun;
  logic                     periodic;
  logic [31:0]              period;
  logic [31:0]              countdown;
  logic                     period_due;
  logic                     request_due;
  logic                     due;
  logic                     start_fill;
  logic                     choose_buffer;
  logic [5:0]               channel;

  // fabric side
  logic                     core_alive_fab;
  logic [1:0]               handed_fab;
  logic                     waiting_core;
  logic                     waiting_settle;
  logic [1:0]               released;

  trk_sync #(
    .Width (3)
  ) u_to_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({waiting_core, released}),
    .q     ({fab_waiting_core, released_core})
  );

  trk_sync #(
    .Width (3)
  ) u_to_fab (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     ({core_alive, handed}),
    .q     ({core_alive_fab, handed_fab})
  );

  // after a core reset the buffers are used only once the fabric has
  // shown that it saw the core go down and dropped both buffers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else if (fab_waiting_core) begin
      core_alive <= 1'b1;
    end
  end

  // register file
  always_comb begin
    case (reg_index)
      2'd0: reg_rdata = {30'd0, periodic, 1'b0};
      2'd1: reg_rdata = period;
      2'd2: reg_rdata = {last_sequence, 10'd0, handed, 2'd0, busy, overrun};
      default: reg_rdata = '0;
    endcase
  end

  assign request_due = reg_valid && reg_we && (reg_index == 2'd0) && reg_wdata[0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      periodic <= 1'b0;
    end else if (reg_valid && reg_we && (reg_index == 2'd0)) begin
      periodic <= reg_wdata[1];
    end
  end

  // periods below the minimum are raised to it on the write
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      period <= MinPeriod;
    end else if (reg_valid && reg_we && (reg_index == 2'd1)) begin
      period <= (reg_wdata[31:12] == '0) ? MinPeriod : reg_wdata;
    end
  end

  // period counter
  assign period_due = periodic && (countdown == 32'd1) && !mbist_active;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      countdown <= '0;
    end else if (!periodic || period_due) begin
      countdown <= period;
    end else if (!mbist_active) begin
      countdown <= countdown - 32'd1;
    end
  end

  // buffer choice
  assign due = (request_due || period_due) && !mbist_active;
  assign buffer_free = ~handed & ~returning & ~({busy && fill_buffer, busy && !fill_buffer});
  assign choose_buffer = buffer_free[!last_buffer] ? !last_buffer : last_buffer;
  assign start_fill = due && core_alive && !busy && (buffer_free != 2'b00);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overrun <= 1'b0;
    end else if (due && !start_fill) begin
      overrun <= 1'b1;
    end else if (reg_valid && reg_we && (reg_index == 2'd2) && reg_wdata[0]) begin
      overrun <= 1'b0;
    end
  end

  // writer
  assign channel = {channel_count[3:0], channel_count[5:4]};
  assign snap_cfg_slice = channel_count[5:4];
  assign snap_cfg_addr = (step == 3'd0) ? (CaptureBase + 10'(channel_count[3:0]))
                                        : (CaptureBuffer + 10'(step - 3'd1));
  assign snap_cfg_start = (writer_state == WriterIssue);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writer_state <= WriterIdle;
      busy <= 1'b0;
      fill_buffer <= 1'b0;
      last_buffer <= 1'b1;
      channel_count <= '0;
      step <= '0;
      sequence_number <= 32'd1;
      last_sequence <= '0;
    end else begin
      case (writer_state)
        WriterIdle: begin
          if (start_fill) begin
            busy <= 1'b1;
            fill_buffer <= choose_buffer;
            channel_count <= '0;
            step <= '0;
            writer_state <= WriterIssue;
          end
        end
        WriterIssue: begin
          writer_state <= WriterWait;
        end
        WriterWait: begin
          if (snap_cfg_done) begin
            step <= step + 3'd1;
            if (step == 3'd7) begin
              channel_count <= channel_count + 6'd1;
            end
            if ((step == 3'd7) && (channel_count == 6'd63)) begin
              writer_state <= WriterFinish;
            end else begin
              writer_state <= WriterIssue;
            end
          end
        end
        WriterFinish: begin
          busy <= 1'b0;
          last_buffer <= fill_buffer;
          last_sequence <= sequence_number[15:0];
          sequence_number <= sequence_number + 32'd1;
          writer_state <= WriterIdle;
        end
        default: begin
          writer_state <= WriterIdle;
        end
      endcase
    end
  end

  // buffer writes, with the sequence number written during the capture step
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_write_en <= '0;
      buffer_addr <= '0;
      buffer_wdata <= '0;
    end else begin
      buffer_write_en <= '0;
      if ((writer_state == WriterWait) && snap_cfg_done && !mbist_active) begin
        buffer_write_en[fill_buffer] <= 1'b1;
        if (step == 3'd0) begin
          buffer_addr <= {channel, 3'd7};
          buffer_wdata <= sequence_number;
        end else begin
          buffer_addr <= {channel, step - 3'd1};
          buffer_wdata <= snap_cfg_rdata;
        end
      end
    end
  end

  // ownership, core side
  for (genvar b = 0; b < 2; b++) begin : g_core_buffer
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        handed[b] <= 1'b0;
        returning[b] <= 1'b0;
      end else if ((writer_state == WriterFinish) && (fill_buffer == 1'(b))) begin
        handed[b] <= 1'b1;
      end else if (handed[b] && released_core[b]) begin
        handed[b] <= 1'b0;
        returning[b] <= 1'b1;
      end else if (returning[b] && !released_core[b]) begin
        returning[b] <= 1'b0;
      end
    end
  end

  // after a fabric reset the hand-over state is taken only once the
  // synchronizers have been refilled
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      waiting_settle <= 1'b1;
      waiting_core <= 1'b1;
    end else begin
      waiting_settle <= !core_alive_fab;
      waiting_core <= waiting_settle || !core_alive_fab;
    end
  end

  // ownership, fabric side
  for (genvar b = 0; b < 2; b++) begin : g_fab_buffer
    always_ff @(posedge clk_fab or negedge rst_fab_n) begin
      if (!rst_fab_n) begin
        readable[b] <= 1'b0;
        released[b] <= 1'b0;
      end else if (!core_alive_fab) begin
        readable[b] <= 1'b0;
        released[b] <= 1'b0;
      end else if (released[b]) begin
        if (!handed_fab[b]) begin
          released[b] <= 1'b0;
        end
      end else if (readable[b]) begin
        if (release_buffer[b]) begin
          readable[b] <= 1'b0;
          released[b] <= 1'b1;
        end else if (!handed_fab[b]) begin
          readable[b] <= 1'b0;
        end
      end else if (handed_fab[b] && !waiting_core) begin
        readable[b] <= 1'b1;
      end
    end
  end

  assign core_ready_fab = core_alive_fab;
  assign fab_ready = !waiting_core;

endmodule
