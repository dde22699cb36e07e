module trk_top
  import trk_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  input  logic                   dump_valid,
  output logic                   dump_ready,
  input  logic [DumpWidth-1:0]   dump_data,

  output logic                   nco_valid,
  input  logic                   nco_ready,
  output logic [NcoWidth-1:0]    nco_data,

  input  logic                   clk_fab,
  input  logic                   rst_fab_n,

  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [9:0]             scan_in,
  output logic [9:0]             scan_out,

  input  logic                   tap_tck,
  input  logic                   tap_trst_n,
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo
);

  logic                                        rst_core_sync_n;
  logic                                        rst_fab_sync_n;

  logic [NumSlices-1:0]                        slice_dump_valid;
  logic [NumSlices-1:0]                        slice_dump_ready;
  logic [NumSlices-1:0][SliceDumpWidth-1:0]    slice_dump_data;
  logic [NumSlices-1:0]                        slice_nco_valid;
  logic [NumSlices-1:0]                        slice_nco_ready;
  logic [NumSlices-1:0][SliceNcoWidth-1:0]     slice_nco_data;
  logic [NumSlices-1:0]                        cfg_req;
  logic [NumSlices-1:0]                        cfg_we;
  logic [NumSlices-1:0][9:0]                   cfg_addr;
  logic [NumSlices-1:0][31:0]                  cfg_wdata;
  logic [NumSlices-1:0]                        cfg_ack;
  logic [NumSlices-1:0][31:0]                  cfg_rdata;
  logic [NumSlices-1:0]                        slice_mbist_start;
  logic [NumSlices-1:0]                        slice_mbist_done;
  logic [NumSlices-1:0][2:0]                   slice_mbist_fail;

  logic                                        mbist_active;
  logic                                        mbist_done;
  logic                                        mbist_running;
  logic [13:0]                                 mbist_fail;
  logic                                        mbist_start;

  logic                                        core_start;
  logic                                        core_we;
  logic [12:0]                                 core_addr;
  logic [31:0]                                 core_wdata;
  logic                                        core_usable;
  logic                                        core_done;
  logic                                        core_error;
  logic [31:0]                                 core_rdata;

  logic                                        reg_valid;
  logic                                        reg_we;
  logic [1:0]                                  reg_index;
  logic [31:0]                                 reg_wdata;
  logic [31:0]                                 reg_rdata;
  logic                                        snap_cfg_start;
  logic [1:0]                                  snap_cfg_slice;
  logic [9:0]                                  snap_cfg_addr;
  logic                                        snap_cfg_done;
  logic [31:0]                                 snap_cfg_rdata;

  logic [1:0]                                  buffer_write_en;
  logic [8:0]                                  buffer_addr;
  logic [31:0]                                 buffer_wdata;
  logic [1:0]                                  snap_read_en;
  logic [8:0]                                  snap_read_addr;
  logic [1:0]                                  readable;
  logic [1:0]                                  release_buffer;
  logic                                        core_ready_fab;
  logic                                        fab_ready;
  logic                                        clk_snap_read;
  logic [1:0]                                  scan_in_unused;

  logic                                        snap0_a_bist_en;
  logic                                        snap0_a_bist_mem_en;
  logic                                        snap0_a_bist_write_en;
  logic                                        snap0_a_bist_read_en;
  logic [8:0]                                  snap0_a_bist_addr;
  logic [31:0]                                 snap0_a_bist_wdata;
  logic [31:0]                                 snap0_a_rdata;
  logic                                        snap0_b_bist_en;
  logic                                        snap0_b_bist_mem_en;
  logic                                        snap0_b_bist_write_en;
  logic                                        snap0_b_bist_read_en;
  logic [8:0]                                  snap0_b_bist_addr;
  logic [31:0]                                 snap0_b_bist_wdata;
  logic [31:0]                                 snap0_b_rdata;
  logic                                        snap1_a_bist_en;
  logic                                        snap1_a_bist_mem_en;
  logic                                        snap1_a_bist_write_en;
  logic                                        snap1_a_bist_read_en;
  logic [8:0]                                  snap1_a_bist_addr;
  logic [31:0]                                 snap1_a_bist_wdata;
  logic [31:0]                                 snap1_a_rdata;
  logic                                        snap1_b_bist_en;
  logic                                        snap1_b_bist_mem_en;
  logic                                        snap1_b_bist_write_en;
  logic                                        snap1_b_bist_read_en;
  logic [8:0]                                  snap1_b_bist_addr;
  logic [31:0]                                 snap1_b_bist_wdata;
  logic [31:0]                                 snap1_b_rdata;

  // resets
  trk_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  trk_reset_sync u_rst_fab_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fab_sync_n)
  );

  // streams
  trk_dump_dist u_dump_dist (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .mbist_active     (mbist_active),
    .dump_valid       (dump_valid),
    .dump_ready       (dump_ready),
    .dump_data        (dump_data),
    .slice_dump_valid (slice_dump_valid),
    .slice_dump_ready (slice_dump_ready),
    .slice_dump_data  (slice_dump_data)
  );

  trk_nco_merge u_nco_merge (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .mbist_active    (mbist_active),
    .slice_nco_valid (slice_nco_valid),
    .slice_nco_ready (slice_nco_ready),
    .slice_nco_data  (slice_nco_data),
    .nco_valid       (nco_valid),
    .nco_ready       (nco_ready),
    .nco_data        (nco_data)
  );

  // slices
  trk_slice u_slice_0 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .dump_valid  (slice_dump_valid[0]),
    .dump_ready  (slice_dump_ready[0]),
    .dump_data   (slice_dump_data[0]),
    .nco_valid   (slice_nco_valid[0]),
    .nco_ready   (slice_nco_ready[0]),
    .nco_data    (slice_nco_data[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_we      (cfg_we[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .mbist_start (slice_mbist_start[0]),
    .mbist_done  (slice_mbist_done[0]),
    .mbist_fail  (slice_mbist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  trk_slice u_slice_1 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .dump_valid  (slice_dump_valid[1]),
    .dump_ready  (slice_dump_ready[1]),
    .dump_data   (slice_dump_data[1]),
    .nco_valid   (slice_nco_valid[1]),
    .nco_ready   (slice_nco_ready[1]),
    .nco_data    (slice_nco_data[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_we      (cfg_we[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .mbist_start (slice_mbist_start[1]),
    .mbist_done  (slice_mbist_done[1]),
    .mbist_fail  (slice_mbist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  trk_slice u_slice_2 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .dump_valid  (slice_dump_valid[2]),
    .dump_ready  (slice_dump_ready[2]),
    .dump_data   (slice_dump_data[2]),
    .nco_valid   (slice_nco_valid[2]),
    .nco_ready   (slice_nco_ready[2]),
    .nco_data    (slice_nco_data[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_we      (cfg_we[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .mbist_start (slice_mbist_start[2]),
    .mbist_done  (slice_mbist_done[2]),
    .mbist_fail  (slice_mbist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  trk_slice u_slice_3 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .dump_valid  (slice_dump_valid[3]),
    .dump_ready  (slice_dump_ready[3]),
    .dump_data   (slice_dump_data[3]),
    .nco_valid   (slice_nco_valid[3]),
    .nco_ready   (slice_nco_ready[3]),
    .nco_data    (slice_nco_data[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_we      (cfg_we[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .mbist_start (slice_mbist_start[3]),
    .mbist_done  (slice_mbist_done[3]),
    .mbist_fail  (slice_mbist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // the top's own chains are stitched at scan insertion
  assign scan_out[9:8] = 2'b00;
  assign scan_in_unused = scan_in[9:8];

  // register access
  trk_ahb_regs u_ahb_regs (
    .clk            (clk_fab),
    .rst_n          (rst_fab_sync_n),
    .test_mode      (test_mode),
    .mbist_active   (mbist_active),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .snap_read_en   (snap_read_en),
    .snap_read_addr (snap_read_addr),
    .snap_rdata_0   (snap0_b_rdata),
    .snap_rdata_1   (snap1_b_rdata),
    .readable       (readable),
    .release_buffer (release_buffer),
    .core_ready     (core_ready_fab),
    .fab_ready      (fab_ready),
    .core_start     (core_start),
    .core_we        (core_we),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_usable    (core_usable),
    .core_done      (core_done),
    .core_error     (core_error),
    .core_rdata     (core_rdata)
  );

  trk_cfg_bridge u_cfg_bridge (
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_sync_n),
    .fab_start       (core_start),
    .fab_we          (core_we),
    .fab_addr        (core_addr),
    .fab_wdata       (core_wdata),
    .fab_core_usable (core_usable),
    .fab_done        (core_done),
    .fab_error       (core_error),
    .fab_rdata       (core_rdata),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .mbist_active    (mbist_active),
    .reg_valid       (reg_valid),
    .reg_we          (reg_we),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .snap_cfg_start  (snap_cfg_start),
    .snap_cfg_slice  (snap_cfg_slice),
    .snap_cfg_addr   (snap_cfg_addr),
    .snap_cfg_done   (snap_cfg_done),
    .snap_cfg_rdata  (snap_cfg_rdata),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // snapshot
  trk_snapshot u_snapshot (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .mbist_active    (mbist_active),
    .reg_valid       (reg_valid),
    .reg_we          (reg_we),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .snap_cfg_start  (snap_cfg_start),
    .snap_cfg_slice  (snap_cfg_slice),
    .snap_cfg_addr   (snap_cfg_addr),
    .snap_cfg_done   (snap_cfg_done),
    .snap_cfg_rdata  (snap_cfg_rdata),
    .buffer_write_en (buffer_write_en),
    .buffer_addr     (buffer_addr),
    .buffer_wdata    (buffer_wdata),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_sync_n),
    .release_buffer  (release_buffer),
    .readable        (readable),
    .core_ready_fab  (core_ready_fab),
    .fab_ready       (fab_ready)
  );

  // port b runs on clk_core in test mode so that mbist reads it at speed
  trk_clock_mux u_snap_clk_mux (
    .clk_func  (clk_fab),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_snap_read)
  );

  trk_sram_2p_512x32 u_snap_0 (
    .clk_a           (clk_core),
    .a_mem_en        (buffer_write_en[0]),
    .a_write_en      (buffer_write_en[0]),
    .a_read_en       (1'b0),
    .a_addr          (buffer_addr),
    .a_wdata         (buffer_wdata),
    .a_rdata         (snap0_a_rdata),
    .a_bist_en       (snap0_a_bist_en),
    .a_bist_mem_en   (snap0_a_bist_mem_en),
    .a_bist_write_en (snap0_a_bist_write_en),
    .a_bist_read_en  (snap0_a_bist_read_en),
    .a_bist_addr     (snap0_a_bist_addr),
    .a_bist_wdata    (snap0_a_bist_wdata),
    .clk_b           (clk_snap_read),
    .b_mem_en        (snap_read_en[0]),
    .b_write_en      (1'b0),
    .b_read_en       (snap_read_en[0]),
    .b_addr          (snap_read_addr),
    .b_wdata         (32'd0),
    .b_rdata         (snap0_b_rdata),
    .b_bist_en       (snap0_b_bist_en),
    .b_bist_mem_en   (snap0_b_bist_mem_en),
    .b_bist_write_en (snap0_b_bist_write_en),
    .b_bist_read_en  (snap0_b_bist_read_en),
    .b_bist_addr     (snap0_b_bist_addr),
    .b_bist_wdata    (snap0_b_bist_wdata)
  );

  trk_sram_2p_512x32 u_snap_1 (
    .clk_a           (clk_core),
    .a_mem_en        (buffer_write_en[1]),
    .a_write_en      (buffer_write_en[1]),
    .a_read_en       (1'b0),
    .a_addr          (buffer_addr),
    .a_wdata         (buffer_wdata),
    .a_rdata         (snap1_a_rdata),
    .a_bist_en       (snap1_a_bist_en),
    .a_bist_mem_en   (snap1_a_bist_mem_en),
    .a_bist_write_en (snap1_a_bist_write_en),
    .a_bist_read_en  (snap1_a_bist_read_en),
    .a_bist_addr     (snap1_a_bist_addr),
    .a_bist_wdata    (snap1_a_bist_wdata),
    .clk_b           (clk_snap_read),
    .b_mem_en        (snap_read_en[1]),
    .b_write_en      (1'b0),
    .b_read_en       (snap_read_en[1]),
    .b_addr          (snap_read_addr),
    .b_wdata         (32'd0),
    .b_rdata         (snap1_b_rdata),
    .b_bist_en       (snap1_b_bist_en),
    .b_bist_mem_en   (snap1_b_bist_mem_en),
    .b_bist_write_en (snap1_b_bist_write_en),
    .b_bist_read_en  (snap1_b_bist_read_en),
    .b_bist_addr     (snap1_b_bist_addr),
    .b_bist_wdata    (snap1_b_bist_wdata)
  );

  // test
  trk_mbist_ctrl u_mbist_ctrl (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .start_request         (mbist_start),
    .slice_start           (slice_mbist_start),
    .slice_done            (slice_mbist_done),
    .slice_fail            (slice_mbist_fail),
    .snap0_a_bist_en       (snap0_a_bist_en),
    .snap0_a_bist_mem_en   (snap0_a_bist_mem_en),
    .snap0_a_bist_write_en (snap0_a_bist_write_en),
    .snap0_a_bist_read_en  (snap0_a_bist_read_en),
    .snap0_a_bist_addr     (snap0_a_bist_addr),
    .snap0_a_bist_wdata    (snap0_a_bist_wdata),
    .snap0_a_rdata         (snap0_a_rdata),
    .snap0_b_bist_en       (snap0_b_bist_en),
    .snap0_b_bist_mem_en   (snap0_b_bist_mem_en),
    .snap0_b_bist_write_en (snap0_b_bist_write_en),
    .snap0_b_bist_read_en  (snap0_b_bist_read_en),
    .snap0_b_bist_addr     (snap0_b_bist_addr),
    .snap0_b_bist_wdata    (snap0_b_bist_wdata),
    .snap0_b_rdata         (snap0_b_rdata),
    .snap1_a_bist_en       (snap1_a_bist_en),
    .snap1_a_bist_mem_en   (snap1_a_bist_mem_en),
    .snap1_a_bist_write_en (snap1_a_bist_write_en),
    .snap1_a_bist_read_en  (snap1_a_bist_read_en),
    .snap1_a_bist_addr     (snap1_a_bist_addr),
    .snap1_a_bist_wdata    (snap1_a_bist_wdata),
    .snap1_a_rdata         (snap1_a_rdata),
    .snap1_b_bist_en       (snap1_b_bist_en),
    .snap1_b_bist_mem_en   (snap1_b_bist_mem_en),
    .snap1_b_bist_write_en (snap1_b_bist_write_en),
    .snap1_b_bist_read_en  (snap1_b_bist_read_en),
    .snap1_b_bist_addr     (snap1_b_bist_addr),
    .snap1_b_bist_wdata    (snap1_b_bist_wdata),
    .snap1_b_rdata         (snap1_b_rdata),
    .active                (mbist_active),
    .done                  (mbist_done),
    .running               (mbist_running),
    .fail                  (mbist_fail)
  );

  trk_tap u_tap (
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .test_mode     (test_mode),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running),
    .mbist_fail    (mbist_fail)
  );

endmodule
