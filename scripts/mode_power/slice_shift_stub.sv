`timescale 1ns/1ps

// Stands in for trk_slice in the top's scan shift run. Each chain is a delay
// line of the real chain's length and parity, so the top's chains through
// the slices still compare, and every registered output takes a random
// value each cycle, as a scan flop does while shifting random data.
module trk_slice (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        dump_valid,
  output logic        dump_ready,
  input  logic [54:0] dump_data,
  output logic        nco_valid,
  input  logic        nco_ready,
  output logic [61:0] nco_data,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [2:0]  mbist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int MaxLength = 16384;

  logic line0 [MaxLength];
  logic line1 [MaxLength];
  int   length0;
  int   length1;
  bit   parity0;
  bit   parity1;
  int   position0;
  int   position1;

  initial begin
    int value;
    length0 = 2;
    length1 = 2;
    value = 0;
    void'($value$plusargs("slice_length0=%d", length0));
    void'($value$plusargs("slice_length1=%d", length1));
    void'($value$plusargs("slice_parity0=%d", value));
    parity0 = value[0];
    value = 0;
    void'($value$plusargs("slice_parity1=%d", value));
    parity1 = value[0];
    position0 = 0;
    position1 = 0;
  end

  // one stage is the output register itself
  always @(posedge clk_core) begin
    scan_out[0] <= #0.1 line0[position0] ^ parity0;
    scan_out[1] <= #0.1 line1[position1] ^ parity1;
    line0[position0] = scan_in[0];
    line1[position1] = scan_in[1];
    position0 = (position0 + 1) % (length0 - 1);
    position1 = (position1 + 1) % (length1 - 1);
    dump_ready <= #0.1 $urandom;
    nco_valid <= #0.1 $urandom;
    nco_data <= #0.1 {$urandom, $urandom};
    cfg_ack <= #0.1 $urandom;
    cfg_rdata <= #0.1 $urandom;
    mbist_done <= #0.1 $urandom;
    mbist_fail <= #0.1 $urandom;
  end

endmodule
