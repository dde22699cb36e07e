module trk_mbist_engine #(
  parameter int AddrWidth = 9,
  parameter int DataWidth = 64,
  parameter int LeadCycles = 4,
  parameter logic Invert = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 check,
  input  logic                 march,
  output logic                 done,
  output logic                 fail,
  output logic                 bist_en,
  output logic                 bist_mem_en,
  output logic                 bist_write_en,
  output logic                 bist_read_en,
  output logic [AddrWidth-1:0] bist_addr,
  output logic [DataWidth-1:0] bist_wdata,
  input  logic [DataWidth-1:0] rdata
);

  typedef enum logic [2:0] {
    PhaseIdle,
    PhaseLead,
    PhaseOpen,
    PhaseRun,
    PhaseClose,
    PhaseTail
  } phase_t;

  // march c- elements and the check element
  localparam logic [2:0] ElementWrite = 3'd0;
  localparam logic [2:0] ElementUpZero = 3'd1;
  localparam logic [2:0] ElementUpOne = 3'd2;
  localparam logic [2:0] ElementDownZero = 3'd3;
  localparam logic [2:0] ElementDownOne = 3'd4;
  localparam logic [2:0] ElementRead = 3'd5;
  localparam logic [2:0] ElementCheck = 3'd6;

  localparam logic [AddrWidth-1:0] AddressLast = '1;
  localparam logic [4:0] LeadCount = 5'(LeadCycles - 1);
  localparam logic [4:0] OpenCount = 5'd1;
  localparam logic [4:0] TailCount = 5'd3;

  phase_t phase;
  logic [4:0] wait_count;
  logic [2:0] element;
  logic background;
  logic second_op;
  logic [AddrWidth-1:0] address;

  logic two_op;
  logic descending;
  logic op_write;
  logic polarity;
  logic pattern;
  logic data_even;
  logic data_odd;
  logic last_address;
  logic step_done;
  logic [2:0] element_next;
  logic descending_next;

  logic [1:0] data_q;
  logic read_pending1;
  logic read_pending2;
  logic [1:0] expected1;
  logic [1:0] expected2;
  logic [DataWidth-1:0] captured;
  logic [DataWidth-1:0] expected_word;
  logic mismatch;

  // operation of the current step
  assign two_op = (element >= ElementUpZero) && (element <= ElementDownOne);
  assign descending = (element == ElementDownZero) || (element == ElementDownOne);
  assign op_write = (element == ElementWrite) || (two_op && second_op);

  // the check element expects the complement of this engine's own final
  // pattern, which is what the other port of a two-port macro leaves.
  always_comb begin
    case (element)
      ElementUpZero,
      ElementDownZero: polarity = second_op;
      ElementUpOne,
      ElementDownOne: polarity = !second_op;
      ElementCheck: polarity = 1'b1;
      default: polarity = 1'b0;
    endcase
  end

  // data background
  assign pattern = (element == ElementCheck) || background;
  assign data_even = Invert ^ polarity ^ (pattern && address[0]);
  assign data_odd = Invert ^ polarity ^ (pattern && !address[0]);

  // address sequence
  assign last_address = descending ? (address == '0) : (address == AddressLast);
  assign step_done = !two_op || second_op;
  assign element_next = element + 3'd1;
  assign descending_next = (element_next == ElementDownZero) || (element_next == ElementDownOne);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PhaseIdle;
      wait_count <= '0;
      element <= ElementWrite;
      background <= 1'b0;
      second_op <= 1'b0;
      address <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        PhaseIdle: begin
          if (start) begin
            phase <= PhaseLead;
            wait_count <= LeadCount;
            element <= check ? ElementCheck : ElementWrite;
            background <= 1'b0;
            second_op <= 1'b0;
            address <= '0;
          end
        end

        PhaseLead: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == '0) begin
            phase <= PhaseOpen;
            wait_count <= OpenCount;
          end
        end

        PhaseOpen: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == '0) begin
            if (march || check) begin
              phase <= PhaseRun;
            end else begin
              phase <= PhaseClose;
            end
          end
        end

        PhaseRun: begin
          if (!step_done) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              if (descending) begin
                address <= address - 1'b1;
              end else begin
                address <= address + 1'b1;
              end
            end else if (element == ElementCheck) begin
              if (march) begin
                element <= ElementWrite;
                address <= '0;
              end else begin
                phase <= PhaseClose;
              end
            end else if (element == ElementRead) begin
              if (!background) begin
                element <= ElementWrite;
                background <= 1'b1;
                address <= '0;
              end else begin
                phase <= PhaseClose;
              end
            end else begin
              element <= element_next;
              address <= descending_next ? AddressLast : '0;
            end
          end
        end

        PhaseClose: begin
          phase <= PhaseTail;
          wait_count <= TailCount;
        end

        PhaseTail: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == '0) begin
            phase <= PhaseIdle;
            done <= 1'b1;
          end
        end

        default: begin
          phase <= PhaseIdle;
        end
      endcase
    end
  end

  // sram bist pins
  // BIST_MEN is held low for a cycle on each side of every BIST_EN change,
  // as the macro requires, while the parent holds the functional enable low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_mem_en <= 1'b0;
      bist_write_en <= 1'b0;
      bist_read_en <= 1'b0;
      bist_addr <= '0;
      data_q <= '0;
    end else begin
      bist_en <= (phase == PhaseOpen) || (phase == PhaseRun) || (phase == PhaseClose);
      bist_mem_en <= (phase == PhaseRun);
      bist_write_en <= (phase == PhaseRun) && op_write;
      bist_read_en <= (phase == PhaseRun) && !op_write;
      bist_addr <= address;
      data_q <= {data_odd, data_even};
    end
  end

  // on reads the data pins carry the expected word
  assign bist_wdata = {(DataWidth / 2){data_q}};

  // read pipeline
  // DOUT goes straight into the capture register with no enable, because
  // clock to DOUT leaves little of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending1 <= 1'b0;
      read_pending2 <= 1'b0;
      expected1 <= '0;
      expected2 <= '0;
      captured <= '0;
      fail <= 1'b0;
    end else begin
      read_pending1 <= bist_mem_en && bist_read_en;
      expected1 <= data_q;
      read_pending2 <= read_pending1;
      expected2 <= expected1;
      captured <= rdata;
      if (read_pending2 && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  // compare
  assign expected_word = {(DataWidth / 2){expected2}};
  assign mismatch = |(captured ^ expected_word);

endmodule
