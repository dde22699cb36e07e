`timescale 1ns/1ps

module top_scan_tb;

  logic        clock = 1'b0;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic        done;
  logic        failed;
  logic        dump_ready;
  logic        nco_valid;
  logic [63:0] nco_data;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        tap_tdo;

  // one tester clock at 25 MHz on clk_core, clk_fab and tap_tck
  always #20.0 clock = ~clock;

  // resets held released, TAP in Test-Logic-Reset, shift mode
  trk_top dut (
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .dump_valid    (1'b0),
    .dump_ready    (dump_ready),
    .dump_data     (57'd0),
    .nco_valid     (nco_valid),
    .nco_ready     (1'b1),
    .nco_data      (nco_data),
    .clk_fab       (clock),
    .rst_fab_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tap_tck       (clock),
    .tap_trst_n    (1'b1),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo)
  );

  scan_shift #(.Chains(10)) u_shift (
    .clk      (clock),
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
