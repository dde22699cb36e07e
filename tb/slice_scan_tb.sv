`timescale 1ns/1ps

module slice_scan_tb;

  logic       clk_core = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic       done;
  logic       failed;
  logic       dump_ready;
  logic       nco_valid;
  logic [61:0] nco_data;
  logic       cfg_ack;
  logic [31:0] cfg_rdata;
  logic       mbist_done;
  logic [2:0] mbist_fail;

  // tester clock at 25 MHz
  always #20.0 clk_core = ~clk_core;

  // reset held released, shift mode
  trk_slice dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .dump_valid  (1'b0),
    .dump_ready  (dump_ready),
    .dump_data   (55'd0),
    .nco_valid   (nco_valid),
    .nco_ready   (1'b1),
    .nco_data    (nco_data),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (10'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift #(.Chains(2)) u_shift (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failed   (failed)
  );

  initial begin
    wait (done);
    #1;
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
