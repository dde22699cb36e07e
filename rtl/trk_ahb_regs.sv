module trk_ahb_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              mbist_active,

  input  logic              ahb_hsel,
  input  logic [15:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,

  output logic [1:0]        snap_read_en,
  output logic [8:0]        snap_read_addr,
  input  logic [31:0]       snap_rdata_0,
  input  logic [31:0]       snap_rdata_1,
  input  logic [1:0]        readable,
  output logic [1:0]        release_buffer,
  input  logic              core_ready,
  input  logic              fab_ready,

  output logic              core_start,
  output logic              core_we,
  output logic [12:0]       core_addr,
  output logic [31:0]       core_wdata,
  output logic              core_usable,
  input  logic              core_done,
  input  logic              core_error,
  input  logic [31:0]       core_rdata
);

  localparam logic [31:0] Identification = 32'h4E54524B;
  localparam logic [1:0]  TransNonseq = 2'b10;
  localparam logic [1:0]  TransSeq = 2'b11;

  typedef enum logic [2:0] {
    PhaseIdle,
    PhaseRelease,
    PhaseSnapshotRead,
    PhaseSnapshotData,
    PhaseCoreStart,
    PhaseCoreWait,
    PhaseError,
    PhaseErrorLast
  } phase_t;

  phase_t                   phase;
  logic                     mbist_active_fab;
  logic                     accept;
  logic                     word_size;
  logic                     hit_ident;
  logic                     hit_status;
  logic                     hit_release;
  logic                     hit_core_reg;
  logic                     hit_slice;
  logic                     hit_snapshot;
  logic [9:0]               cfg_address;
  logic                     cfg_refused;
  logic                     cfg_read_only;
  logic [1:0]               readable_now;
  logic                     snap_buffer;
  logic                     snap_ok;
  logic                     core_ok;
  logic                     fabric_read;
  logic                     decode_error;
  logic [31:0]              status;
  logic                     read_buffer;
  logic                     held_we;
  logic [12:0]              held_addr;
  logic [1:0]               settle;
  logic                     settled;
  logic [1:0]               read_request;
  logic [8:0]               read_address;
  logic [31:0]              snap_word;

  trk_sync #(
    .Width (1)
  ) u_mbist_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_active),
    .q     (mbist_active_fab)
  );

  // core status seen through the synchronizers is valid once they refill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // address phase decode
  assign accept = ahb_hsel && ahb_hready && ((ahb_htrans == TransNonseq) || (ahb_htrans == TransSeq)) && ahb_hreadyout;
  assign word_size = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
  assign hit_ident = (ahb_haddr == 16'h0000);
  assign hit_status = (ahb_haddr == 16'h0004);
  assign hit_release = (ahb_haddr == 16'h0008);
  assign hit_core_reg = (ahb_haddr[15:4] == 12'h010);
  assign hit_slice = (ahb_haddr[15:14] == 2'b01);
  assign hit_snapshot = (ahb_haddr[15:12] == 4'h8);

  assign cfg_address = ahb_haddr[11:2];
  assign cfg_refused = (cfg_address[9:5] == 5'b01010);
  assign cfg_read_only = ((cfg_address[9:5] == 5'b01000) && cfg_address[0])
                      || (cfg_address == 10'h160);

  // a release in the current data phase already hides its buffer
  assign readable_now = readable & ~(((phase == PhaseRelease) ? ahb_hwdata[1:0] : 2'b00));
  assign snap_buffer = ahb_haddr[11];
  assign snap_ok = !ahb_hwrite && readable_now[snap_buffer] && fab_ready && !test_mode && !mbist_active_fab;
  assign core_usable = core_ready && !mbist_active_fab;
  assign core_ok = (core_usable || !settled) && (hit_core_reg || (!cfg_refused && !(ahb_hwrite && cfg_read_only)));

  assign fabric_read = !ahb_hwrite && (hit_ident || hit_status || hit_release);
  assign decode_error = !word_size
                     || ((hit_ident || hit_status) && ahb_hwrite)
                     || ((hit_core_reg || hit_slice) && !core_ok)
                     || (hit_snapshot && !snap_ok)
                     || !(hit_ident || hit_status || hit_release || hit_core_reg || hit_slice || hit_snapshot);

  // snapshot read request, registered from the address phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      read_address <= '0;
    end else begin
      read_request <= '0;
      if (accept && hit_snapshot && !decode_error) begin
        read_request[snap_buffer] <= 1'b1;
        read_address <= ahb_haddr[10:2];
      end
    end
  end

  // Port B runs on clk_core while test_mode is high, so its functional
  // inputs and the read data are forced to zero then. This also keeps the
  // functional enable low around the bist enable changes.
  assign snap_read_en = read_request & {2{!test_mode}};
  assign snap_read_addr = read_address & {9{!test_mode}};
  assign snap_word = (read_buffer ? snap_rdata_1 : snap_rdata_0) & {32{!test_mode}};

  assign status = {25'd0, fab_ready, readable, 2'd0, mbist_active_fab, core_ready};

  // data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PhaseIdle;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      read_buffer <= 1'b0;
      held_we <= 1'b0;
      held_addr <= '0;
    end else begin
      case (phase)
        PhaseSnapshotRead: begin
          phase <= PhaseSnapshotData;
        end
        PhaseSnapshotData: begin
          ahb_hrdata <= snap_word;
          ahb_hreadyout <= 1'b1;
          phase <= PhaseIdle;
        end
        PhaseCoreStart: begin
          if (settled) begin
            phase <= PhaseCoreWait;
          end
        end
        PhaseCoreWait: begin
          if (core_done && core_error) begin
            ahb_hresp <= 1'b1;
            phase <= PhaseError;
          end else if (core_done) begin
            ahb_hrdata <= core_rdata;
            ahb_hreadyout <= 1'b1;
            phase <= PhaseIdle;
          end
        end
        PhaseError: begin
          ahb_hreadyout <= 1'b1;
          phase <= PhaseErrorLast;
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          phase <= PhaseIdle;
          if (accept) begin
            if (decode_error) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              phase <= PhaseError;
            end else if (hit_snapshot) begin
              ahb_hreadyout <= 1'b0;
              read_buffer <= snap_buffer;
              phase <= PhaseSnapshotRead;
            end else if (hit_core_reg || hit_slice) begin
              ahb_hreadyout <= 1'b0;
              held_we <= ahb_hwrite;
              held_addr <= {hit_slice, ahb_haddr[13:2]};
              phase <= PhaseCoreStart;
            end else if (ahb_hwrite) begin
              phase <= PhaseRelease;
            end else if (fabric_read) begin
              ahb_hrdata <= hit_ident ? Identification : (hit_status ? status : 32'd0);
            end
          end
        end
      endcase
    end
  end

  // fabric register writes take hwdata in the data phase
  assign release_buffer = (phase == PhaseRelease) ? ahb_hwdata[1:0] : 2'b00;

  // core accesses leave with the write data of the first data phase cycle,
  // or a cycle or two later right after a fabric reset
  assign core_start = (phase == PhaseCoreStart) && settled;
  assign core_we = held_we;
  assign core_addr = held_addr;
  assign core_wdata = ahb_hwdata;

endmodule
