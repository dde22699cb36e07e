`timescale 1ns/1ps

module reset_x_tb;

  localparam int Outputs = 5;
  localparam int IdleCycles = 600;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        tap_tck = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        tap_trst_n = 1'b1;
  logic        tap_tms = 1'b1;
  logic        dump_ready;
  logic        nco_valid;
  logic [63:0] nco_data;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [9:0]  scan_out;
  logic        tap_tdo;

  // free-running clocks from unrelated phases
  initial begin
    #1.25;
    forever #4.1665 clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #8.3335 clk_fab = ~clk_fab;
  end

  initial begin
    #7.3;
    forever #20.0 tap_tck = ~tap_tck;
  end

  // idle inputs, with the bus ready following this slave as in a one-slave system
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
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo)
  );

  // control outputs and their domains: 0 core, 1 fabric, 2 TAP
  wire [Outputs-1:0] control = {tap_tdo, ahb_hresp, ahb_hreadyout, nco_valid, dump_ready};
  int                domain [Outputs];
  bit                quiet_in_reset [Outputs];
  string             name [Outputs];
  string             clock_name [3];
  int                samples [Outputs];
  int                unknown [Outputs];
  int                wrong [Outputs];

  initial begin
    name[0] = "dump_ready";
    name[1] = "nco_valid";
    name[2] = "ahb_hreadyout";
    name[3] = "ahb_hresp";
    name[4] = "tap_tdo";
    domain[0] = 0;
    domain[1] = 0;
    domain[2] = 1;
    domain[3] = 1;
    domain[4] = 2;
    quiet_in_reset[0] = 1'b1;
    quiet_in_reset[1] = 1'b1;
    quiet_in_reset[2] = 1'b1;
    quiet_in_reset[3] = 1'b0;
    quiet_in_reset[4] = 1'b0;
    clock_name[0] = "clk_core";
    clock_name[1] = "clk_fab";
    clock_name[2] = "tap_tck";
    for (int index = 0; index < Outputs; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      wrong[index] = 0;
    end
  end

  // rising edges of each clock since its reset pin was released. The
  // synchronizer releases on the second, so outputs are held known from
  // the third on.
  wire [2:0] reset_pin = {tap_trst_n, rst_fab_n, rst_core_n};
  int        edges [3];
  bit        released [3];
  realtime   released_at [3];
  realtime   known_from [3];
  realtime   asserted_at [3];

  initial
    for (int index = 0; index < 3; index++) begin
      edges[index] = 0;
      released[index] = 1'b0;
      known_from[index] = 0.0;
    end

  task automatic count_edge(input int index);
    if (released[index]) begin
      edges[index]++;
      if (edges[index] == 3)
        known_from[index] = $realtime;
    end
  endtask

  always @(posedge clk_core) count_edge(0);
  always @(posedge clk_fab) count_edge(1);
  always @(posedge tap_tck) count_edge(2);

  // sample every nanosecond
  initial begin
    #0.5;
    forever begin
      for (int index = 0; index < Outputs; index++) begin
        int owner;
        owner = domain[index];
        if (!reset_pin[owner] && $realtime > asserted_at[owner] + 1.0 && quiet_in_reset[index]
            && control[index] !== 1'b0) begin
          wrong[index]++;
          if (wrong[index] <= 3)
            $display("in reset %0s is %b at %0.1f ns", name[index], control[index], $realtime);
        end
        if (released[owner] && edges[owner] >= 3) begin
          samples[index]++;
          if ($isunknown(control[index])) begin
            unknown[index]++;
            if (unknown[index] <= 3)
              $display("unknown %0s is %b at %0.1f ns", name[index], control[index], $realtime);
          end
        end
      end
      #1.0;
    end
  end

  // dump_ready rises once the slices have cleared their state SRAMs
  realtime ready_at = 0.0;
  always @(posedge dump_ready)
    if (released[0] && ready_at == 0.0)
      ready_at = $realtime;

  // every flop starts unknown, then the resets are asserted and released with the clocks running
  initial begin
    bit failed;
    #100.0;
    rst_core_n = 1'b0;
    asserted_at[0] = $realtime;
    #3.7;
    rst_fab_n = 1'b0;
    asserted_at[1] = $realtime;
    #2.4;
    tap_trst_n = 1'b0;
    asserted_at[2] = $realtime;
    #244.2;
    rst_core_n = 1'b1;
    released[0] = 1'b1;
    released_at[0] = $realtime;
    #11.6;
    rst_fab_n = 1'b1;
    released[1] = 1'b1;
    released_at[1] = $realtime;
    #15.8;
    tap_trst_n = 1'b1;
    released[2] = 1'b1;
    released_at[2] = $realtime;
    repeat (3) @(posedge tap_tck);
    tap_tms = 1'b0;
    repeat (IdleCycles) @(posedge clk_core);
    #1.0;

    failed = 1'b0;
    for (int index = 0; index < 3; index++)
      $display("release %0s: pin at %0.1f ns, outputs held known from %0.1f ns", clock_name[index],
               released_at[index], known_from[index]);
    if (ready_at > 0.0)
      $display("dump_ready rose at %0.1f ns, %0d core cycles after the pin release", ready_at,
               $rtoi((ready_at - released_at[0]) / 8.333));
    else
      $display("dump_ready stayed low after the release");
    for (int index = 0; index < Outputs; index++) begin
      $display("output %0s (%0s): known from %0.1f ns, %0d samples, %0d unknown, %0d wrong in reset", name[index],
               clock_name[domain[index]], known_from[domain[index]], samples[index], unknown[index], wrong[index]);
      if (samples[index] == 0 || unknown[index] != 0 || wrong[index] != 0)
        failed = 1'b1;
    end
    if (failed)
      $display("RESET FAIL");
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
