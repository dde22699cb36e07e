module trk_cfg_bridge
  import trk_pkg::*;
(
  input  logic                              clk_fab,
  input  logic                              rst_fab_n,
  input  logic                              fab_start,
  input  logic                              fab_we,
  input  logic [12:0]                       fab_addr,
  input  logic [31:0]                       fab_wdata,
  input  logic                              fab_core_usable,
  output logic                              fab_done,
  output logic                              fab_error,
  output logic [31:0]                       fab_rdata,

  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              mbist_active,

  output logic                              reg_valid,
  output logic                              reg_we,
  output logic [1:0]                        reg_index,
  output logic [31:0]                       reg_wdata,
  input  logic [31:0]                       reg_rdata,

  input  logic                              snap_cfg_start,
  input  logic [1:0]                        snap_cfg_slice,
  input  logic [9:0]                        snap_cfg_addr,
  output logic                              snap_cfg_done,
  output logic [31:0]                       snap_cfg_rdata,

  output logic [NumSlices-1:0]              cfg_req,
  output logic [NumSlices-1:0]              cfg_we,
  output logic [NumSlices-1:0][9:0]         cfg_addr,
  output logic [NumSlices-1:0][31:0]        cfg_wdata,
  input  logic [NumSlices-1:0]              cfg_ack,
  input  logic [NumSlices-1:0][31:0]        cfg_rdata
);

  localparam logic [9:0] GainsAddr = 10'h120;

  typedef enum logic [1:0] {
    FabIdle,
    FabWait,
    FabRequest,
    FabConfirm
  } fab_state_t;

  typedef enum logic [1:0] {
    CoreIdle,
    CoreBusy,
    CoreAck
  } core_state_t;

  core_state_t                              core_state;
  logic                                     req_core;
  logic                                     armed;
  logic                                     ack;
  logic                                     resp_error;
  logic [31:0]                              resp_rdata;
  logic                                     start;
  logic                                     is_slice;
  logic [1:0]                               slice;
  logic [NumSlices-1:0]                     bridge_want;
  logic [NumSlices-1:0]                     bridge_done;
  logic                                     bridge_we;
  logic [9:0]                               bridge_addr;
  logic [31:0]                              bridge_wdata;
  logic [1:0]                               bridge_slice;
  logic [NumSlices-1:0]                     snap_want;
  logic [NumSlices-1:0]                     snap_done;
  fab_state_t                               fab_state;
  logic                                     req;
  logic                                     ack_fab;
  logic                                     held_we;
  logic [12:0]                              held_addr;
  logic [31:0]                              held_wdata;
  logic                                     error_hold;
  logic                                     confirm_count;

  // fabric side
  trk_sync #(
    .Width      (1),
    .ResetValue (1'b1)
  ) u_ack_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (ack),
    .q     (ack_fab)
  );

  // request fields stay stable while req is high. They have no reset,
  // because the core can still take them up to three core edges after a
  // fabric reset has dropped req, and must then see the access as issued.
  always_ff @(posedge clk_fab) begin
    if (fab_start) begin
      held_we <= fab_we;
      held_addr <= fab_addr;
      held_wdata <= fab_wdata;
    end
  end

  // a response is confirmed for two cycles because a core reset just
  // after the acknowledge can change the returned data under the sampler
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_state <= FabIdle;
      req <= 1'b0;
      error_hold <= 1'b0;
      confirm_count <= 1'b0;
      fab_done <= 1'b0;
      fab_error <= 1'b0;
      fab_rdata <= '0;
    end else begin
      fab_done <= 1'b0;
      case (fab_state)
        FabIdle: begin
          if (fab_start) begin
            fab_state <= FabWait;
          end
        end
        FabWait: begin
          if (!fab_core_usable) begin
            fab_done <= 1'b1;
            fab_error <= 1'b1;
            fab_state <= FabIdle;
          end else if (!ack_fab) begin
            req <= 1'b1;
            fab_state <= FabRequest;
          end
        end
        FabRequest: begin
          if (!fab_core_usable) begin
            req <= 1'b0;
            fab_done <= 1'b1;
            fab_error <= 1'b1;
            fab_state <= FabIdle;
          end else if (ack_fab) begin
            req <= 1'b0;
            error_hold <= resp_error;
            fab_rdata <= resp_rdata;
            confirm_count <= 1'b0;
            fab_state <= FabConfirm;
          end
        end
        FabConfirm: begin
          confirm_count <= 1'b1;
          if (!fab_core_usable) begin
            error_hold <= 1'b1;
          end
          if (confirm_count) begin
            fab_done <= 1'b1;
            fab_error <= error_hold || !fab_core_usable;
            fab_state <= FabIdle;
          end
        end
        default: begin
          fab_state <= FabIdle;
        end
      endcase
    end
  end

  // core side, where a request counts as stale until it has been seen low
  // so that one left high across a core reset is never carried out
  trk_sync #(
    .Width      (1),
    .ResetValue (1'b1)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req),
    .q     (req_core)
  );

  assign start = (core_state == CoreIdle) && armed && req_core;
  assign is_slice = held_addr[12];
  assign slice = held_addr[11:10];

  // top registers other than the gains answer in the start cycle
  assign reg_valid = start && !mbist_active && !is_slice && (held_addr[1:0] != 2'd3);
  assign reg_we = held_we;
  assign reg_index = held_addr[1:0];
  assign reg_wdata = held_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b0;
    end else if (!req_core) begin
      armed <= 1'b1;
    end
  end

  // the answer has no reset, because the fabric can take it up to two
  // fabric edges after a core reset has dropped ack
  always_ff @(posedge clk_core) begin
    if (start) begin
      resp_error <= mbist_active;
      resp_rdata <= '0;
      if (!mbist_active && !is_slice && (held_addr[1:0] != 2'd3) && !held_we) begin
        resp_rdata <= reg_rdata;
      end
    end else if ((core_state == CoreBusy) && bridge_done[bridge_slice] && !bridge_we) begin
      resp_rdata <= cfg_rdata[bridge_slice];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CoreIdle;
      ack <= 1'b0;
      bridge_we <= 1'b0;
      bridge_addr <= '0;
      bridge_wdata <= '0;
      bridge_slice <= '0;
    end else begin
      case (core_state)
        CoreIdle: begin
          if (start) begin
            bridge_we <= held_we;
            bridge_wdata <= held_wdata;
            if (mbist_active) begin
              ack <= 1'b1;
              core_state <= CoreAck;
            end else if (is_slice) begin
              bridge_addr <= held_addr[9:0];
              bridge_slice <= slice;
              core_state <= CoreBusy;
            end else if (held_addr[1:0] == 2'd3) begin
              bridge_addr <= GainsAddr;
              bridge_slice <= 2'd0;
              core_state <= CoreBusy;
            end else begin
              ack <= 1'b1;
              core_state <= CoreAck;
            end
          end
        end
        CoreBusy: begin
          if (bridge_want == '0) begin
            if (armed) begin
              core_state <= CoreIdle;
            end else begin
              ack <= 1'b1;
              core_state <= CoreAck;
            end
          end
        end
        CoreAck: begin
          if (!req_core) begin
            ack <= 1'b0;
            core_state <= CoreIdle;
          end
        end
        default: begin
          core_state <= CoreIdle;
        end
      endcase
    end
  end

  // slices wanted by the bridge, all four for a gains write
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bridge_want <= '0;
    end else if (start && !mbist_active && is_slice) begin
      bridge_want <= NumSlices'(1) << slice;
    end else if (start && !mbist_active && (held_addr[1:0] == 2'd3)) begin
      bridge_want <= held_we ? '1 : NumSlices'(1);
    end else begin
      bridge_want <= bridge_want & ~bridge_done;
    end
  end

  // per-slice arbiter between the bridge and the snapshot writer
  for (genvar s = 0; s < NumSlices; s++) begin : g_slice
    logic busy;
    logic owner_snap;
    logic prefer_snap;
    logic issue_bridge;
    logic issue_snap;

    assign issue_snap = !busy && snap_want[s] && (prefer_snap || !bridge_want[s]);
    assign issue_bridge = !busy && bridge_want[s] && !issue_snap;
    assign bridge_done[s] = busy && !owner_snap && cfg_ack[s];
    assign snap_done[s] = busy && owner_snap && cfg_ack[s];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        snap_want[s] <= 1'b0;
      end else if (snap_cfg_start && (snap_cfg_slice == 2'(s))) begin
        snap_want[s] <= 1'b1;
      end else if (issue_snap) begin
        snap_want[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        busy <= 1'b0;
        owner_snap <= 1'b0;
        prefer_snap <= 1'b0;
      end else if (issue_snap || issue_bridge) begin
        busy <= 1'b1;
        owner_snap <= issue_snap;
        prefer_snap <= !issue_snap;
      end else if (cfg_ack[s]) begin
        busy <= 1'b0;
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        cfg_req[s] <= 1'b0;
        cfg_we[s] <= 1'b0;
        cfg_addr[s] <= '0;
        cfg_wdata[s] <= '0;
      end else begin
        cfg_req[s] <= issue_snap || issue_bridge;
        if (issue_snap) begin
          cfg_we[s] <= 1'b0;
          cfg_addr[s] <= snap_cfg_addr;
          cfg_wdata[s] <= '0;
        end else if (issue_bridge) begin
          cfg_we[s] <= bridge_we;
          cfg_addr[s] <= bridge_addr;
          cfg_wdata[s] <= bridge_wdata;
        end
      end
    end
  end

  assign snap_cfg_done = |snap_done;
  assign snap_cfg_rdata = cfg_rdata[snap_cfg_slice];

endmodule
