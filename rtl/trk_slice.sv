module trk_slice
  import trk_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  input  logic                      dump_valid,
  output logic                      dump_ready,
  input  logic [SliceDumpWidth-1:0] dump_data,

  output logic                      nco_valid,
  input  logic                      nco_ready,
  output logic [SliceNcoWidth-1:0]  nco_data,

  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [9:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic [2:0]                mbist_fail,

  input  logic                      scan_en,
  input  logic                      test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                scan_out
);

  logic rst_n;

  trk_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  // mbist port registers
  logic       bist_start;
  logic       bist_active;
  logic       bist_done;
  logic [2:0] bist_fail;
  logic       bist_stop;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      bist_start <= mbist_start;
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  // functional sram accesses stop from the cycle the start is seen, one
  // cycle ahead of any change of a bist enable
  assign bist_stop = bist_start || bist_active;

  // channel registers and status
  logic [15:0]       ch_l1_enable;
  logic [15:0]       ch_l5_enable;
  logic [15:0]       ch_l5_start;
  logic [15:0][4:0]  ch_sec_phase;
  logic [15:0][7:0]  ch_int_len;
  logic [15:0][15:0] ch_bin_step;
  logic [15:0][7:0]  ch_period;
  logic [15:0][4:0]  ch_sec_k;
  logic [15:0]       ch_epoch;
  logic [15:0]       ch_started;
  logic [15:0]       dll_pending;
  logic [15:0]       dll_pending_late;
  logic [4:0]        gain_kp;
  logic [4:0]        gain_ki;
  logic [4:0]        gain_kf;
  logic [4:0]        gain_kc;
  logic [4:0]        gain_k5;
  logic [4:0]        gain_kd;
  logic              clear_busy;

  // input split
  logic              prompt_valid;
  logic [3:0]        prompt_channel;
  logic signed [23:0] prompt_i;
  logic signed [23:0] prompt_q;
  logic              carrier_start;
  logic              tap_valid;
  logic              tap_ready;
  logic [3:0]        tap_channel;
  logic [1:0]        tap_tap;
  logic signed [23:0] tap_i;
  logic signed [23:0] tap_q;
  logic              pilot_valid;
  logic              pilot_ready;
  logic [3:0]        pilot_channel;
  logic [1:0]        pilot_tap;
  logic signed [23:0] pilot_i;
  logic signed [23:0] pilot_q;

  trk_slice_in u_in (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_data      (dump_data),
    .hold           (clear_busy || bist_stop),
    .ch_l1_enable   (ch_l1_enable),
    .ch_l5_enable   (ch_l5_enable),
    .prompt_valid   (prompt_valid),
    .prompt_ready   (carrier_start),
    .prompt_channel (prompt_channel),
    .prompt_i       (prompt_i),
    .prompt_q       (prompt_q),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_channel    (tap_channel),
    .tap_tap        (tap_tap),
    .tap_i          (tap_i),
    .tap_q          (tap_q),
    .pilot_valid    (pilot_valid),
    .pilot_ready    (pilot_ready),
    .pilot_channel  (pilot_channel),
    .pilot_tap      (pilot_tap),
    .pilot_i        (pilot_i),
    .pilot_q        (pilot_q),
    .scan_en        (scan_en)
  );

  // l5 pilot path
  logic               wiped_valid;
  logic               wiped_ready;
  logic [3:0]         wiped_channel;
  logic [1:0]         wiped_tap;
  logic signed [24:0] wiped_i;
  logic signed [24:0] wiped_q;
  logic [15:0]        wiped_theta;
  logic               wiped_epoch;
  logic               wiped_first;
  logic               wiped_bins_read;

  trk_wipe u_wipe (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .pilot_valid     (pilot_valid),
    .pilot_ready     (pilot_ready),
    .pilot_channel   (pilot_channel),
    .pilot_tap       (pilot_tap),
    .pilot_i         (pilot_i),
    .pilot_q         (pilot_q),
    .ch_l5_enable    (ch_l5_enable),
    .ch_l5_start     (ch_l5_start),
    .ch_sec_phase    (ch_sec_phase),
    .ch_int_len      (ch_int_len),
    .ch_bin_step     (ch_bin_step),
    .ch_period       (ch_period),
    .ch_sec_k        (ch_sec_k),
    .ch_epoch        (ch_epoch),
    .ch_started      (ch_started),
    .wiped_valid     (wiped_valid),
    .wiped_ready     (wiped_ready),
    .wiped_channel   (wiped_channel),
    .wiped_tap       (wiped_tap),
    .wiped_i         (wiped_i),
    .wiped_q         (wiped_q),
    .wiped_theta     (wiped_theta),
    .wiped_epoch     (wiped_epoch),
    .wiped_first     (wiped_first),
    .wiped_bins_read (wiped_bins_read)
  );

  logic              even_mem_en;
  logic              even_write_en;
  logic              even_read_en;
  logic [8:0]        even_addr;
  logic [63:0]       even_wdata;
  logic [63:0]       even_rdata;
  logic              odd_mem_en;
  logic              odd_write_en;
  logic              odd_read_en;
  logic [8:0]        odd_addr;
  logic [63:0]       odd_wdata;
  logic [63:0]       odd_rdata;
  logic              bins_valid;
  logic              bins_ready;
  logic [3:0]        bins_channel;
  logic [7:0][31:0]  bins_i;
  logic [7:0][31:0]  bins_q;
  // verilator lint_off UNUSEDSIGNAL
  logic              cohacc_busy;
  // verilator lint_on UNUSEDSIGNAL

  trk_cohacc u_cohacc (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .mbist_active    (bist_stop),
    .wiped_valid     (wiped_valid),
    .wiped_ready     (wiped_ready),
    .wiped_channel   (wiped_channel),
    .wiped_tap       (wiped_tap),
    .wiped_i         (wiped_i),
    .wiped_q         (wiped_q),
    .wiped_theta     (wiped_theta),
    .wiped_epoch     (wiped_epoch),
    .wiped_first     (wiped_first),
    .wiped_bins_read (wiped_bins_read),
    .even_mem_en     (even_mem_en),
    .even_write_en   (even_write_en),
    .even_read_en    (even_read_en),
    .even_addr       (even_addr),
    .even_wdata      (even_wdata),
    .even_rdata      (even_rdata),
    .odd_mem_en      (odd_mem_en),
    .odd_write_en    (odd_write_en),
    .odd_read_en     (odd_read_en),
    .odd_addr        (odd_addr),
    .odd_wdata       (odd_wdata),
    .odd_rdata       (odd_rdata),
    .bins_valid      (bins_valid),
    .bins_ready      (bins_ready),
    .bins_channel    (bins_channel),
    .bins_i          (bins_i),
    .bins_q          (bins_q),
    .busy            (cohacc_busy),
    .scan_en         (scan_en)
  );

  // discriminators
  logic [15:0]        prompt_scaled;
  logic [15:0]        arct_phase;
  logic               noise_valid;
  logic [3:0]         noise_channel;
  logic [15:0]        noise_scaled;
  logic               dll_valid;
  logic               dll_ready;
  logic [3:0]         dll_channel;
  logic signed [15:0] dll_error;
  logic               l5_valid;
  logic               l5_ready;
  logic [3:0]         l5_channel;
  logic signed [15:0] l5_error;

  trk_disc u_disc (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .carrier_start    (carrier_start),
    .prompt_i         (prompt_i),
    .prompt_q         (prompt_q),
    .prompt_scaled    (prompt_scaled),
    .arct_phase       (arct_phase),
    .tap_valid        (tap_valid),
    .tap_ready        (tap_ready),
    .tap_channel      (tap_channel),
    .tap_tap          (tap_tap),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .noise_valid      (noise_valid),
    .noise_channel    (noise_channel),
    .noise_scaled     (noise_scaled),
    .dll_valid        (dll_valid),
    .dll_ready        (dll_ready),
    .dll_channel      (dll_channel),
    .dll_error        (dll_error),
    .dll_pending      (dll_pending),
    .dll_pending_late (dll_pending_late),
    .bins_valid       (bins_valid),
    .bins_ready       (bins_ready),
    .bins_channel     (bins_channel),
    .bins_i           (bins_i),
    .bins_q           (bins_q),
    .l5_valid         (l5_valid),
    .l5_ready         (l5_ready),
    .l5_channel       (l5_channel),
    .l5_error         (l5_error),
    .scan_en          (scan_en)
  );

  // loop filters and state sram schedule
  logic                     bundle_room;
  logic                     carrier_valid;
  logic [3:0]               carrier_channel;
  logic [5:0]               carrier_seq;
  logic [WordWidth-1:0]     carrier_word;
  logic                     word_valid;
  logic                     word_ready;
  logic [SliceNcoWidth-1:0] word_data;
  logic                     cfg_mem_req;
  logic                     cfg_mem_we;
  logic [7:0]               cfg_mem_addr;
  logic [31:0]              cfg_mem_wdata;
  logic                     cfg_mem_grant;
  logic [31:0]              state_rdata;
  logic                     state_write;
  logic [7:0]               state_write_addr;
  logic                     state_mem_en;
  logic                     state_write_en;
  logic                     state_read_en;
  logic [7:0]               state_addr;
  logic [31:0]              state_wdata;
  logic [31:0]              state_mem_rdata;

  trk_loop u_loop (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .stop             (bist_stop),
    .clear_busy       (clear_busy),
    .prompt_valid     (prompt_valid),
    .prompt_channel   (prompt_channel),
    .bundle_room      (bundle_room),
    .carrier_start    (carrier_start),
    .prompt_scaled    (prompt_scaled),
    .arct_phase       (arct_phase),
    .gain_kp          (gain_kp),
    .gain_ki          (gain_ki),
    .gain_kf          (gain_kf),
    .gain_kc          (gain_kc),
    .gain_kd          (gain_kd),
    .gain_k5          (gain_k5),
    .noise_valid      (noise_valid),
    .noise_channel    (noise_channel),
    .noise_scaled     (noise_scaled),
    .dll_valid        (dll_valid),
    .dll_ready        (dll_ready),
    .dll_channel      (dll_channel),
    .dll_error        (dll_error),
    .l5_valid         (l5_valid),
    .l5_ready         (l5_ready),
    .l5_channel       (l5_channel),
    .l5_error         (l5_error),
    .carrier_valid    (carrier_valid),
    .carrier_channel  (carrier_channel),
    .carrier_seq      (carrier_seq),
    .carrier_word     (carrier_word),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .cfg_mem_req      (cfg_mem_req),
    .cfg_mem_we       (cfg_mem_we),
    .cfg_mem_addr     (cfg_mem_addr),
    .cfg_mem_wdata    (cfg_mem_wdata),
    .cfg_mem_grant    (cfg_mem_grant),
    .state_rdata      (state_rdata),
    .state_write      (state_write),
    .state_write_addr (state_write_addr),
    .mem_en           (state_mem_en),
    .mem_write_en     (state_write_en),
    .mem_read_en      (state_read_en),
    .mem_addr         (state_addr),
    .mem_wdata        (state_wdata),
    .mem_rdata        (state_mem_rdata),
    .scan_en          (scan_en)
  );

  // aiding scaler
  logic                 bundle_valid;
  logic [3:0]           bundle_channel;
  logic [5:0]           bundle_seq;
  logic [WordWidth-1:0] bundle_carrier_aid;
  logic [WordWidth-1:0] bundle_code_aid;
  logic [WordWidth-1:0] bundle_carrier_word;

  trk_aid u_aid (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .carrier_valid       (carrier_valid),
    .carrier_channel     (carrier_channel),
    .carrier_seq         (carrier_seq),
    .carrier_word        (carrier_word),
    .bundle_valid        (bundle_valid),
    .bundle_channel      (bundle_channel),
    .bundle_seq          (bundle_seq),
    .bundle_carrier_aid  (bundle_carrier_aid),
    .bundle_code_aid     (bundle_code_aid),
    .bundle_carrier_word (bundle_carrier_word),
    .scan_en             (scan_en)
  );

  // output queues and register
  trk_slice_out u_out (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .stop                (bist_stop),
    .carrier_start       (carrier_start),
    .bundle_room         (bundle_room),
    .bundle_valid        (bundle_valid),
    .bundle_channel      (bundle_channel),
    .bundle_seq          (bundle_seq),
    .bundle_carrier_aid  (bundle_carrier_aid),
    .bundle_code_aid     (bundle_code_aid),
    .bundle_carrier_word (bundle_carrier_word),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_data           (word_data),
    .nco_valid           (nco_valid),
    .nco_ready           (nco_ready),
    .nco_data            (nco_data)
  );

  // cfg target
  trk_slice_cfg u_cfg (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .busy             (clear_busy || bist_stop),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .ch_l1_enable     (ch_l1_enable),
    .ch_l5_enable     (ch_l5_enable),
    .ch_l5_start      (ch_l5_start),
    .ch_sec_phase     (ch_sec_phase),
    .ch_int_len       (ch_int_len),
    .ch_bin_step      (ch_bin_step),
    .gain_kp          (gain_kp),
    .gain_ki          (gain_ki),
    .gain_kf          (gain_kf),
    .gain_kc          (gain_kc),
    .gain_kd          (gain_kd),
    .gain_k5          (gain_k5),
    .ch_period        (ch_period),
    .ch_sec_k         (ch_sec_k),
    .ch_epoch         (ch_epoch),
    .ch_started       (ch_started),
    .dll_pending      (dll_pending),
    .dll_pending_late (dll_pending_late),
    .mem_req          (cfg_mem_req),
    .mem_we           (cfg_mem_we),
    .mem_addr         (cfg_mem_addr),
    .mem_wdata        (cfg_mem_wdata),
    .mem_grant        (cfg_mem_grant),
    .state_rdata      (state_rdata),
    .state_write      (state_write),
    .state_write_addr (state_write_addr)
  );

  // mbist engine
  logic        even_bist_en;
  logic        even_bist_mem_en;
  logic        even_bist_write_en;
  logic        even_bist_read_en;
  logic [8:0]  even_bist_addr;
  logic [63:0] even_bist_wdata;
  logic        odd_bist_en;
  logic        odd_bist_mem_en;
  logic        odd_bist_write_en;
  logic        odd_bist_read_en;
  logic [8:0]  odd_bist_addr;
  logic [63:0] odd_bist_wdata;
  logic        state_bist_en;
  logic        state_bist_mem_en;
  logic        state_bist_write_en;
  logic        state_bist_read_en;
  logic [7:0]  state_bist_addr;
  logic [31:0] state_bist_wdata;

  trk_slice_bist u_bist (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .start               (bist_start),
    .active              (bist_active),
    .done                (bist_done),
    .fail                (bist_fail),
    .even_bist_en        (even_bist_en),
    .even_bist_mem_en    (even_bist_mem_en),
    .even_bist_write_en  (even_bist_write_en),
    .even_bist_read_en   (even_bist_read_en),
    .even_bist_addr      (even_bist_addr),
    .even_bist_wdata     (even_bist_wdata),
    .even_rdata          (even_rdata),
    .odd_bist_en         (odd_bist_en),
    .odd_bist_mem_en     (odd_bist_mem_en),
    .odd_bist_write_en   (odd_bist_write_en),
    .odd_bist_read_en    (odd_bist_read_en),
    .odd_bist_addr       (odd_bist_addr),
    .odd_bist_wdata      (odd_bist_wdata),
    .odd_rdata           (odd_rdata),
    .state_bist_en       (state_bist_en),
    .state_bist_mem_en   (state_bist_mem_en),
    .state_bist_write_en (state_bist_write_en),
    .state_bist_read_en  (state_bist_read_en),
    .state_bist_addr     (state_bist_addr),
    .state_bist_wdata    (state_bist_wdata),
    .state_rdata         (state_mem_rdata)
  );

  // srams
  trk_sram_512x64 u_bank_even (
    .clk           (clk_core),
    .mem_en        (even_mem_en),
    .write_en      (even_write_en),
    .read_en       (even_read_en),
    .addr          (even_addr),
    .wdata         (even_wdata),
    .rdata         (even_rdata),
    .bist_en       (even_bist_en),
    .bist_mem_en   (even_bist_mem_en),
    .bist_write_en (even_bist_write_en),
    .bist_read_en  (even_bist_read_en),
    .bist_addr     (even_bist_addr),
    .bist_wdata    (even_bist_wdata)
  );

  trk_sram_512x64 u_bank_odd (
    .clk           (clk_core),
    .mem_en        (odd_mem_en),
    .write_en      (odd_write_en),
    .read_en       (odd_read_en),
    .addr          (odd_addr),
    .wdata         (odd_wdata),
    .rdata         (odd_rdata),
    .bist_en       (odd_bist_en),
    .bist_mem_en   (odd_bist_mem_en),
    .bist_write_en (odd_bist_write_en),
    .bist_read_en  (odd_bist_read_en),
    .bist_addr     (odd_bist_addr),
    .bist_wdata    (odd_bist_wdata)
  );

  trk_sram_256x32 u_state (
    .clk           (clk_core),
    .mem_en        (state_mem_en),
    .write_en      (state_write_en),
    .read_en       (state_read_en),
    .addr          (state_addr),
    .wdata         (state_wdata),
    .rdata         (state_mem_rdata),
    .bist_en       (state_bist_en),
    .bist_mem_en   (state_bist_mem_en),
    .bist_write_en (state_bist_write_en),
    .bist_read_en  (state_bist_read_en),
    .bist_addr     (state_bist_addr),
    .bist_wdata    (state_bist_wdata)
  );

endmodule
