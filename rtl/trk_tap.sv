module trk_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        test_mode,

  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [13:0] mbist_fail
);

  typedef enum logic [3:0] {
    TestLogicReset,
    RunTestIdle,
    SelectDrScan,
    CaptureDr,
    ShiftDr,
    Exit1Dr,
    PauseDr,
    Exit2Dr,
    UpdateDr,
    SelectIrScan,
    CaptureIr,
    ShiftIr,
    Exit1Ir,
    PauseIr,
    Exit2Ir,
    UpdateIr
  } tap_state_t;

  localparam logic [3:0] IrIdcode = 4'h1;
  localparam logic [3:0] IrMbistCtrl = 4'h8;
  localparam logic [3:0] IrMbistStatus = 4'h9;
  localparam logic [31:0] IdCode = 32'h17A1_D001;

  logic rst_n;
  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;
  logic [1:0] status_sync;
  logic done_sync;
  logic running_sync;
  logic [15:0] status_word;

  // reset release
  // the tap is not scanned, so its reset synchronizer never bypasses.
  trk_reset_sync u_reset_sync (
    .clk       (tap_tck),
    .rst_in_n  (tap_trst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // controller
  always_comb begin
    if (tap_tms) begin
      case (state)
        TestLogicReset: state_next = TestLogicReset;
        RunTestIdle: state_next = SelectDrScan;
        SelectDrScan: state_next = SelectIrScan;
        CaptureDr: state_next = Exit1Dr;
        ShiftDr: state_next = Exit1Dr;
        Exit1Dr: state_next = UpdateDr;
        PauseDr: state_next = Exit2Dr;
        Exit2Dr: state_next = UpdateDr;
        UpdateDr: state_next = SelectDrScan;
        SelectIrScan: state_next = TestLogicReset;
        CaptureIr: state_next = Exit1Ir;
        ShiftIr: state_next = Exit1Ir;
        Exit1Ir: state_next = UpdateIr;
        PauseIr: state_next = Exit2Ir;
        Exit2Ir: state_next = UpdateIr;
        UpdateIr: state_next = SelectDrScan;
        default: state_next = TestLogicReset;
      endcase
    end else begin
      case (state)
        TestLogicReset: state_next = RunTestIdle;
        RunTestIdle: state_next = RunTestIdle;
        SelectDrScan: state_next = CaptureDr;
        CaptureDr: state_next = ShiftDr;
        ShiftDr: state_next = ShiftDr;
        Exit1Dr: state_next = PauseDr;
        PauseDr: state_next = PauseDr;
        Exit2Dr: state_next = ShiftDr;
        UpdateDr: state_next = RunTestIdle;
        SelectIrScan: state_next = CaptureIr;
        CaptureIr: state_next = ShiftIr;
        ShiftIr: state_next = ShiftIr;
        Exit1Ir: state_next = PauseIr;
        PauseIr: state_next = PauseIr;
        Exit2Ir: state_next = ShiftIr;
        UpdateIr: state_next = RunTestIdle;
        default: state_next = TestLogicReset;
      endcase
    end
  end

  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TestLogicReset;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      ir <= IrIdcode;
      ir_shift <= '0;
    end else begin
      case (state)
        TestLogicReset: ir <= IrIdcode;
        CaptureIr: ir_shift <= 4'b0001;
        ShiftIr: ir_shift <= {tap_tdi, ir_shift[3:1]};
        UpdateIr: ir <= ir_shift;
        default: ;
      endcase
    end
  end

  // mbist status from the core domain
  trk_sync #(
    .Width (2)
  ) u_status_sync (
    .clk   (tap_tck),
    .rst_n (rst_n),
    .d     ({mbist_running, mbist_done}),
    .q     (status_sync)
  );

  assign done_sync = status_sync[0];
  assign running_sync = status_sync[1];

  // fail is stable once done is seen, so it is sampled only then
  assign status_word = {done_sync ? mbist_fail : 14'd0, running_sync, done_sync};

  // data registers
  always_ff @(posedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
      mbist_start <= 1'b0;
    end else begin
      case (state)
        TestLogicReset: begin
          mbist_start <= 1'b0;
        end

        CaptureDr: begin
          case (ir)
            IrIdcode: dr_shift <= IdCode;
            IrMbistCtrl: dr_shift <= {31'd0, mbist_start};
            IrMbistStatus: dr_shift <= {16'd0, status_word};
            default: dr_shift <= '0;
          endcase
        end

        ShiftDr: begin
          case (ir)
            IrIdcode: dr_shift <= {tap_tdi, dr_shift[31:1]};
            IrMbistStatus: dr_shift <= {16'd0, tap_tdi, dr_shift[15:1]};
            default: dr_shift <= {31'd0, tap_tdi};
          endcase
        end

        // a start written in functional mode is dropped, so that the bit
        // still rises when the start is written again in mbist mode
        UpdateDr: begin
          if (ir == IrMbistCtrl) begin
            mbist_start <= dr_shift[0] && test_mode;
          end
        end

        default: ;
      endcase
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tap_tck or negedge rst_n) begin
    if (!rst_n) begin
      tap_tdo <= 1'b0;
    end else begin
      case (state)
        ShiftIr: tap_tdo <= ir_shift[0];
        ShiftDr: tap_tdo <= dr_shift[0];
        default: tap_tdo <= 1'b0;
      endcase
    end
  end

endmodule
