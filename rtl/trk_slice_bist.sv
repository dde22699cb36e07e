module trk_slice_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        active,
  output logic        done,
  output logic [2:0]  fail,

  output logic        even_bist_en,
  output logic        even_bist_mem_en,
  output logic        even_bist_write_en,
  output logic        even_bist_read_en,
  output logic [8:0]  even_bist_addr,
  output logic [63:0] even_bist_wdata,
  input  logic [63:0] even_rdata,

  output logic        odd_bist_en,
  output logic        odd_bist_mem_en,
  output logic        odd_bist_write_en,
  output logic        odd_bist_read_en,
  output logic [8:0]  odd_bist_addr,
  output logic [63:0] odd_bist_wdata,
  input  logic [63:0] odd_rdata,

  output logic        state_bist_en,
  output logic        state_bist_mem_en,
  output logic        state_bist_write_en,
  output logic        state_bist_read_en,
  output logic [7:0]  state_bist_addr,
  output logic [31:0] state_bist_wdata,
  input  logic [31:0] state_rdata
);

  localparam int LeadCycles = 4;

  logic launched;
  logic launch;
  logic [2:0] engine_done;
  logic [2:0] finished;

  // one run per reset
  assign launch = start && !launched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
      finished <= '0;
    end else begin
      if (launch) begin
        launched <= 1'b1;
        active <= 1'b1;
      end

      finished <= finished | engine_done;

      if (active && (finished == 3'b111)) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // engines
  trk_mbist_engine #(
    .AddrWidth  (9),
    .DataWidth  (64),
    .LeadCycles (LeadCycles)
  ) u_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (launch),
    .check         (1'b0),
    .march         (1'b1),
    .done          (engine_done[0]),
    .fail          (fail[0]),
    .bist_en       (even_bist_en),
    .bist_mem_en   (even_bist_mem_en),
    .bist_write_en (even_bist_write_en),
    .bist_read_en  (even_bist_read_en),
    .bist_addr     (even_bist_addr),
    .bist_wdata    (even_bist_wdata),
    .rdata         (even_rdata)
  );

  trk_mbist_engine #(
    .AddrWidth  (9),
    .DataWidth  (64),
    .LeadCycles (LeadCycles)
  ) u_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (launch),
    .check         (1'b0),
    .march         (1'b1),
    .done          (engine_done[1]),
    .fail          (fail[1]),
    .bist_en       (odd_bist_en),
    .bist_mem_en   (odd_bist_mem_en),
    .bist_write_en (odd_bist_write_en),
    .bist_read_en  (odd_bist_read_en),
    .bist_addr     (odd_bist_addr),
    .bist_wdata    (odd_bist_wdata),
    .rdata         (odd_rdata)
  );

  trk_mbist_engine #(
    .AddrWidth  (8),
    .DataWidth  (32),
    .LeadCycles (LeadCycles)
  ) u_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (launch),
    .check         (1'b0),
    .march         (1'b1),
    .done          (engine_done[2]),
    .fail          (fail[2]),
    .bist_en       (state_bist_en),
    .bist_mem_en   (state_bist_mem_en),
    .bist_write_en (state_bist_write_en),
    .bist_read_en  (state_bist_read_en),
    .bist_addr     (state_bist_addr),
    .bist_wdata    (state_bist_wdata),
    .rdata         (state_rdata)
  );

endmodule
