module trk_mbist_ctrl
  import trk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic                          start_request,

  output logic [NumSlices-1:0]          slice_start,
  input  logic [NumSlices-1:0]          slice_done,
  input  logic [NumSlices-1:0][2:0]     slice_fail,

  output logic                          snap0_a_bist_en,
  output logic                          snap0_a_bist_mem_en,
  output logic                          snap0_a_bist_write_en,
  output logic                          snap0_a_bist_read_en,
  output logic [8:0]                    snap0_a_bist_addr,
  output logic [31:0]                   snap0_a_bist_wdata,
  input  logic [31:0]                   snap0_a_rdata,

  output logic                          snap0_b_bist_en,
  output logic                          snap0_b_bist_mem_en,
  output logic                          snap0_b_bist_write_en,
  output logic                          snap0_b_bist_read_en,
  output logic [8:0]                    snap0_b_bist_addr,
  output logic [31:0]                   snap0_b_bist_wdata,
  input  logic [31:0]                   snap0_b_rdata,

  output logic                          snap1_a_bist_en,
  output logic                          snap1_a_bist_mem_en,
  output logic                          snap1_a_bist_write_en,
  output logic                          snap1_a_bist_read_en,
  output logic [8:0]                    snap1_a_bist_addr,
  output logic [31:0]                   snap1_a_bist_wdata,
  input  logic [31:0]                   snap1_a_rdata,

  output logic                          snap1_b_bist_en,
  output logic                          snap1_b_bist_mem_en,
  output logic                          snap1_b_bist_write_en,
  output logic                          snap1_b_bist_read_en,
  output logic [8:0]                    snap1_b_bist_addr,
  output logic [31:0]                   snap1_b_bist_wdata,
  input  logic [31:0]                   snap1_b_rdata,

  output logic                          active,
  output logic                          done,
  output logic                          running,
  output logic [3*NumSlices+1:0]        fail
);

  typedef enum logic [2:0] {
    StepIdle,
    StepMarchA,
    StepMarchB,
    StepCheckA,
    StepDone
  } step_t;

  // the snapshot writer and the fabric side need time to see active and
  // stop their own accesses before the bist enables change.
  localparam int LeadCycles = 16;

  logic request_sync;
  logic request_last;
  logic accept;

  step_t step;
  logic start_a;
  logic start_b;
  logic check_a;
  logic [1:0] pair_done;
  logic [1:0] done_a;
  logic [1:0] done_b;
  logic [1:0] fail_a;
  logic [1:0] fail_b;
  logic [1:0] step_engine_done;
  logic [NumSlices-1:0] slice_seen;
  logic [31:0] snap0_b_rdata_test;
  logic [31:0] snap1_b_rdata_test;

  // start request
  // the edge detector resets to high, so a request left high across a core
  // reset does not start a second run.
  trk_sync #(
    .Width      (1),
    .ResetValue (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_sync)
  );

  assign accept = request_sync && !request_last && test_mode && !scan_en && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_sync;
    end
  end

  // run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      slice_start <= '0;
    end else begin
      if (accept) begin
        active <= 1'b1;
        running <= 1'b1;
        slice_start <= '1;
      end

      if (running && (step == StepDone) && (&slice_seen)) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // snapshot buffer steps
  // port a runs march c- on both buffers, then port b reads what port a left
  // and runs its own march with inverted data, then port a reads that back.
  assign step_engine_done = (step == StepMarchB) ? done_b : done_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= StepIdle;
      start_a <= 1'b0;
      start_b <= 1'b0;
      check_a <= 1'b0;
      pair_done <= '0;
    end else begin
      start_a <= 1'b0;
      start_b <= 1'b0;

      if (accept) begin
        step <= StepMarchA;
        start_a <= 1'b1;
      end else if (pair_done == 2'b11) begin
        pair_done <= '0;
        case (step)
          StepMarchA: begin
            step <= StepMarchB;
            start_b <= 1'b1;
          end
          StepMarchB: begin
            step <= StepCheckA;
            start_a <= 1'b1;
            check_a <= 1'b1;
          end
          default: begin
            step <= StepDone;
          end
        endcase
      end else begin
        pair_done <= pair_done | step_engine_done;
      end
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_seen <= '0;
    end else if (running) begin
      slice_seen <= slice_seen | slice_done;
    end
  end

  // The fail bits have no reset, because the TAP can still capture them up
  // to two tap_tck edges after a core reset has cleared done. Every bit is
  // written during a run before done is set.
  always_ff @(posedge clk) begin
    if (running) begin
      for (int s = 0; s < NumSlices; s++) begin
        if (slice_done[s]) begin
          fail[3*s +: 3] <= slice_fail[s];
        end
      end
      fail[3*NumSlices] <= fail_a[0] || fail_b[0];
      fail[3*NumSlices+1] <= fail_a[1] || fail_b[1];
    end
  end

  // Port B runs on clk_fab with test_mode low, so its read data reaches the
  // port b engines only with test_mode high, when it runs on clk_core.
  assign snap0_b_rdata_test = snap0_b_rdata & {32{test_mode}};
  assign snap1_b_rdata_test = snap1_b_rdata & {32{test_mode}};

  // snapshot buffer 0
  trk_mbist_engine #(
    .AddrWidth  (9),
    .DataWidth  (32),
    .LeadCycles (LeadCycles),
    .Invert     (1'b0)
  ) u_snap0_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_a),
    .check         (check_a),
    .march         (!check_a),
    .done          (done_a[0]),
    .fail          (fail_a[0]),
    .bist_en       (snap0_a_bist_en),
    .bist_mem_en   (snap0_a_bist_mem_en),
    .bist_write_en (snap0_a_bist_write_en),
    .bist_read_en  (snap0_a_bist_read_en),
    .bist_addr     (snap0_a_bist_addr),
    .bist_wdata    (snap0_a_bist_wdata),
    .rdata         (snap0_a_rdata)
  );

  trk_mbist_engine #(
    .AddrWidth  (9),
    .DataWidth  (32),
    .LeadCycles (LeadCycles),
    .Invert     (1'b1)
  ) u_snap0_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_b),
    .check         (1'b1),
    .march         (1'b1),
    .done          (done_b[0]),
    .fail          (fail_b[0]),
    .bist_en       (snap0_b_bist_en),
    .bist_mem_en   (snap0_b_bist_mem_en),
    .bist_write_en (snap0_b_bist_write_en),
    .bist_read_en  (snap0_b_bist_read_en),
    .bist_addr     (snap0_b_bist_addr),
    .bist_wdata    (snap0_b_bist_wdata),
    .rdata         (snap0_b_rdata_test)
  );

  // snapshot buffer 1
  trk_mbist_engine #(
    .AddrWidth  (9),
    .DataWidth  (32),
    .LeadCycles (LeadCycles),
    .Invert     (1'b0)
  ) u_snap1_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_a),
    .check         (check_a),
    .march         (!check_a),
    .done          (done_a[1]),
    .fail          (fail_a[1]),
    .bist_en       (snap1_a_bist_en),
    .bist_mem_en   (snap1_a_bist_mem_en),
    .bist_write_en (snap1_a_bist_write_en),
    .bist_read_en  (snap1_a_bist_read_en),
    .bist_addr     (snap1_a_bist_addr),
    .bist_wdata    (snap1_a_bist_wdata),
    .rdata         (snap1_a_rdata)
  );

  trk_mbist_engine #(
    .AddrWidth  (9),
    .DataWidth  (32),
    .LeadCycles (LeadCycles),
    .Invert     (1'b1)
  ) u_snap1_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_b),
    .check         (1'b1),
    .march         (1'b1),
    .done          (done_b[1]),
    .fail          (fail_b[1]),
    .bist_en       (snap1_b_bist_en),
    .bist_mem_en   (snap1_b_bist_mem_en),
    .bist_write_en (snap1_b_bist_write_en),
    .bist_read_en  (snap1_b_bist_read_en),
    .bist_addr     (snap1_b_bist_addr),
    .bist_wdata    (snap1_b_bist_wdata),
    .rdata         (snap1_b_rdata_test)
  );

endmodule
