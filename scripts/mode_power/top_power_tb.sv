`timescale 1ns/1ps

module top_power_tb;

  localparam logic [15:0] AddrStatus = 16'h0004;
  localparam int AhbTimeout = 2000;
  localparam int ReadyPolls = 400;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        dump_ready;
  logic        nco_valid;
  logic [63:0] nco_data;
  logic        clk_fab = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_out;
  logic        tap_tck = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;

  // no dumps, NCO words always taken, scan off
  trk_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .dump_valid    (1'b0),
    .dump_ready    (dump_ready),
    .dump_data     (57'd0),
    .nco_valid     (nco_valid),
    .nco_ready     (1'b1),
    .nco_data      (nco_data),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (10'd0),
    .scan_out      (scan_out),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo)
  );

  // clocks, with the phases of the top-level testbench
  bit clocks_held = 1'b0;

  initial begin
    #1.25;
    forever #4.1665 clk_core = clocks_held ? 1'b0 : ~clk_core;
  end

  initial begin
    #3.1;
    forever #8.3335 clk_fab = clocks_held ? 1'b0 : ~clk_fab;
  end

  initial begin
    #7.3;
    forever #20.0 tap_tck = ~tap_tck;
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  int errors = 0;

  task automatic error(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // AHB-Lite, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    waits = 0;
    do begin
      @(posedge clk_fab);
      waits++;
    end while (!ahb_hreadyout && waits < AhbTimeout);
    #0.5;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'd0;
    do begin
      @(posedge clk_fab);
      waits++;
    end while (!ahb_hreadyout && waits < AhbTimeout);
    read_data = ahb_hrdata;
    if (waits >= AhbTimeout)
      error($sformatf("AHB access to 0x%04h still waiting after %0d cycles", address, AhbTimeout));
    else if (ahb_hresp)
      error($sformatf("AHB %0s of 0x%04h ended with ERROR", write ? "write" : "read", address));
    #0.5;
    ahb_hwdata = 32'd0;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_transfer(1'b0, AddrStatus, 32'd0, status);
      polls++;
    end while (!(status[0] && status[6]) && polls < ReadyPolls);
    if (polls >= ReadyPolls)
      error($sformatf("core and fabric not ready, status 0x%08h", status));
  endtask

  // workload set-up words {address, data}
  logic [47:0] setup_words [0:4095];
  int setup_count = 0;

  task automatic run_setup();
    string path;
    logic [31:0] unused;
    if (!$value$plusargs("setup=%s", path) || !$value$plusargs("setup_count=%d", setup_count)) begin
      error("no +setup=PATH and +setup_count=N given");
      return;
    end
    $readmemh(path, setup_words, 0, setup_count - 1);
    for (int i = 0; i < setup_count; i++)
      ahb_transfer(1'b1, setup_words[i][47:32], setup_words[i][31:0], unused);
    $display("%0d set-up writes done at core cycle %0d", setup_count, core_cycle);
  endtask

  // TAP, from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic start_mbist();
    logic [31:0] value;
    bit tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_scan(1'b1, 4, 32'h8, value);
    tap_scan(1'b0, 1, 32'h1, value);
    $display("MBIST start at core cycle %0d", core_cycle);
    tap_scan(1'b1, 4, 32'h9, value);
    tap_scan(1'b0, 16, 32'h0, value);
    $display("MBIST_STATUS 0x%04h at core cycle %0d", value[15:0], core_cycle);
    if (value[1:0] != 2'b10)
      error($sformatf("MBIST not running after the start, MBIST_STATUS 0x%04h", value[15:0]));
  endtask

  // test_mode changes only with clk_core and clk_fab stopped low
  task automatic set_test_mode();
    clocks_held = 1'b1;
    #40.0;
    test_mode = 1'b1;
    #40.0;
    clocks_held = 1'b0;
  endtask

  // activity window of the top and slice 0
  task automatic record_window(input int settle_cycles, input int window_cycles);
    string file;
    realtime from;
    if (!$value$plusargs("vcd=%s", file))
      file = "activity.vcd";
    repeat (settle_cycles) @(posedge clk_core);
    #2.0;
    from = $realtime;
    $dumpfile(file);
    $dumpvars(1, top_power_tb.dut, top_power_tb.dut.u_slice_0);
    repeat (window_cycles) @(posedge clk_core);
    #2.0;
    $display("WINDOW %.3f ns from %.3f ns, %0d core cycles", $realtime - from, from, window_cycles);
  endtask

  initial begin
    bit mbist;
    int settle_cycles;
    int window_cycles;
    settle_cycles = 400;
    window_cycles = 4000;
    mbist = $test$plusargs("mbist");
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    // resets, released in the order of the top-level testbench
    repeat (4) @(posedge clk_fab);
    #3.7;
    rst_fab_n = 1'b1;
    #5.3;
    rst_core_n = 1'b1;
    #11.0;
    tap_trst_n = 1'b1;
    wait_ready();

    if (mbist) begin
      set_test_mode();
      repeat (16) @(posedge clk_core);
      start_mbist();
    end else begin
      run_setup();
    end

    if (errors == 0)
      record_window(settle_cycles, window_cycles);
    $display("%0s: %0d errors", mbist ? "mbist" : "idle", errors);
    if (errors == 0)
      $display("POWER BENCH PASS");
    else
      $display("POWER BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("ERROR: watchdog at %0t", $time);
    $display("POWER BENCH FAIL");
    $finish;
  end

endmodule
