`timescale 1ns/1ps

module slice_mbist_tb;

  localparam int ResetCycles = 8;
  localparam int ClearCycles = 400;
  localparam int LeadCycles = 20;
  localparam int TimeoutCycles = 15000;
  localparam int HoldCycles = 50;

  logic        clk_core = 1'b0;
  logic        clock_run = 1'b1;
  logic        rst_core_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        mbist_start = 1'b0;
  logic        nco_ready = 1'b1;
  logic        dump_ready;
  logic        nco_valid;
  logic [61:0] nco_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        mbist_done;
  logic [2:0]  mbist_fail;
  logic [1:0]  scan_out;

  real         period_ns = 8.333;
  bit          watch = 1'b0;
  bit          started = 1'b0;
  int          cycle = 0;
  int          start_cycle = 0;
  int          done_cycle = 0;
  int          unknown = 0;
  int          errors = 0;

  // core clock, stopped low while test_mode changes
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = clock_run ? ~clk_core : 1'b0;
  end

  // the slice's ports as trk_top holds them in mbist mode
  trk_slice dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .dump_valid  (1'b0),
    .dump_ready  (dump_ready),
    .dump_data   (55'd0),
    .nco_valid   (nco_valid),
    .nco_ready   (nco_ready),
    .nco_data    (nco_data),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (10'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // control outputs known after reset
  wire [6:0] control = {mbist_done, mbist_fail, dump_ready, nco_valid, cfg_ack};

  always @(posedge clk_core) begin
    cycle++;
    if (watch && $isunknown(control)) begin
      unknown++;
      if (unknown <= 4)
        $display("unknown output at cycle %0d: mbist_done %b, mbist_fail %b, dump_ready %b, nco_valid %b, cfg_ack %b",
                 cycle, mbist_done, mbist_fail, dump_ready, nco_valid, cfg_ack);
    end
    if (started && mbist_done === 1'b1 && done_cycle == 0)
      done_cycle = cycle;
  end

  task automatic error(input string text);
    errors++;
    $display("error: %s", text);
  endtask

  initial begin
    // functional reset, then the state SRAM clear
    repeat (ResetCycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    watch = 1'b1;
    repeat (ClearCycles) @(negedge clk_core);
    if (mbist_done !== 1'b0 || mbist_fail !== 3'b000)
      error($sformatf("mbist_done %b and mbist_fail %b before the start", mbist_done, mbist_fail));

    // mbist mode
    clock_run = 1'b0;
    #(2.0 * period_ns);
    test_mode = 1'b1;
    #(2.0 * period_ns);
    clock_run = 1'b1;
    repeat (LeadCycles) @(negedge clk_core);

    // start held until the next reset, as trk_mbist_ctrl does
    mbist_start = 1'b1;
    nco_ready = 1'b0;
    started = 1'b1;
    start_cycle = cycle;
    while (done_cycle == 0 && cycle - start_cycle < TimeoutCycles)
      @(negedge clk_core);

    if (done_cycle == 0) begin
      error($sformatf("mbist_done did not rise within %0d cycles of the start", TimeoutCycles));
    end else begin
      repeat (HoldCycles) begin
        @(negedge clk_core);
        if (mbist_done !== 1'b1)
          error("mbist_done fell before the next reset");
      end
      $display("mbist_done %0d cycles after the start, mbist_fail %b (state, bank odd, bank even)",
               done_cycle - start_cycle, mbist_fail);
      if (mbist_fail !== 3'b000)
        error($sformatf("mbist_fail %b", mbist_fail));
    end

    $display("%0d cycles with an unknown control output", unknown);
    if (unknown != 0)
      errors++;
    if (errors == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL");
    $finish;
  end

endmodule
