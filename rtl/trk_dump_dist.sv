module trk_dump_dist
  import trk_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          mbist_active,

  input  logic                                          dump_valid,
  output logic                                          dump_ready,
  input  logic [DumpWidth-1:0]                          dump_data,

  output logic [NumSlices-1:0]                          slice_dump_valid,
  input  logic [NumSlices-1:0]                          slice_dump_ready,
  output logic [NumSlices-1:0][SliceDumpWidth-1:0]      slice_dump_data
);

  localparam int QueueDepth = 4;

  logic                                                 in_valid;
  logic [DumpWidth-1:0]                                 in_data;
  logic [1:0]                                           in_slice;
  logic [NumSlices-1:0]                                 started;
  logic                                                 open_q;
  logic                                                 in_forward;
  logic                                                 in_load;
  logic [SliceDumpWidth-1:0]                            in_record;

  logic [NumSlices-1:0][QueueDepth-1:0]                 entry_valid;
  logic [NumSlices-1:0][QueueDepth-1:0][SliceDumpWidth-1:0] entry_data;
  logic [NumSlices-1:0]                                 queue_full;

  // the slice number leaves the record here
  assign in_slice = in_data[DumpWidth-5:DumpWidth-6];
  assign in_record = {in_data[DumpWidth-1:DumpWidth-4], in_data[DumpWidth-7:0]};

  // open once every slice has cleared its state sram
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      started <= started | slice_dump_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= (&started) && !mbist_active;
    end
  end

  // input register
  assign in_forward = in_valid && !queue_full[in_slice];
  assign dump_ready = open_q && (!in_valid || !queue_full[in_slice]);
  assign in_load = dump_valid && dump_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (in_load) begin
      in_valid <= 1'b1;
    end else if (in_forward) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
    end else if (in_load) begin
      in_data <= dump_data;
    end
  end

  // per-slice queues, head entry drives the slice
  for (genvar s = 0; s < NumSlices; s++) begin : g_queue
    logic push;
    logic pop;

    assign queue_full[s] = entry_valid[s][QueueDepth-1];
    assign push = in_forward && (in_slice == 2'(s));
    assign pop = entry_valid[s][0] && slice_dump_ready[s];

    for (genvar e = 0; e < QueueDepth; e++) begin : g_entry
      logic next_valid;
      logic below_valid;
      logic fill_here;

      if (e == QueueDepth - 1) begin : g_last
        assign next_valid = 1'b0;
      end else begin : g_inner
        assign next_valid = entry_valid[s][e+1];
      end

      if (e == 0) begin : g_head
        assign below_valid = 1'b1;
      end else begin : g_body
        assign below_valid = entry_valid[s][e-1];
      end

      // a push lands in the first free entry after the pop has shifted
      assign fill_here = push && (pop ? (entry_valid[s][e] && !next_valid)
                                      : (below_valid && !entry_valid[s][e]));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[s][e] <= 1'b0;
        end else if (fill_here) begin
          entry_valid[s][e] <= 1'b1;
        end else if (pop) begin
          entry_valid[s][e] <= next_valid;
        end
      end

      if (e == QueueDepth - 1) begin : g_last_data
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            entry_data[s][e] <= '0;
          end else if (fill_here) begin
            entry_data[s][e] <= in_record;
          end
        end
      end else begin : g_shift_data
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            entry_data[s][e] <= '0;
          end else if (fill_here) begin
            entry_data[s][e] <= in_record;
          end else if (pop) begin
            entry_data[s][e] <= entry_data[s][e+1];
          end
        end
      end
    end

    assign slice_dump_valid[s] = entry_valid[s][0];
    assign slice_dump_data[s] = entry_data[s][0];
  end

endmodule
