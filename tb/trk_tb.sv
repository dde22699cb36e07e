module trk_tb;

  import trk_pkg::NumBinRot;

  localparam logic [15:0] AddrIdentification = 16'h0000;
  localparam logic [15:0] AddrStatus = 16'h0004;
  localparam logic [15:0] AddrRelease = 16'h0008;
  localparam logic [15:0] AddrSnapshotControl = 16'h0100;
  localparam logic [15:0] AddrSnapshotPeriod = 16'h0104;
  localparam logic [15:0] AddrSnapshotStatus = 16'h0108;
  localparam logic [15:0] AddrGains = 16'h010C;
  localparam logic [31:0] Identification = 32'h4E54524B;
  localparam logic [31:0] IdCode = 32'h17A1D001;
  localparam int LatencyLimit = 19;
  localparam int PilotSkip = 16;
  localparam int QuietCycles = 400;
  localparam int AhbTimeout = 2000;

  // inputs change this long after a clock edge: Verilator lets a process that resumes at an edge
  // update a signal before the design samples it at that same edge
  localparam realtime DriveDelay = 0.5;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        dump_valid = 1'b0;
  logic        dump_ready;
  logic [56:0] dump_data = '0;
  logic        nco_valid;
  logic        nco_ready = 1'b1;
  logic [63:0] nco_data;
  logic        clk_fab = 1'b0;
  logic        rst_fab_n = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        tap_tck = 1'b0;
  logic        tap_trst_n = 1'b1;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;

  assign ahb_hready = ahb_hreadyout;

  trk_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .dump_valid    (dump_valid),
    .dump_ready    (dump_ready),
    .dump_data     (dump_data),
    .nco_valid     (nco_valid),
    .nco_ready     (nco_ready),
    .nco_data      (nco_data),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo)
  );

  // clocks
  real core_period_ns = 8.333;

  bit clocks_held = 1'b0;
  bit core_clock_held = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #1.25;
    forever #(core_period_ns / 2.0) clk_core = clocks_held || core_clock_held ? 1'b0 : ~clk_core;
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

  // results
  string test_name = "";
  int error_count = 0;
  bit finished = 1'b0;
  bit abort_requested = 1'b0;

  // loop bounds are variables, so that loops around checks are not unrolled at every call
  int channel_count = 64;
  int measurement_count = 7;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 12 || message.substr(0, 7) == "watchdo")
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  // case files
  string case_root = "tests/cases";
  string case_name = "";
  int setup_count = 0;
  int dump_count = 0;
  int expect_count = 0;
  int meas_count = 0;
  logic [47:0] setup_words [0:4095];
  logic [63:0] dump_words [0:32767];
  logic [63:0] expect_words [0:65535];
  logic [31:0] meas_words [0:447];
  logic [31:0] status_words [0:63];
  bit l1_enabled [64];
  bit channel_active [64];

  function automatic int lines_in(string path);
    int file;
    int lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(text, file) > 0)
      lines++;
    $fclose(file);
    return lines;
  endfunction

  function automatic bit file_ready(string path, int expected_lines);
    int lines = lines_in(path);
    if (lines == expected_lines)
      return 1'b1;
    if (lines < 0)
      fail($sformatf("case file %s is missing", path));
    else
      fail($sformatf("case file %s has %0d lines, counts.hex gives %0d", path, lines, expected_lines));
    return 1'b0;
  endfunction

  // a case can be moved to other local channels of each slice, since every channel of a
  // slice follows the same rules
  int local_map [16];

  function automatic void use_channel_map(int first, int second, int third, int fourth);
    foreach (local_map[c])
      local_map[c] = c;
    local_map[0] = first;
    local_map[first] = 0;
    local_map[1] = second;
    local_map[second] = 1;
    local_map[2] = third;
    local_map[third] = 2;
    local_map[3] = fourth;
    local_map[fourth] = 3;
  endfunction

  function automatic logic [5:0] moved(logic [5:0] channel);
    return {4'(local_map[channel[5:2]]), channel[1:0]};
  endfunction

  function automatic logic [15:0] moved_address(logic [15:0] address);
    logic [9:0] cfg_address;
    if (address[15:14] != 2'b01)
      return address;
    cfg_address = address[11:2];
    if (cfg_address[9:8] == 2'b00)
      cfg_address[7:4] = 4'(local_map[cfg_address[7:4]]);
    else if (cfg_address[9:5] == 5'b01000)
      cfg_address[4:1] = 4'(local_map[cfg_address[4:1]]);
    else if (cfg_address[9:4] == 6'h14)
      cfg_address[3:0] = 4'(local_map[cfg_address[3:0]]);
    return {address[15:12], cfg_address, address[1:0]};
  endfunction

  task automatic move_channels();
    logic [31:0] meas_moved [0:447];
    logic [31:0] status_moved [0:63];
    for (int i = 0; i < setup_count; i++)
      setup_words[i][47:32] = moved_address(setup_words[i][47:32]);
    for (int i = 0; i < dump_count; i++)
      dump_words[i][56:51] = moved(dump_words[i][56:51]);
    for (int i = 0; i < expect_count; i++)
      expect_words[i][63:58] = moved(expect_words[i][63:58]);
    for (int channel = 0; channel < channel_count; channel++) begin
      status_moved[moved(6'(channel))] = status_words[channel];
      for (int word = 0; word < measurement_count; word++)
        meas_moved[7 * int'(moved(6'(channel))) + word] = meas_words[7 * channel + word];
    end
    status_words = status_moved;
    if (meas_count > 0)
      meas_words = meas_moved;
  endtask

  task automatic load_case(input string name);
    string folder;
    logic [31:0] counts [0:3];
    int channel;
    int slice;
    int cfg_address;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    if (!file_ready({folder, "counts.hex"}, 4)) begin
      abort_requested = 1'b1;
      return;
    end
    $readmemh({folder, "counts.hex"}, counts);
    setup_count = int'(counts[0]);
    dump_count = int'(counts[1]);
    expect_count = int'(counts[2]);
    meas_count = int'(counts[3]);
    if (setup_count > 4096 || dump_count > 32768 || expect_count > 65536 || !(meas_count inside {0, 448})) begin
      fail($sformatf("case %s: counts %0d %0d %0d %0d out of range", name, setup_count, dump_count, expect_count, meas_count));
      abort_requested = 1'b1;
      return;
    end
    if (dump_count == 0 || expect_count == 0) begin
      fail($sformatf("case %s has no dumps or no expected words", name));
      abort_requested = 1'b1;
      return;
    end
    if (setup_count > 0 && !file_ready({folder, "setup.hex"}, setup_count)
        || !file_ready({folder, "dumps.hex"}, dump_count) || !file_ready({folder, "expect.hex"}, expect_count)
        || meas_count > 0 && !file_ready({folder, "meas.hex"}, meas_count)
        || !file_ready({folder, "status.hex"}, 64)) begin
      abort_requested = 1'b1;
      return;
    end
    if (setup_count > 0)
      $readmemh({folder, "setup.hex"}, setup_words, 0, setup_count - 1);
    $readmemh({folder, "dumps.hex"}, dump_words, 0, dump_count - 1);
    $readmemh({folder, "expect.hex"}, expect_words, 0, expect_count - 1);
    if (meas_count > 0)
      $readmemh({folder, "meas.hex"}, meas_words);
    $readmemh({folder, "status.hex"}, status_words);
    move_channels();

    // channels enabled by the setup
    foreach (l1_enabled[index])
      l1_enabled[index] = 1'b0;
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[i][47:46] == 2'b01) begin
        slice = int'(setup_words[i][45:44]);
        cfg_address = int'(setup_words[i][43:34]);
        if (cfg_address >= 'h100 && cfg_address < 'h120 && cfg_address % 2 == 0) begin
          channel = ((cfg_address - 'h100) / 2) * 4 + slice;
          l1_enabled[channel] = setup_words[i][31];
        end
      end
    end
    foreach (channel_active[index])
      channel_active[index] = 1'b0;
    for (int i = 0; i < dump_count; i++)
      channel_active[dump_words[i][56:51]] = 1'b1;
    $display("case %s: %0d setup writes, %0d dumps, %0d expected words, %0d measurement words%s",
             name, setup_count, dump_count, expect_count, meas_count,
             local_map[0] == 0 ? "" : $sformatf(", local channels 0 to 3 moved to %0d, %0d, %0d and %0d",
                                                local_map[0], local_map[1], local_map[2], local_map[3]));
    load_expected();
  endtask

  // nco monitor
  int expected_queue [1024][$];
  int received_count = 0;
  int compared_count = 0;
  int mismatch_count = 0;
  longint last_word_cycle = 0;
  bit emitted [logic [63:0]];
  logic [63:0] observed_words [$];
  int bundle_stage [4];
  logic [5:0] bundle_channel [4];
  logic [5:0] bundle_sequence [4];
  logic [47:0] carrier_aid_of [64][64];
  logic [47:0] code_aid_of [64][64];
  bit [1:0] aid_seen [64][64];
  int invariant_checks = 0;
  longint prompt_cycle [64][64];
  bit [1:0] prompt_waiting [64][64];
  int prompt_count [64];
  int worst_latency = -1;
  int latency_samples = 0;
  bit strict_prompts = 1'b0;
  bit compare_words = 1'b1;
  logic [63:0] loose_words [$];
  int words_of_key [1024];
  logic [63:0] latest_of_key [1024];

  function automatic int key_of(logic [63:0] word);
    return int'(word[63:54]);
  endfunction

  function automatic string key_text(int key);
    return $sformatf("{channel %0d, band %0d, kind %0d}", key >> 4, (key >> 3) & 1, key & 7);
  endfunction

  function automatic void load_expected();
    foreach (expected_queue[key])
      expected_queue[key].delete();
    for (int i = 0; i < expect_count; i++)
      expected_queue[key_of(expect_words[i])].push_back(i);
    received_count = 0;
    compared_count = 0;
    emitted.delete();
    observed_words.delete();
    foreach (bundle_stage[slice])
      bundle_stage[slice] = 0;
    for (int channel = 0; channel < channel_count; channel++) begin
      prompt_count[channel] = 0;
      for (int sequence_number = 0; sequence_number < channel_count; sequence_number++) begin
        aid_seen[channel][sequence_number] = 2'b00;
        prompt_waiting[channel][sequence_number] = 2'b00;
      end
    end
  endfunction

  function automatic void report_mismatch(int key, string expected, logic [63:0] word);
    mismatch_count++;
    fail($sformatf("mismatch key %s: expected %s, got 0x%016h", key_text(key), expected, word));
  endfunction

  function automatic void receive_word(logic [63:0] word);
    int key;
    int index;
    key = key_of(word);
    received_count++;
    last_word_cycle = core_cycle;
    words_of_key[key]++;
    latest_of_key[key] = word;
    emitted[word] = 1'b1;
    if (word[57:54] == 4'b0001)
      follow_code_word(word);
    if (!compare_words) begin
      loose_words.push_back(word);
    end else if (expected_queue[key].size() == 0) begin
      report_mismatch(key, "no further word", word);
    end else begin
      index = expected_queue[key].pop_front();
      compared_count++;
      if (expect_words[index] !== word)
        report_mismatch(key, $sformatf("0x%016h (expect.hex line %0d)", expect_words[index], index + 1), word);
    end
    check_bundle(word);
    check_invariant(word);
    note_latency(word);
  endfunction

  always @(posedge clk_core)
    if (rst_core_n && nco_valid && nco_ready)
      receive_word(nco_data);

  // carrier bundle order within a slice
  function automatic void check_bundle(logic [63:0] word);
    int slice;
    bit carrier_aid;
    bit code_aid;
    bit carrier;
    slice = int'(word[59:58]);
    carrier_aid = word[57:54] == 4'b1010;
    code_aid = word[57:54] == 4'b1011;
    carrier = word[57:54] == 4'b0000;
    case (bundle_stage[slice])
      0: begin
        if (carrier_aid) begin
          bundle_stage[slice] = 1;
          bundle_channel[slice] = word[63:58];
          bundle_sequence[slice] = word[53:48];
        end else if (code_aid || carrier) begin
          fail($sformatf("word 0x%016h of slice %0d does not follow a carrier aid", word, slice));
        end
      end
      1: begin
        bundle_stage[slice] = code_aid && word[63:58] == bundle_channel[slice] && word[53:48] == bundle_sequence[slice] ? 2 : 0;
        if (bundle_stage[slice] == 0)
          fail($sformatf("word 0x%016h of slice %0d breaks a carrier bundle, a code aid was due", word, slice));
      end
      default: begin
        bundle_stage[slice] = 0;
        if (!(carrier && word[63:58] == bundle_channel[slice] && word[53:48] == bundle_sequence[slice]))
          fail($sformatf("word 0x%016h of slice %0d breaks a carrier bundle, an L1 carrier word was due", word, slice));
      end
    endcase
  endfunction

  // aiding invariant, independent of the model
  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic void check_invariant(logic [63:0] word);
    int channel;
    int sequence_number;
    longint doppler;
    longint carrier_aid;
    longint code_aid;
    channel = int'(word[63:58]);
    sequence_number = int'(word[53:48]);
    case (word[57:54])
      4'b1010: begin
        carrier_aid_of[channel][sequence_number] = word[47:0];
        aid_seen[channel][sequence_number][0] = 1'b1;
      end
      4'b1011: begin
        code_aid_of[channel][sequence_number] = word[47:0];
        aid_seen[channel][sequence_number][1] = 1'b1;
      end
      4'b0000: begin
        if (aid_seen[channel][sequence_number] != 2'b11) begin
          fail($sformatf("L1 carrier word 0x%016h arrived without both aid words", word));
        end else begin
          doppler = longint'($signed(word[47:0]));
          carrier_aid = longint'($signed(carrier_aid_of[channel][sequence_number]));
          code_aid = longint'($signed(code_aid_of[channel][sequence_number]));
          invariant_checks++;
          if (magnitude(154 * carrier_aid - 115 * doppler) > 154)
            fail($sformatf("channel %0d sequence %0d: carrier aid 0x%012h is not W*115/154 within one LSB (W 0x%012h)",
                           channel, sequence_number, carrier_aid_of[channel][sequence_number], word[47:0]));
          if (magnitude(154 * code_aid - doppler) > 154)
            fail($sformatf("channel %0d sequence %0d: code aid 0x%012h is not W/154 within one LSB (W 0x%012h)",
                           channel, sequence_number, code_aid_of[channel][sequence_number], word[47:0]));
        end
        aid_seen[channel][sequence_number] = 2'b00;
      end
      default: ;
    endcase
  endfunction

  // aid latency from the prompt handshake
  function automatic void note_latency(logic [63:0] word);
    int channel;
    int sequence_number;
    int latency;
    bit [1:0] which;
    if (!word[57] || !(word[56:54] inside {3'd2, 3'd3}))
      return;
    channel = int'(word[63:58]);
    sequence_number = int'(word[53:48]);
    which = word[54] ? 2'b10 : 2'b01;
    if ((prompt_waiting[channel][sequence_number] & which) == 2'b00) begin
      if (strict_prompts)
        fail($sformatf("aid word 0x%016h matches no accepted prompt", word));
      return;
    end
    prompt_waiting[channel][sequence_number] &= ~which;
    latency = int'(core_cycle - prompt_cycle[channel][sequence_number]);
    latency_samples++;
    if (latency > worst_latency)
      worst_latency = latency;
    if (strict_prompts && latency > LatencyLimit)
      fail($sformatf("aid word 0x%016h left %0d cycles after its prompt, the limit is %0d", word, latency, LatencyLimit));
  endfunction

  // dump driver
  bit dump_abort = 1'b0;
  int accepted_count = 0;
  int pilot_count [4];
  longint pilot_first [4];
  longint pilot_last [4];

  function automatic void dump_accepted(logic [56:0] record);
    int channel;
    int slice;
    int sequence_number;
    channel = int'(record[56:51]);
    slice = channel % 4;
    accepted_count++;
    if (record[50]) begin
      pilot_count[slice]++;
      if (pilot_count[slice] == PilotSkip + 1)
        pilot_first[slice] = core_cycle;
      pilot_last[slice] = core_cycle;
    end else if (record[49:48] == 2'd1 && l1_enabled[channel]) begin
      prompt_count[channel]++;
      sequence_number = prompt_count[channel] % 64;
      prompt_cycle[channel][sequence_number] = core_cycle;
      prompt_waiting[channel][sequence_number] = 2'b11;
    end
  endfunction

  task automatic present_record(input int index);
    bit accepted;
    dump_valid = 1'b1;
    dump_data = dump_words[index][56:0];
    do begin
      @(posedge clk_core);
      accepted = dump_ready && rst_core_n;
    end while (!accepted && !dump_abort);
    if (accepted)
      dump_accepted(dump_words[index][56:0]);
  endtask

  task automatic drive_dumps(input int extra_gap);
    int gap;
    accepted_count = 0;
    foreach (pilot_count[slice])
      pilot_count[slice] = 0;
    @(posedge clk_core);
    for (int i = 0; i < dump_count && !dump_abort; i++) begin
      gap = int'(dump_words[i][63:57]);
      if (extra_gap > 0 && $urandom_range(0, 3) == 0)
        gap += $urandom_range(1, extra_gap);
      #DriveDelay;
      if (gap > 0) begin
        dump_valid = 1'b0;
        repeat (gap) @(posedge clk_core);
        #DriveDelay;
      end
      present_record(i);
    end
    #DriveDelay;
    dump_valid = 1'b0;
  endtask

  // random nco_ready stalls
  bit stall_stop = 1'b0;

  task automatic drive_nco_stalls();
    while (!stall_stop) begin
      @(posedge clk_core);
      #DriveDelay;
      if ($urandom_range(0, 63) == 0) begin
        nco_ready = 1'b0;
        repeat ($urandom_range(8, 48)) @(posedge clk_core);
        #DriveDelay;
      end
      nco_ready = $urandom_range(0, 2) != 0;
    end
    nco_ready = 1'b1;
  endtask

  task automatic wait_drained();
    longint quiet_from;
    quiet_from = core_cycle;
    while (core_cycle - (last_word_cycle > quiet_from ? last_word_cycle : quiet_from) < QuietCycles)
      @(posedge clk_core);
  endtask

  task automatic check_totals();
    int missing;
    int first_key;
    missing = 0;
    first_key = -1;
    foreach (expected_queue[key]) begin
      if (expected_queue[key].size() > 0 && first_key < 0)
        first_key = key;
      missing += expected_queue[key].size();
    end
    if (accepted_count != dump_count)
      fail($sformatf("case %s: %0d of %0d dumps accepted", case_name, accepted_count, dump_count));
    if (missing > 0) begin
      mismatch_count++;
      fail($sformatf("case %s: %0d expected words never arrived, first of key %s: expected 0x%016h, got nothing",
                     case_name, missing, key_text(first_key), expect_words[expected_queue[first_key][0]]));
    end
    $display("case %s: %0d words received, %0d compared, %0d expected", case_name, received_count, compared_count, expect_count);
  endtask

  // words seen in the state SRAM must be words that the channel sent
  function automatic logic [63:0] word_of(int channel, bit band, int kind, logic [31:0] low, logic [31:0] high);
    return {channel[5:0], band, kind[2:0], high[21:16], high[15:0], low};
  endfunction

  // The code integrator C in words 4 and 5 is never sent, so it is rebuilt from the code words.
  // V_n - C_(n-1) is exactly e_n (2^kc + 2^kd), which gives e_n and then C_n = C_(n-1) + (e_n << kc).
  logic [29:0] slice_gains [4];
  logic [47:0] integrator [64];
  logic [31:0] integrator_high [64];
  bit integrator_lost [64];
  bit integrator_values [logic [63:0]];
  int integrator_steps = 0;
  int unexplained_count = 0;
  string first_unexplained = "";

  function automatic void keep_integrator(int channel);
    integrator_values[word_of(channel, 1'b0, 1, integrator[channel][31:0], integrator_high[channel])] = 1'b1;
  endfunction

  function automatic void clear_integrators();
    integrator_values.delete();
    foreach (slice_gains[slice])
      slice_gains[slice] = '0;
    for (int channel = 0; channel < channel_count; channel++) begin
      integrator[channel] = '0;
      integrator_high[channel] = '0;
      integrator_lost[channel] = 1'b0;
      keep_integrator(channel);
    end
  endfunction

  always @(negedge rst_core_n)
    clear_integrators();

  function automatic void follow_code_word(logic [63:0] word);
    int channel;
    logic [4:0] gain_kc;
    logic [4:0] gain_kd;
    logic [47:0] difference;
    longint step;
    longint error_value;
    channel = int'(word[63:58]);
    gain_kc = slice_gains[channel % 4][19:15];
    gain_kd = slice_gains[channel % 4][29:25];
    step = (longint'(1) << gain_kc) + (longint'(1) << gain_kd);
    difference = word[47:0] - integrator[channel];
    error_value = longint'($signed(difference)) / step;
    if (integrator_lost[channel] || error_value * step != longint'($signed(difference))
        || error_value > 16384 || error_value < -16384) begin
      unexplained_count++;
      if (unexplained_count == 1)
        first_unexplained = integrator_lost[channel]
            ? $sformatf("0x%016h, after an earlier code word of the channel that was not", word)
            : $sformatf("0x%016h, which is 0x%012h past the integrator 0x%012h with kc %0d and kd %0d",
                        word, difference, integrator[channel], gain_kc, gain_kd);
      integrator_lost[channel] = 1'b1;
      return;
    end
    integrator[channel] = integrator[channel] + 48'(error_value << gain_kc);
    integrator_high[channel] = {10'd0, word[53:48], integrator[channel][47:32]};
    integrator_steps++;
    keep_integrator(channel);
  endfunction

  // gains and integrator presets written over AHB
  function automatic void follow_write(logic [15:0] address, logic [31:0] data);
    int slice;
    int cfg_address;
    int channel;
    if (address == AddrGains) begin
      foreach (slice_gains[index])
        slice_gains[index] = data[29:0];
      return;
    end
    if (address[15:14] != 2'b01)
      return;
    slice = int'(address[13:12]);
    cfg_address = int'(address[11:2]);
    channel = (cfg_address / 16) * 4 + slice;
    if (cfg_address == 'h120) begin
      slice_gains[slice] = data[29:0];
    end else if (cfg_address < 'h100 && cfg_address % 16 == 4) begin
      integrator[channel][31:0] = data;
      keep_integrator(channel);
    end else if (cfg_address < 'h100 && cfg_address % 16 == 5) begin
      integrator[channel][47:32] = data[15:0];
      integrator_high[channel] = data;
      keep_integrator(channel);
    end
  endfunction

  function automatic void observe_state(int channel, int word, logic [31:0] low, logic [31:0] high);
    case (word)
      2: observed_words.push_back(word_of(channel, 1'b0, 0, low, high));
      4: observed_words.push_back(word_of(channel, 1'b0, 1, low, high));
      default: observed_words.push_back(word_of(channel, 1'b1, 0, low, high));
    endcase
    if (high[31:22] != 0)
      fail($sformatf("channel %0d state word %0d has unused bits set: 0x%08h", channel, word + 1, high));
  endfunction

  task automatic check_observed();
    int torn;
    int integrators;
    bit code_integrator;
    torn = 0;
    integrators = 0;
    foreach (observed_words[i]) begin
      code_integrator = observed_words[i][57:54] == 4'b0001;
      if (code_integrator)
        integrators++;
      if (observed_words[i][53:0] == 0)
        continue;
      if (code_integrator ? integrator_values.exists(observed_words[i]) : emitted.exists(observed_words[i]))
        continue;
      torn++;
      if (torn == 1)
        fail($sformatf("48-bit value read as 0x%016h {channel, band, kind, sequence, word} %s",
                       observed_words[i], code_integrator ? "is no code integrator that the code words sent give"
                                                          : "was never sent on nco_data"));
    end
    $display("%0d 48-bit values read back, %0d of them code integrators, %0d match no word sent or integrator",
             observed_words.size(), integrators, torn);
    $display("%0d code integrator steps rebuilt from the code words, %0d code words not explained",
             integrator_steps, unexplained_count);
    if (unexplained_count > 0)
      fail($sformatf("%0d code words are not the integrator plus the proportional term, first %s",
                     unexplained_count, first_unexplained));
    integrator_steps = 0;
    unexplained_count = 0;
  endtask

  // protocol assertions
  bit core_started = 1'b0;
  bit fab_started = 1'b0;

  nco_held: assert property (@(posedge clk_core) disable iff (!rst_core_n)
                             nco_valid && !nco_ready |=> nco_valid && $stable(nco_data))
    else $error("nco_valid fell or nco_data changed before the transfer");

  core_outputs_known: assert property (@(posedge clk_core) core_started |-> !$isunknown({dump_ready, nco_valid}))
    else $error("dump_ready or nco_valid is unknown");

  nco_data_known: assert property (@(posedge clk_core) core_started && nco_valid |-> !$isunknown(nco_data))
    else $error("nco_data is unknown while nco_valid is high");

  fab_outputs_known: assert property (@(posedge clk_fab) fab_started |-> !$isunknown({ahb_hreadyout, ahb_hresp}))
    else $error("ahb_hreadyout or ahb_hresp is unknown");

  core_reset_quiet: assert property (@(posedge clk_core) core_started && !rst_core_n |-> !dump_ready && !nco_valid)
    else $error("dump_ready or nco_valid is high during the core reset");

  fab_reset_quiet: assert property (@(posedge clk_fab) fab_started && !rst_fab_n |-> !ahb_hreadyout)
    else $error("ahb_hreadyout is high during the fabric reset");

  error_two_cycles: assert property (@(posedge clk_fab) disable iff (!rst_fab_n)
                                     ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else $error("the ERROR response did not end in its second cycle");

  error_first_cycle: assert property (@(posedge clk_fab) disable iff (!rst_fab_n)
                                      ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else $error("the ERROR response had no first cycle with ahb_hreadyout low");

  // the resets act at once, not at the next edge
  always @(negedge rst_core_n)
    if (core_started) begin
      #0.1;
      assert (!dump_ready && !nco_valid)
        else $error("dump_ready or nco_valid stayed high after rst_core_n fell");
    end

  always @(negedge rst_fab_n)
    if (fab_started) begin
      #0.1;
      assert (!ahb_hreadyout)
        else $error("ahb_hreadyout stayed high after rst_fab_n fell");
    end

  // quiet ports from the first to the last status capture that shows MBIST running
  bit mbist_window = 1'b0;
  bit mbist_watch = 1'b0;
  bit port_active = 1'b0;
  longint active_from [$];
  longint active_to [$];
  event tap_capture;

  mbist_quiet: assert property (@(posedge clk_core) mbist_window |-> !dump_ready && !nco_valid)
    else $error("dump_ready or nco_valid is high while MBIST runs");

  always @(tap_capture)
    mbist_window = 1'b0;

  always @(posedge clk_core)
    if (mbist_watch && (dump_ready || nco_valid) != port_active) begin
      if (port_active)
        active_to.push_back(core_cycle);
      else
        active_from.push_back(core_cycle);
      port_active <= dump_ready || nco_valid;
    end

  // first rise of dump_ready after each core reset
  bit ready_seen = 1'b0;
  longint ready_cycle = 0;

  always @(posedge clk_core)
    if (rst_core_n && dump_ready && !ready_seen) begin
      ready_seen <= 1'b1;
      ready_cycle <= core_cycle;
    end

  // AHB-Lite master, one process that serves every caller in turn
  bit ahb_abort = 1'b0;
  bit ahb_aborted = 1'b0;
  int ahb_access_count = 0;
  int ahb_error_count = 0;
  longint ahb_done_cycle = 0;
  int ahb_wait_cycles = 0;
  int ahb_requested = 0;
  int ahb_served = 0;
  bit ahb_request_now = 1'b0;
  bit ahb_request_select = 1'b0;
  bit ahb_request_write = 1'b0;
  logic [15:0] ahb_request_address = '0;
  logic [2:0] ahb_request_size = 3'd2;
  logic [31:0] ahb_request_data = '0;
  logic [31:0] ahb_result_data = '0;
  bit ahb_result_error = 1'b0;

  initial forever begin
    wait (ahb_served != ahb_requested);
    if (!ahb_request_now)
      @(negedge clk_fab);
    ahb_hsel = ahb_request_select;
    ahb_htrans = 2'b10;
    ahb_haddr = ahb_request_address;
    ahb_hwrite = ahb_request_write;
    ahb_hsize = ahb_request_size;
    ahb_wait_cycles = 0;
    do begin
      @(posedge clk_fab);
      ahb_wait_cycles++;
    end while (!ahb_hready && !ahb_abort && ahb_wait_cycles < AhbTimeout);
    ahb_aborted = ahb_abort;
    #DriveDelay;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_result_data = '0;
    ahb_result_error = 1'b1;
    if (!ahb_aborted) begin
      ahb_hwdata = ahb_request_data;
      do begin
        @(posedge clk_fab);
        ahb_wait_cycles++;
      end while (!ahb_hready && !ahb_abort && ahb_wait_cycles < AhbTimeout);
      ahb_aborted = ahb_abort;
      ahb_result_data = ahb_hrdata;
      ahb_result_error = ahb_hresp || ahb_aborted;
      if (ahb_request_select && ahb_request_write && !ahb_result_error)
        follow_write(ahb_request_address, ahb_request_data);
    end
    if (ahb_wait_cycles >= AhbTimeout) begin
      fail($sformatf("AHB %0s of 0x%04h still waiting after %0d clk_fab cycles",
                     ahb_request_write ? "write" : "read", ahb_request_address, AhbTimeout));
      abort_requested = 1'b1;
    end
    ahb_done_cycle = core_cycle;
    ahb_access_count++;
    if (ahb_result_error && !ahb_aborted)
      ahb_error_count++;
    ahb_served++;
  end

  task automatic ahb_request(input bit now, input bit select, input bit write, input logic [15:0] address,
                             input logic [31:0] write_data, input logic [2:0] size,
                             output logic [31:0] read_data, output bit error);
    if (ahb_served != ahb_requested)
      fail("two bench processes use the AHB at once");
    ahb_request_now = now;
    ahb_request_select = select;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = write_data;
    ahb_request_size = size;
    ahb_requested++;
    wait (ahb_served == ahb_requested);
    read_data = ahb_result_data;
    error = ahb_result_error;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error);
    ahb_request(1'b0, 1'b1, write, address, write_data, size, read_data, error);
  endtask

  // issued at once, for an access in the first cycle after a reset
  task automatic ahb_transfer_now(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                                  output logic [31:0] read_data, output bit error);
    ahb_request(1'b1, 1'b1, write, address, write_data, 3'd2, read_data, error);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, '0, 3'd2, data, error);
    if (error && !ahb_aborted)
      fail($sformatf("AHB read of 0x%04h ended with ERROR", address));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error);
    if (error && !ahb_aborted)
      fail($sformatf("AHB write of 0x%08h to 0x%04h ended with ERROR", data, address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", what, data, address, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    ahb_transfer(write, address, 32'h0BAD_F00D, size, data, error);
    if (!error)
      fail($sformatf("%s: %s of 0x%04h with size %0d ended with OKAY, expected ERROR",
                     what, write ? "write" : "read", address, size));
  endtask

  // register map
  function automatic logic [15:0] slice_address(int slice, int cfg_address);
    return 16'h4000 | 16'(slice << 12) | 16'(cfg_address << 2);
  endfunction

  function automatic logic [15:0] state_address(int channel, int word);
    return slice_address(channel % 4, (channel / 4) * 16 + word);
  endfunction

  function automatic logic [15:0] control_address(int channel);
    return slice_address(channel % 4, 'h100 + 2 * (channel / 4));
  endfunction

  function automatic logic [15:0] status_address(int channel);
    return slice_address(channel % 4, 'h101 + 2 * (channel / 4));
  endfunction

  function automatic logic [15:0] buffer_address(int buffer, int channel, int index);
    return 16'h8000 | 16'(buffer << 11) | 16'((channel * 8 + index) << 2);
  endfunction

  task automatic read_status(output logic [31:0] status);
    ahb_read(AddrStatus, status);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 400) begin
        fail($sformatf("the block never showed core and fabric ready, status 0x%08h", status));
        abort_requested = 1'b1;
        return;
      end
    end while (!(status[0] && status[6]));
  endtask

  task automatic run_setup();
    for (int i = 0; i < setup_count; i++)
      ahb_write(setup_words[i][47:32], setup_words[i][31:0]);
  endtask

  // snapshot buffers
  logic [31:0] buffer_words [512];
  bit buffer_word_read [512];
  int snapshot_sequence = 0;

  task automatic wait_readable(input logic [1:0] mask, input bit value, input int polls, output logic [1:0] readable);
    logic [31:0] status;
    int count;
    count = 0;
    do begin
      read_status(status);
      readable = status[5:4];
      count++;
      if (count > polls) begin
        fail($sformatf("buffer readable bits stayed 0b%02b waiting for 0b%02b to be %0d", readable, mask, value));
        return;
      end
    end while (value ? (readable & mask) == 2'b00 : (readable & mask) != 2'b00);
  endtask

  task automatic take_snapshot(output int buffer);
    logic [31:0] status;
    logic [1:0] previous;
    logic [1:0] readable;
    read_status(status);
    previous = status[5:4];
    ahb_write(AddrSnapshotControl, 32'h1);
    wait_readable(~previous, 1'b1, 3000, readable);
    readable &= ~previous;
    buffer = readable[0] ? 0 : 1;
  endtask

  function automatic bit read_this(int channel, int index, bit full);
    return full || index == 7 || channel_active[channel] || channel == 0 || channel == 63;
  endfunction

  task automatic read_buffer(input int buffer, input bit full, input int idle);
    for (int word = 0; word < 512; word++) begin
      buffer_word_read[word] = read_this(word / 8, word % 8, full);
      if (buffer_word_read[word]) begin
        ahb_read(buffer_address(buffer, word / 8, word % 8), buffer_words[word]);
        repeat (idle) @(posedge clk_fab);
      end
    end
  endtask

  // cleared state, apart from one word that software wrote
  logic [31:0] marker_value = '0;

  function automatic logic [31:0] expected_zeros(int word, int sequence_number);
    if (word % 8 == 7)
      return 32'(sequence_number);
    return word == 5 * 8 ? marker_value : 32'h0;
  endfunction

  // the source is 0 for the cleared state, 1 for meas.hex and 2 for any value the channels sent
  task automatic check_buffer(input int buffer, input int sequence_number, input int source, input string what);
    int wrong;
    logic [31:0] expected;
    wrong = 0;
    snapshot_sequence = int'(buffer_words[7]);
    for (int channel = 0; channel < channel_count; channel++) begin
      if (buffer_word_read[channel * 8 + 7] && buffer_words[channel * 8 + 7] != buffer_words[7]) begin
        wrong++;
        if (wrong == 1)
          fail($sformatf("%s: buffer %0d channel %0d holds sequence number %0d, channel 0 holds %0d",
                         what, buffer, channel, buffer_words[channel * 8 + 7], buffer_words[7]));
      end
      for (int index = 0; index < measurement_count; index++) begin
        if (!buffer_word_read[channel * 8 + index] || source == 2)
          continue;
        expected = source == 1 ? meas_words[channel * 7 + index] : expected_zeros(channel * 8 + index, -1);
        if (buffer_words[channel * 8 + index] !== expected) begin
          wrong++;
          if (wrong == 1)
            fail($sformatf("%s: buffer %0d channel %0d index %0d (state word %0d) is 0x%08h, expected 0x%08h",
                           what, buffer, channel, index, index + 2, buffer_words[channel * 8 + index], expected));
        end
      end
      if (source == 2 && buffer_word_read[channel * 8])
        for (int word = 2; word < 8; word += 2)
          observe_state(channel, word, buffer_words[channel * 8 + word - 2], buffer_words[channel * 8 + word - 1]);
    end
    if (sequence_number >= 0 && snapshot_sequence != sequence_number)
      fail($sformatf("%s: buffer %0d holds sequence number %0d, expected %0d", what, buffer, snapshot_sequence, sequence_number));
  endtask

  task automatic release_buffer(input int buffer);
    logic [1:0] readable;
    ahb_write(AddrRelease, 32'(1 << buffer));
    wait_readable(2'(1 << buffer), 1'b0, 50, readable);
  endtask

  task automatic wait_writer_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(AddrSnapshotStatus, status);
      polls++;
      if (polls > 2000) begin
        fail("the snapshot writer stayed busy");
        return;
      end
    end while (status[1]);
  endtask

  task automatic release_all();
    logic [31:0] status;
    int polls;
    ahb_write(AddrRelease, 32'h3);
    polls = 0;
    do begin
      ahb_read(AddrSnapshotStatus, status);
      polls++;
      if (polls > 200) begin
        fail($sformatf("buffers still handed over after their release, snapshot status 0x%08h", status));
        return;
      end
    end while (status[5:4] != 2'b00);
  endtask

  task automatic final_snapshot();
    int buffer;
    ahb_write(AddrSnapshotControl, 32'h0);
    wait_writer_idle();
    release_all();
    take_snapshot(buffer);
    read_buffer(buffer, 1'b1, 0);
    check_buffer(buffer, -1, meas_count > 0 ? 1 : 2, {"snapshot after the ", case_name, " traffic"});
    release_buffer(buffer);
    check_observed();
    check_channel_status();
  endtask

  task automatic check_channel_status();
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int channel = 0; channel < channel_count; channel++) begin
      ahb_read(status_address(channel), value);
      if (value !== status_words[channel]) begin
        wrong++;
        if (wrong == 1)
          fail($sformatf("channel %0d status after the %s traffic is 0x%08h, status.hex gives 0x%08h",
                         channel, case_name, value, status_words[channel]));
      end
    end
    $display("channel status of %0d channels read, %0d differ from status.hex", channel_count, wrong);
  endtask

  // background AHB traffic while dumps flow
  bit reader_stop = 1'b0;
  int snapshots_read = 0;
  int direct_reads = 0;

  task automatic read_pairs(input int channel);
    logic [31:0] low;
    logic [31:0] high;
    for (int word = 2; word < 8 && !reader_stop; word += 2) begin
      ahb_read(state_address(channel, word), low);
      if (ahb_aborted)
        return;
      ahb_read(state_address(channel, word + 1), high);
      if (ahb_aborted)
        return;
      observe_state(channel, word, low, high);
      direct_reads++;
    end
  endtask

  task automatic snapshot_reader(input bit direct, input bit full);
    logic [31:0] status;
    int buffer;
    int channel;
    int last_sequence;
    last_sequence = 0;
    channel = 0;
    while (!reader_stop) begin
      if (direct) begin
        do channel = (channel + 1) % 64;
        while (!channel_active[channel]);
        read_pairs(channel);
      end
      read_status(status);
      if (status[5:4] != 2'b00 && !reader_stop) begin
        buffer = status[4] ? 0 : 1;
        read_buffer(buffer, full, 0);
        check_buffer(buffer, -1, 2, "periodic snapshot");
        if (snapshot_sequence <= last_sequence)
          fail($sformatf("snapshot sequence number %0d follows %0d", snapshot_sequence, last_sequence));
        last_sequence = snapshot_sequence;
        snapshots_read++;
        release_buffer(buffer);
      end else if (!direct) begin
        repeat (16) @(posedge clk_fab);
      end
    end
  endtask

  // JTAG driver, one process that serves every scan, cut short by a TAP reset
  longint tap_capture_cycle = 0;
  longint tap_update_cycle = 0;
  int tap_requested = 0;
  int tap_served = 0;
  int tap_request_kind = 0;
  int tap_request_length = 0;
  logic [31:0] tap_request_data = '0;
  logic [31:0] tap_result = '0;

  initial forever begin
    bit tms;
    int steps;
    wait (tap_served != tap_requested);
    tap_result = '0;
    steps = tap_request_kind == 0 ? 6 : tap_request_length + (tap_request_kind == 1 ? 6 : 5);
    for (int step = 0; step < steps && tap_trst_n; step++) begin
      case (tap_request_kind)
        0: tms = step < 5;
        1: tms = step < 2 || step == tap_request_length + 3 || step == tap_request_length + 4;
        default: tms = step == 0 || step == tap_request_length + 2 || step == tap_request_length + 3;
      endcase
      @(negedge tap_tck);
      tap_tms = tms;
      tap_tdi = step >= steps - tap_request_length - 2 && step < steps - 2 ? tap_request_data[step - (steps - tap_request_length - 2)] : 1'b0;
      @(posedge tap_tck);
      if (step >= steps - tap_request_length - 2 && step < steps - 2)
        tap_result[step - (steps - tap_request_length - 2)] = tap_tdo;
      if (tap_request_kind == 2 && step == 2) begin
        tap_capture_cycle = core_cycle;
        -> tap_capture;
      end
      if (tap_request_kind == 2 && step == steps - 1)
        tap_update_cycle = core_cycle;
    end
    tap_served++;
  end

  // kinds 0 to 2 are a TMS reset, an instruction scan and a data scan, each ending in Run-Test/Idle
  task automatic tap_scan_start(input int kind, input int length, input logic [31:0] data);
    if (tap_served != tap_requested)
      fail("two bench processes use the TAP at once");
    tap_request_kind = kind;
    tap_request_length = length;
    tap_request_data = data;
    tap_requested++;
  endtask

  task automatic tap_scan(input int kind, input int length, input logic [31:0] data, output logic [31:0] result);
    tap_scan_start(kind, length, data);
    wait (tap_served == tap_requested);
    result = tap_result;
  endtask

  task automatic tap_reset_by_tms();
    logic [31:0] unused;
    tap_scan(0, 0, 32'h0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] result;
    tap_scan(1, 4, {28'h0, instruction}, result);
    captured = result[3:0];
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_scan(2, length, data_in, data_out);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured 0b%04b, its two low bits must be 01", captured));
  endtask

  task automatic check_idcode(input string what);
    logic [31:0] value;
    tap_shift_dr(32, 32'h0, value);
    if (value != IdCode)
      fail($sformatf("%s: IDCODE read 0x%08h, expected 0x%08h", what, value, IdCode));
  endtask

  task automatic check_bypass(input logic [3:0] instruction);
    logic [31:0] value;
    logic [7:0] pattern;
    pattern = 8'(($urandom_range(0, 255) << 1) | 1);
    tap_instruction(instruction);
    tap_shift_dr(8, {24'h0, pattern}, value);
    if (value[7:0] != {pattern[6:0], 1'b0})
      fail($sformatf("IR 0x%01h: shifted 0x%02h through bypass and read 0x%02h, expected 0x%02h",
                     instruction, pattern, value[7:0], {pattern[6:0], 1'b0}));
  endtask

  // resets, asserted at any time and released at the pin
  longint core_release_cycle = 0;

  task automatic assert_core_reset();
    #($urandom_range(100, 8000) / 1000.0);
    rst_core_n = 1'b0;
    dump_abort = 1'b1;
  endtask

  task automatic release_core_reset();
    @(posedge clk_fab);
    #($urandom_range(2000, 6000) / 1000.0);
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    ready_seen = 1'b0;
    foreach (l1_enabled[channel])
      l1_enabled[channel] = 1'b0;
  endtask

  task automatic assert_fab_reset();
    #($urandom_range(100, 15000) / 1000.0);
    rst_fab_n = 1'b0;
    ahb_abort = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic release_fab_reset();
    @(posedge clk_fab);
    #($urandom_range(2000, 6000) / 1000.0);
    rst_fab_n = 1'b1;
    ahb_abort = 1'b0;
    fork
      begin
        @(posedge clk_fab);
        #0.1;
        if (ahb_hreadyout)
          fail("ahb_hreadyout rose at the first clk_fab edge after rst_fab_n, before its synchronizer released");
      end
    join_none
  endtask

  task automatic start_all();
    #0.5;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    tap_trst_n = 1'b0;
    core_started = 1'b1;
    fab_started = 1'b1;
    repeat (4) @(posedge clk_fab);
    #3.7;
    rst_fab_n = 1'b1;
    #5.3;
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    ready_seen = 1'b0;
    #11.0;
    tap_trst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_dump_ready_after_reset();
    longint low_cycles;
    while (!ready_seen)
      @(posedge clk_core);
    low_cycles = ready_cycle - core_release_cycle;
    $display("dump_ready rose %0d cycles after rst_core_n was released", low_cycles);
    if (low_cycles < 256)
      fail($sformatf("dump_ready rose %0d cycles after the core reset, before the 256-cycle state SRAM clear", low_cycles));
  endtask

  task automatic run_traffic(input string name, input int extra_gap);
    load_case(name);
    run_setup();
    drive_dumps(extra_gap);
    wait_drained();
    check_totals();
  endtask

  // runs
  task automatic test_workload();
    real worst_cycles;
    real cycles;
    start_all();
    load_case("workload");
    run_setup();
    ahb_write(AddrSnapshotPeriod, 32'd6000);
    ahb_write(AddrSnapshotControl, 32'h2);
    reader_stop = 1'b0;
    fork
      begin
        drive_dumps(0);
        wait_drained();
        reader_stop = 1'b1;
      end
      snapshot_reader(1'b0, 1'b1);
    join
    check_totals();
    final_snapshot();
    if (snapshots_read < 2)
      fail($sformatf("only %0d periodic snapshots were read out during the workload", snapshots_read));
    worst_cycles = 0.0;
    for (int slice = 0; slice < 4; slice++) begin
      if (pilot_count[slice] < PilotSkip + 64) begin
        fail($sformatf("slice %0d took only %0d pilot dumps", slice, pilot_count[slice]));
        continue;
      end
      cycles = real'(pilot_last[slice] - pilot_first[slice]) / real'(pilot_count[slice] - PilotSkip - 1);
      $display("slice %0d: %0d pilot dumps, %.3f cycles each", slice, pilot_count[slice] - PilotSkip, cycles);
      if (cycles > worst_cycles)
        worst_cycles = cycles;
    end
    $display("%0d periodic snapshots read out, %0d aid invariant checks", snapshots_read, invariant_checks);
    $display("FIGURE pilot_dump_cycles %.3f", worst_cycles);
    $display("FIGURE bin_rotators %0d", NumBinRot);
    if (worst_cycles > 16.0 / NumBinRot + 0.05)
      fail($sformatf("pilot dumps take %.3f cycles at saturation, the slice must take one in %0d",
                     worst_cycles, 16 / NumBinRot));
  endtask

  task automatic test_latency();
    start_all();
    strict_prompts = 1'b1;
    load_case("latency");
    run_setup();
    ahb_write(AddrSnapshotPeriod, 32'd4096);
    ahb_write(AddrSnapshotControl, 32'h2);
    reader_stop = 1'b0;
    fork
      begin
        drive_dumps(0);
        wait_drained();
        reader_stop = 1'b1;
      end
      snapshot_reader(1'b0, 1'b0);
    join
    check_totals();
    final_snapshot();
    if (snapshots_read == 0)
      fail("no periodic snapshot was taken during the latency traffic");

    // again from reset, with direct carrier word reads
    start_all();
    load_case("latency");
    run_setup();
    drive_paired_reads();
    wait_drained();
    check_totals();
    final_snapshot();
    $display("%0d aid words timed, worst %0d cycles from the prompt", latency_samples, worst_latency);
    if (latency_samples == 0)
      fail("no aid word could be timed");
    $display("FIGURE aid_latency_cycles %0d", worst_latency);
  endtask

  task automatic test_invariant();
    start_all();
    load_case("invariant");
    run_setup();
    ahb_write(AddrSnapshotPeriod, 32'd4096);
    ahb_write(AddrSnapshotControl, 32'h2);
    reader_stop = 1'b0;
    fork
      begin
        drive_dumps(0);
        wait_drained();
        reader_stop = 1'b1;
      end
      snapshot_reader(1'b1, 1'b0);
    join
    check_totals();
    final_snapshot();
    $display("%0d aid invariant checks, %0d direct 48-bit reads, %0d periodic snapshots",
             invariant_checks, direct_reads, snapshots_read);
    if (invariant_checks == 0 || direct_reads == 0 || snapshots_read == 0)
      fail("the invariant run checked nothing of one kind");
  endtask

  // Each code period of a slice starts one cycle later than the one before, counted from the
  // issue of a direct read of the channel's carrier word, so that some carrier update writes the
  // word between the reads of its two halves.
  localparam int PairLead = 8;
  localparam int PairSteps = 24;

  task automatic drive_paired_reads();
    int first;
    int last;
    int channel;
    int offset;
    int groups;
    int group_step [4];
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    accepted_count = 0;
    foreach (group_step[slice])
      group_step[slice] = 0;
    first = 0;
    groups = 0;
    direct_reads = 0;
    while (first < dump_count && !abort_requested) begin
      groups++;
      last = first + 1;
      while (last < dump_count && dump_words[last][63:57] == 0)
        last++;
      channel = int'(dump_words[first][56:51]);
      offset = group_step[channel % 4] % PairSteps;
      group_step[channel % 4]++;
      repeat (int'(dump_words[first][63:57])) @(posedge clk_core);
      @(negedge clk_fab);
      fork
        begin
          repeat (PairLead) @(negedge clk_fab);
          ahb_transfer_now(1'b0, state_address(channel, 2), 32'h0, low, error);
          if (error)
            fail($sformatf("read of the carrier word of channel %0d ended with ERROR", channel));
          ahb_read(state_address(channel, 3), high);
          observe_state(channel, 2, low, high);
          direct_reads++;
        end
        begin
          repeat (offset) @(posedge clk_core);
          for (int i = first; i < last; i++) begin
            #DriveDelay;
            present_record(i);
          end
          #DriveDelay;
          dump_valid = 1'b0;
        end
      join
      first = last;
    end
    $display("%0d carrier words read directly, one for each of %0d code period groups", direct_reads, groups);
    if (direct_reads != groups)
      fail("a code period group went without its direct read");
  endtask

  task automatic test_backpressure();
    start_all();
    load_case("backpressure");
    run_setup();
    stall_stop = 1'b0;
    fork
      begin
        drive_dumps(24);
        wait_drained();
        stall_stop = 1'b1;
      end
      drive_nco_stalls();
    join
    check_totals();
    final_snapshot();
    long_stalls();
  endtask

  // local channels 8 to 11 of every slice, unused by the case, take early and late records of
  // equal magnitude and pilot records of zero while nco_ready is held low for long stretches, so
  // that DLL and L5 results wait behind a full output queue. every error is zero, so each word
  // is zero with the next sequence number
  localparam int StallChannels = 16;
  localparam int StallFirst = 32;
  localparam int StallPeriods = 21;
  localparam int StallLow = 400;
  localparam int StallHigh = 40;

  task automatic long_stalls();
    logic [63:0] word;
    int first_record;
    bit traffic_done;
    first_record = dump_count;
    for (int c = StallFirst; c < StallFirst + StallChannels; c++) begin
      ahb_write(control_address(c), 32'hC014_0123);
      for (int period = 0; period < StallPeriods; period++) begin
        word = {6'(c), 1'b0, 3'd1, 6'(period + 1), 48'h0};
        expect_words[expect_count] = word;
        expected_queue[key_of(word)].push_back(expect_count);
        expect_count++;
      end
      word = {6'(c), 1'b1, 3'd0, 6'd1, 48'h0};
      expect_words[expect_count] = word;
      expected_queue[key_of(word)].push_back(expect_count);
      expect_count++;
    end
    for (int period = 0; period < StallPeriods; period++) begin
      for (int tap = 0; tap < 4; tap++) begin
        for (int channel = StallFirst; channel < StallFirst + StallChannels; channel++) begin
          if (tap == 0 || tap == 2) begin
            dump_words[dump_count] = {7'd0, 6'(channel), 1'b0, 2'(tap), 24'sd4096, -24'sd2048};
            dump_count++;
          end
          dump_words[dump_count] = {7'd0, 6'(channel), 1'b1, 2'(tap), 48'h0};
          dump_count++;
        end
      end
    end
    traffic_done = 1'b0;
    fork
      begin
        @(posedge clk_core);
        for (int i = first_record; i < dump_count; i++) begin
          #DriveDelay;
          present_record(i);
        end
        #DriveDelay;
        dump_valid = 1'b0;
        traffic_done = 1'b1;
      end
      while (!traffic_done) begin
        #DriveDelay;
        nco_ready = 1'b0;
        repeat (StallLow) @(posedge clk_core);
        #DriveDelay;
        nco_ready = 1'b1;
        repeat (StallHigh) @(posedge clk_core);
      end
    join
    wait_drained();
    check_totals();
  endtask

  task automatic test_plain(input string name);
    start_all();
    run_traffic(name, 0);
    final_snapshot();
  endtask

  // the case uses local channels 0 and 1 of each slice, and runs again on 9 and 14, whose
  // numbers have bit 3 set, and on 6 and 4, which differ in bit 1 alone
  task automatic test_taps();
    test_plain("taps");
    use_channel_map(9, 14, 6, 11);
    test_plain("taps");
    use_channel_map(6, 4, 2, 3);
    test_plain("taps");
  endtask

  // Channel 4 keeps slice 0's pilot path busy with records that never include a prompt, so its
  // epochs make no word. A record of channel 0 queues behind them while channel 0's L5 path is
  // stopped and started again, and each attempt sends the records one cycle later, so that in
  // one attempt the record reaches the wipe in the cycle of the start.
  localparam int RestartSteps = 32;
  localparam int RestartLead = 16;
  localparam int BusyRecords = 5;

  task automatic l5_restarts();
    logic [31:0] status;
    int phase;
    int busy_tap;
    busy_tap = 0;
    ahb_write(control_address(4), {2'b01, 1'b0, 5'd0, 8'd20, 16'h0100});
    ahb_write(control_address(0), {2'b01, 1'b0, 5'd20, 8'd20, 16'h0100});
    for (int step = 0; step < RestartSteps; step++) begin
      phase = 20 + step % 12;
      repeat (120) @(posedge clk_core);
      @(negedge clk_fab);
      fork
        begin
          repeat (RestartLead - 1) @(negedge clk_fab);
          ahb_write(control_address(0), {2'b00, 1'b0, 5'(phase), 8'd20, 16'h0100});
          ahb_write(control_address(0), {2'b01, 1'b0, 5'(phase), 8'd20, 16'h0100});
        end
        begin
          repeat (step) @(posedge clk_core);
          for (int record = 0; record <= BusyRecords; record++) begin
            #DriveDelay;
            dump_valid = 1'b1;
            if (record < BusyRecords) begin
              dump_data = {6'd4, 1'b1, 2'(busy_tap), 48'd0};
              busy_tap = busy_tap == 0 ? 2 : (busy_tap == 2 ? 3 : 0);
            end else begin
              dump_data = {6'd0, 1'b1, 2'd0, 48'd0};
            end
            do @(posedge clk_core);
            while (!dump_ready);
          end
          #DriveDelay;
          dump_valid = 1'b0;
        end
      join
      repeat (40) @(posedge clk_core);
      ahb_read(status_address(0), status);
      if (status[23:16] != 8'd0 || status[12:8] != 5'(phase % 20) || status[4])
        fail($sformatf("channel 0 status 0x%08h after an L5 start with phase %0d, expected period 0, phase %0d, epoch 0",
                       status, phase, phase % 20));
    end
    ahb_write(control_address(0), 32'h0);
    ahb_write(control_address(4), 32'h0);
  endtask

  task automatic test_ahb();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] written [16];
    logic [31:0] data;
    bit error;
    int channel;
    start_all();

    // identification and status
    expect_read(AddrIdentification, Identification, "identification");
    read_status(status);
    if (!status[0] || status[1] || status[5:4] != 2'b00 || !status[6])
      fail($sformatf("status after reset is 0x%08h, expected core ready, fabric ready, no buffer, no MBIST", status));
    expect_read(AddrSnapshotStatus, 32'h0, "snapshot status after reset");
    expect_read(AddrGains, 32'h0, "gains after reset");

    // refused sizes
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b0, AddrIdentification, 3'(size), "size");
      expect_error(1'b1, AddrGains, 3'(size), "size");
      expect_error(1'b0, state_address(5, 9), 3'(size), "size");
    end
    expect_read(AddrGains, 32'h0, "gains after writes of other sizes");

    // unmapped and read-only
    expect_error(1'b0, 16'h000C, 3'd2, "unmapped");
    expect_error(1'b0, 16'h0010, 3'd2, "unmapped");
    expect_error(1'b0, 16'h0110, 3'd2, "unmapped");
    expect_error(1'b0, 16'h0200, 3'd2, "unmapped");
    expect_error(1'b0, 16'h1000, 3'd2, "unmapped");
    expect_error(1'b0, 16'h3FFC, 3'd2, "unmapped");
    expect_error(1'b0, 16'h9000, 3'd2, "unmapped");
    expect_error(1'b0, 16'hC000, 3'd2, "unmapped");
    expect_error(1'b0, 16'hFFFC, 3'd2, "unmapped");
    expect_error(1'b1, 16'h0014, 3'd2, "unmapped");
    expect_error(1'b1, 16'hA000, 3'd2, "unmapped");
    expect_error(1'b1, AddrIdentification, 3'd2, "read-only");
    expect_error(1'b1, AddrStatus, 3'd2, "read-only");
    expect_error(1'b1, buffer_address(0, 3, 1), 3'd2, "read-only");
    expect_error(1'b1, buffer_address(1, 60, 7), 3'd2, "read-only");
    expect_error(1'b1, slice_address(1, 'h101), 3'd2, "channel status");
    expect_error(1'b1, slice_address(3, 'h11F), 3'd2, "channel status");
    expect_error(1'b1, slice_address(0, 'h160), 3'd2, "holding register");
    expect_read(AddrIdentification, Identification, "identification after refused writes");

    // capture addresses belong to the snapshot writer
    for (int slice = 0; slice < 4; slice++) begin
      expect_error(1'b0, slice_address(slice, 'h140), 3'd2, "capture");
      expect_error(1'b0, slice_address(slice, 'h14F), 3'd2, "capture");
      expect_error(1'b0, slice_address(slice, 'h150), 3'd2, "capture buffer");
      expect_error(1'b0, slice_address(slice, 'h156), 3'd2, "capture buffer");
      expect_error(1'b0, slice_address(slice, 'h15F), 3'd2, "capture");
      expect_error(1'b1, slice_address(slice, 'h143), 3'd2, "capture");
    end

    // unused slice addresses read 0 and ignore writes
    ahb_write(slice_address(2, 'h170), 32'hFFFF_FFFF);
    expect_read(slice_address(2, 'h170), 32'h0, "unused slice address");
    expect_read(slice_address(1, 'h3FF), 32'h0, "unused slice address");

    // gains broadcast, read back from slice 0
    ahb_write(AddrGains, 32'hF5A2_B3C4);
    expect_read(AddrGains, 32'h35A2_B3C4, "gains");
    for (int slice = 0; slice < 4; slice++)
      expect_read(slice_address(slice, 'h120), 32'h35A2_B3C4, $sformatf("gains of slice %0d", slice));
    ahb_write(slice_address(2, 'h120), 32'hC812_3456);
    expect_read(slice_address(2, 'h120), 32'h0812_3456, "gains of slice 2 alone");
    expect_read(slice_address(3, 'h120), 32'h35A2_B3C4, "gains of slice 3 after a write to slice 2");
    expect_read(AddrGains, 32'h35A2_B3C4, "gains read from slice 0");

    // read-write registers
    ahb_write(AddrSnapshotPeriod, 32'd50000);
    expect_read(AddrSnapshotPeriod, 32'd50000, "snapshot period");
    ahb_write(AddrSnapshotControl, 32'h0);
    expect_read(AddrSnapshotControl, 32'h0, "snapshot control");
    ahb_write(control_address(21), 32'h0A14_1234);
    expect_read(control_address(21), 32'h0A14_1234, "channel control");
    expect_read(control_address(22), 32'h0, "channel control of another channel");

    // state words, and the holding register for 48-bit values
    ahb_write(state_address(9, 0), 32'h1111_2222);
    ahb_write(state_address(9, 1), 32'hFEDC_ABCD);
    ahb_write(state_address(13, 0), 32'h3333_4444);
    ahb_write(state_address(13, 1), 32'h0123_5555);
    expect_read(state_address(9, 0), 32'h1111_2222, "state word 0");
    expect_read(state_address(9, 1), 32'hFEDC_ABCD, "state word 1 from the holding register");
    expect_read(slice_address(1, 'h160), 32'hFEDC_ABCD, "holding register");
    expect_read(state_address(13, 0), 32'h3333_4444, "state word 0 of a second channel");
    expect_read(state_address(9, 1), 32'h0123_5555, "word 1 address after another channel's low half");
    for (int word = 9; word < 16; word++) begin
      written[word] = $urandom();
      ahb_write(state_address(42, word), written[word]);
    end
    for (int word = 9; word < 16; word++)
      expect_read(state_address(42, word), written[word], "software state word");

    // an unselected transfer does nothing
    ahb_request(1'b0, 1'b0, 1'b1, AddrGains, 32'h0000_0001, 3'd2, data, error);
    if (error)
      fail("a transfer with ahb_hsel low got an ERROR response");
    expect_read(AddrGains, 32'h35A2_B3C4, "gains after an unselected write");

    // pipelined write and read of one register
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = AddrGains;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do @(posedge clk_fab);
    while (!ahb_hready);
    #DriveDelay;
    ahb_hwdata = 32'h7D55_AA55;
    ahb_hwrite = 1'b0;
    do @(posedge clk_fab);
    while (!ahb_hready);
    if (ahb_hresp)
      fail("pipelined write of the gains ended with ERROR");
    #DriveDelay;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge clk_fab);
    while (!ahb_hready);
    if (ahb_hresp || ahb_hrdata != 32'h3D55_AA55)
      fail($sformatf("pipelined read after a write of the gains returned 0x%08h, error %0d", ahb_hrdata, ahb_hresp));
    expect_read(AddrIdentification, Identification, "identification after pipelined transfers");

    // crossings: random core-domain writes and reads
    for (int i = 0; i < 16; i++) begin
      channel = $urandom_range(0, 63);
      value = $urandom();
      ahb_write(state_address(channel, 9 + i % 7), value);
      expect_read(AddrIdentification, Identification, "identification between core accesses");
      expect_read(state_address(channel, 9 + i % 7), value, "software state word through the bridge");
    end

    // L5 restarts of channel 0 met by its own queued record
    l5_restarts();

    // core-domain accesses refused during a core reset
    assert_core_reset();
    repeat (3) @(posedge clk_fab);
    expect_error(1'b0, AddrGains, 3'd2, "gains during the core reset");
    expect_error(1'b1, state_address(4, 10), 3'd2, "state word during the core reset");
    expect_read(AddrIdentification, Identification, "identification during the core reset");
    read_status(status);
    if (status[0])
      fail("status shows core ready during the core reset");
    release_core_reset();
    wait_ready();
    expect_read(AddrGains, 32'h0, "gains after the core reset");
    expect_read(state_address(42, 12), 32'h0, "state word after the core reset");

    // first write after a fabric reset
    ahb_write(AddrGains, 32'h0000_7777);
    assert_fab_reset();
    repeat (5) @(posedge clk_fab);
    release_fab_reset();
    ahb_transfer_now(1'b1, AddrGains, 32'h00AB_CDEF, data, error);
    if (error)
      fail("the write issued in the first cycle after the fabric reset ended with ERROR");
    expect_read(AddrGains, 32'h00AB_CDEF, "gains written in the first cycle after the fabric reset");

    assert_fab_reset();
    repeat (3) @(posedge clk_fab);
    release_fab_reset();
    ahb_transfer_now(1'b1, state_address(37, 11), 32'h5EED_0037, data, error);
    if (error)
      fail("the state word write issued in the first cycle after the fabric reset ended with ERROR");
    expect_read(state_address(37, 11), 32'h5EED_0037, "state word written in the first cycle after the fabric reset");

    // fabric reset during a core-domain access
    ahb_write(state_address(50, 10), 32'h5A5A_1234);
    fork
      begin
        logic [31:0] unused;
        bit refused;
        ahb_transfer(1'b1, state_address(51, 10), 32'h1357_9BDF, 3'd2, unused, refused);
      end
      begin
        repeat (2) @(posedge clk_fab);
        assert_fab_reset();
      end
    join
    repeat (4) @(posedge clk_fab);
    release_fab_reset();
    ahb_transfer_now(1'b0, state_address(50, 10), 32'h0, data, error);
    if (error || data != 32'h5A5A_1234)
      fail($sformatf("first read after a fabric reset during a core access returned 0x%08h, error %0d", data, error));
    ahb_read(state_address(51, 10), data);
    if (data != 32'h0 && data != 32'h1357_9BDF)
      fail($sformatf("the write cut by the fabric reset left 0x%08h", data));
    expect_read(AddrGains, 32'h00AB_CDEF, "gains after the fabric resets");
  endtask

  task automatic test_snapshot();
    int buffer_x;
    int buffer_y;
    int buffer;
    int sequence_x;
    int sequence_y;
    int first_sequence;
    logic [1:0] readable;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] first_data;
    bit error;
    bit first_error;
    bit stop_reading;
    start_all();

    // nothing is readable before the first snapshot
    expect_error(1'b0, buffer_address(0, 0, 0), 3'd2, "buffer 0 before any snapshot");
    expect_error(1'b0, buffer_address(1, 63, 7), 3'd2, "buffer 1 before any snapshot");
    run_traffic("short", 0);

    // first snapshot on request
    take_snapshot(buffer_x);
    buffer_y = 1 - buffer_x;
    read_buffer(buffer_x, 1'b1, 0);
    check_buffer(buffer_x, 1, 1, "first snapshot");
    ahb_read(AddrSnapshotStatus, status);
    if (status[31:16] != 16'd1 || !status[4 + buffer_x] || status[0])
      fail($sformatf("snapshot status 0x%08h after the first snapshot", status));
    expect_error(1'b0, buffer_address(buffer_y, 5, 2), 3'd2, "buffer not yet written");

    // a held buffer is read on clk_fab alone
    core_clock_held = 1'b1;
    for (int word = 0; word < 48; word++)
      if (word % 8 != 7)
        expect_read(buffer_address(buffer_x, word / 8, word % 8), meas_words[(word / 8) * 7 + word % 8],
                    "held buffer read with clk_core stopped");
    expect_read(buffer_address(buffer_x, 63, 7), 32'd1, "held buffer read with clk_core stopped");
    core_clock_held = 1'b0;

    // the periodic writer fills the other buffer, then has to skip
    ahb_write(AddrSnapshotPeriod, 32'd4096);
    ahb_write(AddrSnapshotControl, 32'h2);
    wait_readable(2'(1 << buffer_y), 1'b1, 3000, readable);
    read_buffer(buffer_x, 1'b1, 5);
    check_buffer(buffer_x, 1, 1, "first snapshot read out over more than one period");
    read_buffer(buffer_y, 1'b0, 0);
    check_buffer(buffer_y, 2, 1, "second snapshot");
    ahb_read(AddrSnapshotStatus, status);
    if (!status[0])
      fail($sformatf("no overrun after a period with both buffers held, snapshot status 0x%08h", status));
    if (status[31:16] != 16'd2)
      fail($sformatf("snapshot status shows sequence number %0d while both buffers are held, expected 2", status[31:16]));
    ahb_write(AddrSnapshotControl, 32'h0);
    wait_writer_idle();
    ahb_write(AddrSnapshotStatus, 32'h1);
    ahb_read(AddrSnapshotStatus, status);
    if (status[0])
      fail("the overrun bit did not clear on a write of 1");

    // a request with both buffers held is skipped
    ahb_write(AddrSnapshotControl, 32'h1);
    repeat (600) @(posedge clk_fab);
    ahb_read(AddrSnapshotStatus, status);
    if (!status[0] || status[1] || status[31:16] != 16'd2)
      fail($sformatf("a request with both buffers held must be skipped with an overrun, snapshot status 0x%08h", status));
    read_buffer(buffer_x, 1'b0, 0);
    check_buffer(buffer_x, 1, 1, "held buffer after a skipped request");
    read_buffer(buffer_y, 1'b0, 0);
    check_buffer(buffer_y, 2, 1, "second held buffer after a skipped request");

    // a released buffer is refused, then refilled, and the held one is kept
    release_buffer(buffer_x);
    expect_error(1'b0, buffer_address(buffer_x, 0, 7), 3'd2, "released buffer");
    take_snapshot(buffer);
    if (buffer != buffer_x)
      fail($sformatf("the writer filled buffer %0d, which software still holds", buffer));
    read_buffer(buffer_x, 1'b0, 0);
    check_buffer(buffer_x, -1, 1, "refilled buffer");
    sequence_x = snapshot_sequence;
    ahb_read(AddrSnapshotStatus, status);
    if (sequence_x <= 2 || status[31:16] != 16'(sequence_x))
      fail($sformatf("refilled buffer holds sequence number %0d, snapshot status 0x%08h", sequence_x, status));
    read_buffer(buffer_y, 1'b0, 0);
    check_buffer(buffer_y, 2, 1, "held buffer after the refill");

    // core reset in mid-fill, after which both buffers come back free
    release_buffer(buffer_y);
    ahb_write(AddrSnapshotControl, 32'h1);
    ahb_read(AddrSnapshotStatus, status);
    if (!status[1])
      fail($sformatf("snapshot writer not busy right after a request, snapshot status 0x%08h", status));
    assert_core_reset();
    repeat (6) @(posedge clk_fab);
    release_core_reset();
    ahb_transfer_now(1'b0, buffer_address(buffer_x, 0, 7), 32'h0, data, error);
    if (!error && data != 32'(sequence_x))
      fail($sformatf("held buffer read at the core reset release returned 0x%08h with OKAY", data));
    wait_ready();
    wait_readable(2'b11, 1'b0, 200, readable);
    expect_error(1'b0, buffer_address(buffer_x, 0, 7), 3'd2, "buffer held across a core reset");
    take_snapshot(buffer);
    read_buffer(buffer, 1'b0, 0);
    check_buffer(buffer, 1, 0, "first snapshot after a core reset");
    release_buffer(buffer);

    // core reset in mid-readout of a snapshot with a marker word
    marker_value = 32'h1234_5678;
    ahb_write(state_address(5, 2), marker_value);
    take_snapshot(buffer);
    read_buffer(buffer, 1'b0, 0);
    check_buffer(buffer, 2, 0, "snapshot with a marker word");
    stop_reading = 1'b0;
    fork
      begin
        int word;
        word = 0;
        while (!stop_reading) begin
          ahb_transfer(1'b0, buffer_address(buffer, word / 8, word % 8), 32'h0, 3'd2, data, error);
          if (!error && data !== expected_zeros(word, 2))
            fail($sformatf("buffer %0d word %0d read as 0x%08h with OKAY around a core reset", buffer, word, data));
          word = (word + 13) % 512;
        end
      end
      begin
        repeat (20) @(posedge clk_fab);
        assert_core_reset();
        repeat (8) @(posedge clk_fab);
        stop_reading = 1'b1;
      end
    join
    release_core_reset();
    ahb_transfer_now(1'b0, buffer_address(buffer, 5, 0), 32'h0, data, error);
    if (!error && data != marker_value)
      fail($sformatf("buffer read at the core reset release in mid-readout returned 0x%08h with OKAY", data));
    marker_value = 32'h0;
    wait_ready();
    wait_readable(2'b11, 1'b0, 200, readable);
    take_snapshot(buffer);
    read_buffer(buffer, 1'b0, 0);
    check_buffer(buffer, 1, 0, "first snapshot after a core reset in mid-readout");

    // fabric reset in mid-fill, with a read at the pin release
    release_all();
    ahb_write(AddrSnapshotControl, 32'h1);
    repeat (30) @(posedge clk_fab);
    assert_fab_reset();
    repeat (4) @(posedge clk_fab);
    release_fab_reset();
    ahb_transfer_now(1'b0, buffer_address(0, 63, 7), 32'h0, first_data, first_error);
    wait_readable(2'b11, 1'b1, 3000, readable);
    buffer = readable[0] ? 0 : 1;
    read_buffer(buffer, 1'b0, 0);
    check_buffer(buffer, -1, 0, "snapshot filled across a fabric reset");
    first_sequence = snapshot_sequence;
    if (first_sequence < 2)
      fail($sformatf("snapshot filled across a fabric reset holds sequence number %0d", first_sequence));
    if (!first_error && (buffer != 0 || first_data != 32'(first_sequence)))
      fail($sformatf("read at the fabric reset release returned 0x%08h with OKAY before buffer 0 was handed over", first_data));

    // fabric reset in mid-readout
    stop_reading = 1'b0;
    fork
      begin
        int word;
        word = 0;
        while (!stop_reading) begin
          ahb_read(buffer_address(buffer, word / 8, word % 8), data);
          if (!ahb_aborted && data !== expected_zeros(word, first_sequence))
            fail($sformatf("buffer %0d word %0d read as 0x%08h before a fabric reset", buffer, word, data));
          word = (word + 7) % 512;
        end
      end
      begin
        repeat (25) @(posedge clk_fab);
        stop_reading = 1'b1;
        assert_fab_reset();
      end
    join
    repeat (3) @(posedge clk_fab);
    release_fab_reset();
    ahb_transfer_now(1'b0, buffer_address(buffer, 17, 7), 32'h0, first_data, first_error);
    if (!first_error && first_data != 32'(first_sequence))
      fail($sformatf("read at the fabric reset release in mid-readout returned 0x%08h", first_data));
    wait_readable(2'(1 << buffer), 1'b1, 200, readable);
    read_buffer(buffer, 1'b0, 0);
    check_buffer(buffer, first_sequence, 0, "held buffer after a fabric reset in mid-readout");
    ahb_read(AddrSnapshotStatus, status);
    if (status[5:4] != 2'(1 << buffer))
      fail($sformatf("snapshot status 0x%08h after a fabric reset, expected buffer %0d handed over", status, buffer));
    release_buffer(buffer);
    expect_error(1'b0, buffer_address(buffer, 2, 3), 3'd2, "buffer released after a fabric reset");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit tap_stop;
    bit background_stop;
    int idcode_reads;
    start_all();

    // core reset in mid-traffic
    load_case("short");
    run_setup();
    ahb_write(state_address(1, 9), 32'hCAFE_F00D);
    dump_abort = 1'b0;
    fork
      drive_dumps(0);
      begin
        wait (accepted_count >= dump_count / 3);
        assert_core_reset();
        repeat (4) @(posedge clk_fab);
        release_core_reset();
        ahb_transfer_now(1'b0, state_address(1, 9), 32'h0, data, error);
        if (!error && (data != 32'h0 || core_cycle - core_release_cycle < 256))
          fail($sformatf("state word read at the core reset release returned 0x%08h after %0d cycles",
                         data, core_cycle - core_release_cycle));
      end
    join
    wait_dump_ready_after_reset();
    expect_read(state_address(1, 9), 32'h0, "software state word after the core reset");
    if (nco_valid)
      fail("nco_valid is high after the core reset with no traffic");

    // a core-domain access in flight when the core reset asserts
    assert_core_reset();
    repeat (3) @(posedge clk_fab);
    release_core_reset();
    repeat (24) @(posedge clk_core);
    fork
      ahb_transfer(1'b0, state_address(2, 9), 32'h0, 3'd2, data, error);
      begin
        repeat (60) @(posedge clk_core);
        if (ahb_served != ahb_requested)
          assert_core_reset();
      end
    join
    if (!rst_core_n) begin
      if (!error)
        fail("a core-domain access in flight at the core reset ended with OKAY");
      repeat (2) @(posedge clk_fab);
      release_core_reset();
    end else begin
      fail($sformatf("a state word read issued during the state SRAM clear ended after %0d cycles, error %0d",
                     ahb_done_cycle - core_release_cycle, error));
    end
    wait_ready();
    wait_dump_ready_after_reset();

    // the whole case after the reset, with a fabric and a TAP reset in mid-traffic
    load_case("short");
    run_setup();
    ahb_write(state_address(2, 10), 32'h5A5A_1234);
    tap_reset_by_tms();
    dump_abort = 1'b0;
    tap_stop = 1'b0;
    background_stop = 1'b0;
    idcode_reads = 0;
    fork
      begin
        drive_dumps(0);
        wait_drained();
        tap_stop = 1'b1;
      end
      begin
        while (!background_stop) begin
          ahb_read(state_address(2, 10), data);
          if (!ahb_aborted && data != 32'h5A5A_1234)
            fail($sformatf("software state word read 0x%08h during traffic", data));
          ahb_transfer(1'b1, state_address(3, 11), 32'h0000_0033, 3'd2, unused, error);
        end
      end
      begin
        wait (accepted_count >= dump_count / 4);
        background_stop = 1'b1;
        assert_fab_reset();
        repeat (5) @(posedge clk_fab);
        release_fab_reset();
        ahb_transfer_now(1'b0, state_address(2, 10), 32'h0, data, error);
        if (error || data != 32'h5A5A_1234)
          fail($sformatf("read at the fabric reset release in mid-traffic returned 0x%08h, error %0d", data, error));
      end
      begin
        while (!tap_stop) begin
          tap_instruction(4'h1);
          check_idcode("during traffic");
          idcode_reads++;
          if (idcode_reads == 2) begin
            tap_scan_start(1, 4, 32'h9);
            repeat (5) @(posedge tap_tck);
            #3.0;
            tap_trst_n = 1'b0;
            wait (tap_served == tap_requested);
            repeat (2) @(posedge tap_tck);
            #4.0;
            tap_release_reset();
            check_idcode("first scan after the TAP reset");
          end
        end
      end
    join
    check_totals();
    final_snapshot();
    if (idcode_reads < 3)
      fail($sformatf("only %0d IDCODE reads during the traffic", idcode_reads));
  endtask

  task automatic poll_mbist_once(output logic [31:0] value);
    tap_instruction(4'h9);
    tap_shift_dr(16, 32'h0, value);
    if (value[1])
      mbist_window = 1'b1;
  endtask

  // polls until done, or until the run is within 300 cycles of its specified end
  task automatic poll_mbist(input longint end_cycle, output logic [15:0] result, output longint first_running,
                            output longint last_running);
    logic [31:0] value;
    int polls;
    polls = 0;
    first_running = 0;
    last_running = 0;
    tap_instruction(4'h9);
    do begin
      repeat (8) @(posedge tap_tck);
      tap_shift_dr(16, 32'h0, value);
      result = value[15:0];
      if (result[1]) begin
        if (first_running == 0)
          first_running = tap_capture_cycle;
        last_running = tap_capture_cycle;
        mbist_window = 1'b1;
      end
      polls++;
      if (polls > 400) begin
        fail($sformatf("MBIST not done after %0d polls, status 0x%04h", polls, result));
        return;
      end
    end while (!result[0] && core_cycle < end_cycle - 300);
  endtask

  // Capture-DR comes at the third rising tap_tck edge after a scan is issued, so the scan is
  // issued at the edge that puts the capture at the first edge at or after the target cycle.
  task automatic capture_status_at(input longint target, output logic [1:0] status, output longint capture_cycle);
    logic [31:0] value;
    do @(posedge tap_tck);
    while (real'(core_cycle) + 120.0 / core_period_ns < real'(target));
    tap_shift_dr(2, 32'h0, value);
    status = value[1:0];
    capture_cycle = tap_capture_cycle;
    if (status[1])
      mbist_window = 1'b1;
  endtask

  // test_mode changes only with clk_core and clk_fab stopped low
  task automatic set_test_mode(input bit value);
    clocks_held = 1'b1;
    #40.0;
    test_mode = value;
    scan_en = 1'b0;
    #40.0;
    clocks_held = 1'b0;
  endtask

  // MBIST run length, counted from the clk_core edge that takes the start, the third after the
  // Update-DR edge
  localparam int MbistStartEdges = 3;
  localparam int MbistCycles = 21583;
  localparam int TestResetReadyEdge = 260;

  // in test mode the core reset bypasses the synchronizers, so it changes only with the clocks stopped
  task automatic test_mode_core_reset();
    longint edges;
    clocks_held = 1'b1;
    #40.0;
    rst_core_n = 1'b0;
    dump_abort = 1'b1;
    #40.0;
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    ready_seen = 1'b0;
    foreach (l1_enabled[channel])
      l1_enabled[channel] = 1'b0;
    #40.0;
    clocks_held = 1'b0;
    while (!ready_seen)
      @(posedge clk_core);
    edges = ready_cycle - core_release_cycle + 1;
    $display("dump_ready high at rising edge %0d of clk_core after a core reset in test mode", edges);
    if (edges != TestResetReadyEdge)
      fail($sformatf("dump_ready was first high at rising edge %0d of clk_core after a core reset in test mode, expected %0d",
                     edges, TestResetReadyEdge));
  endtask

  task automatic tap_release_reset();
    tap_trst_n = 1'b1;
    tap_tms = 1'b0;
    repeat (3) @(posedge tap_tck);
  endtask

  task automatic test_mbist();
    logic [15:0] result;
    logic [31:0] status;
    logic [31:0] value;
    longint first_running;
    longint last_running;
    longint start_cycle;
    longint end_cycle;
    logic [1:0] status_early;
    logic [1:0] status_late;
    longint capture_early;
    longint capture_late;
    int buffer;
    start_all();

    // TAP
    tap_reset_by_tms();
    check_idcode("after Test-Logic-Reset");
    tap_instruction(4'h1);
    check_idcode("IR 0x1");
    check_bypass(4'hF);
    check_bypass(4'h3);
    check_bypass(4'h0);

    // traffic, then a snapshot left readable
    run_traffic("short", 0);
    take_snapshot(buffer);

    // a start is ignored in functional mode
    tap_instruction(4'h8);
    tap_shift_dr(1, 32'h1, value);
    repeat (200) @(posedge clk_core);
    tap_instruction(4'h9);
    tap_shift_dr(16, 32'h0, value);
    if (value[1] || !dump_ready)
      fail($sformatf("MBIST started with test_mode low, status 0x%04h", value[15:0]));

    // mbist mode, and a core reset in it
    set_test_mode(1'b1);
    for (int slice = 0; slice < 4; slice++)
      ahb_write(state_address(8 + slice, 9), 32'h7E57_0000 | 32'(slice));
    test_mode_core_reset();
    wait_ready();
    for (int slice = 0; slice < 4; slice++)
      expect_read(state_address(8 + slice, 9), 32'h0, $sformatf("state word of slice %0d after a core reset in test mode", slice));

    // MBIST
    tap_instruction(4'h8);
    mbist_watch = 1'b1;
    tap_shift_dr(1, 32'h1, value);
    start_cycle = tap_update_cycle;
    end_cycle = start_cycle + MbistStartEdges + MbistCycles;
    poll_mbist_once(value);
    if (!value[1])
      fail($sformatf("MBIST_STATUS 0x%04h does not show MBIST running after the start", value[15:0]));
    read_status(status);
    if (!status[1])
      fail($sformatf("status 0x%08h does not show MBIST running", status));
    expect_error(1'b0, buffer_address(buffer, 1, 1), 3'd2, "snapshot read during MBIST");
    expect_error(1'b0, state_address(6, 9), 3'd2, "state word read during MBIST");
    expect_error(1'b1, state_address(7, 12), 3'd2, "state word write during MBIST");
    expect_error(1'b0, AddrGains, 3'd2, "gains read during MBIST");
    expect_error(1'b1, control_address(2), 3'd2, "channel control write during MBIST");

    // a TAP reset does not stop the run
    #3.0;
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    #4.0;
    tap_release_reset();
    check_idcode("first scan after a TAP reset during MBIST");
    poll_mbist(end_cycle, result, first_running, last_running);

    // run length, from one capture ahead of the specified end and one after it
    if (!result[0]) begin
      capture_status_at(end_cycle - 30, status_early, capture_early);
      capture_status_at(end_cycle + 16, status_late, capture_late);
      $display("MBIST_STATUS 0b%02b at %0d cycles and 0b%02b at %0d cycles from the specified end, %0d cycles after the start",
               status_early, capture_early - end_cycle, status_late, capture_late - end_cycle, end_cycle - start_cycle);
      if (status_early != 2'b10)
        fail($sformatf("MBIST_STATUS is 0b%02b %0d cycles before the specified end of the run, expected running",
                       status_early, end_cycle - capture_early));
      else
        last_running = capture_early;
      if (status_late != 2'b01)
        fail($sformatf("MBIST_STATUS is 0b%02b %0d cycles after the specified end of the run, expected done",
                       status_late, capture_late - end_cycle));
      tap_shift_dr(16, 32'h0, value);
      result = value[15:0];
    end else begin
      fail($sformatf("MBIST_STATUS shows done %0d cycles after the start, before the specified end",
                     tap_capture_cycle - start_cycle));
    end
    mbist_watch = 1'b0;
    mbist_window = 1'b0;
    if (port_active)
      active_to.push_back(core_cycle);
    $display("MBIST status 0x%04h, running seen from %0d to %0d cycles after the start",
             result, first_running - start_cycle, last_running - start_cycle);
    if (result[15:2] != 0)
      fail($sformatf("MBIST reports failing SRAMs, status 0x%04h", result));
    if (first_running == 0)
      fail($sformatf("MBIST status 0x%04h, running was never seen", result));
    else if (!result[0] || result[1])
      fail($sformatf("MBIST status 0x%04h after the run, expected done alone", result));
    foreach (active_from[i])
      assert (active_to[i] <= first_running || active_from[i] > last_running)
        else $error("dump_ready or nco_valid was high %0d to %0d cycles after the MBIST start, while MBIST ran",
                    active_from[i] - start_cycle, active_to[i] - start_cycle);

    // functional mode, both resets, then the case again from the cleared SRAMs
    set_test_mode(1'b0);
    #1.3;
    rst_core_n = 1'b0;
    dump_abort = 1'b1;
    #6.1;
    rst_fab_n = 1'b0;
    ahb_abort = 1'b1;
    repeat (4) @(posedge clk_fab);
    #2.2;
    rst_fab_n = 1'b1;
    ahb_abort = 1'b0;
    release_core_reset();
    wait_ready();
    wait_dump_ready_after_reset();
    read_status(status);
    if (status[5:4] != 2'b00 || status[1])
      fail($sformatf("status 0x%08h after MBIST and both resets", status));
    dump_abort = 1'b0;
    run_traffic("short", 0);
    final_snapshot();
  endtask

  // A software write of a loop state word meets the loop update of its channel. Each trial starts
  // from the same pair, and the offset is the core cycle of the write's address phase less that
  // of the record transfer that starts the update, both read from core_cycle.
  localparam int OrderingChannel = 13;
  localparam logic [31:0] OrderingGains = 32'h0002_1443;
  localparam int OrderingReach = 40;
  localparam int OrderingFarCycles = 300;
  localparam int OrderingSettle = 16;
  localparam int OrderingTimeout = 200;
  localparam int OrderingTrials = 120;
  localparam int NoWrite = 0;
  localparam int FarWrite = 1;
  localparam int TimedWrite = 2;

  logic [15:0] watched_address = '0;
  longint watched_cycle = 0;
  longint transfer_cycle = 0;

  always @(posedge clk_fab)
    if (ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite && ahb_haddr == watched_address)
      watched_cycle <= core_cycle;

  always @(posedge clk_core)
    if (rst_core_n && dump_valid && dump_ready)
      transfer_cycle <= core_cycle;

  task automatic send_records(input int records);
    for (int i = 0; i < records; i++) begin
      #DriveDelay;
      present_record(i);
    end
    #DriveDelay;
    dump_valid = 1'b0;
  endtask

  // pairs are {high word, low word}
  task automatic read_pair(input int channel, input int word, output logic [63:0] pair);
    logic [31:0] low;
    logic [31:0] high;
    ahb_read(state_address(channel, word), low);
    ahb_read(state_address(channel, word + 1), high);
    pair = {high, low};
  endtask

  function automatic int words_sent(int first_word, logic [9:0] key, output logic [63:0] last);
    int found;
    found = 0;
    last = '0;
    for (int i = first_word; i < loose_words.size(); i++)
      if (loose_words[i][63:54] == key) begin
        last = loose_words[i];
        found++;
      end
    return found;
  endfunction

  // a timed write is issued after write_lead fab cycles and the records after record_lead core
  // cycles, both counted from one falling edge of clk_fab
  task automatic ordering_trial(input int channel, input int word, input logic [63:0] start, input int records,
                                input int write_kind, input int write_lead, input int record_lead,
                                input logic [31:0] value, output logic [63:0] pair, output logic [63:0] sent,
                                output int offset);
    logic [31:0] unused;
    logic [9:0] key;
    bit error;
    int first_word;
    int found;
    longint waited_from;

    // same start for every trial
    ahb_write(state_address(channel, word), start[31:0]);
    ahb_write(state_address(channel, word + 1), start[63:32]);
    first_word = loose_words.size();

    if (write_kind == TimedWrite) begin
      @(negedge clk_fab);
      fork
        begin
          repeat (write_lead) @(negedge clk_fab);
          ahb_transfer_now(1'b1, state_address(channel, word), value, unused, error);
          if (error)
            fail($sformatf("write of state word %0d of channel %0d ended with ERROR", word, channel));
        end
        begin
          repeat (record_lead) @(posedge clk_core);
          send_records(records);
        end
      join
    end else begin
      if (write_kind == FarWrite) begin
        ahb_write(state_address(channel, word), value);
        repeat (OrderingFarCycles) @(posedge clk_core);
      end
      send_records(records);
    end
    offset = int'(watched_cycle - transfer_cycle);

    // the loop word of this update, then the pair once the update has written it back
    key = {6'(channel), 1'b0, word == 0 ? 3'd0 : 3'd1};
    waited_from = core_cycle;
    while (words_sent(first_word, key, sent) == 0 && core_cycle - waited_from < OrderingTimeout)
      @(posedge clk_core);
    repeat (OrderingSettle) @(posedge clk_core);
    read_pair(channel, word, pair);
    found = words_sent(first_word, key, sent);
    if (found != 1)
      fail($sformatf("channel %0d sent %0d words of kind %0d in one trial, expected 1", channel, found, key[2:0]));
  endtask

  task automatic ordering_sweep(input string what, input int channel, input int word, input logic [63:0] start,
                                input int records, input logic [31:0] value);
    logic [63:0] mask;
    logic [63:0] pair;
    logic [63:0] sent;
    logic [63:0] alone;
    logic [63:0] alone_sent;
    logic [63:0] first;
    logic [63:0] first_sent;
    int outcome [2 * OrderingReach + 1];
    int offset;
    int write_lead;
    int record_lead;
    int base;
    int target;
    int trials;
    int missing;
    int result;
    int counts [4];
    string lost;
    string absent;

    // word 5 carries the DLL sequence count, which moves on at every trial
    mask = word == 0 ? '1 : {32'hFFC0_FFFF, 32'hFFFF_FFFF};
    watched_address = state_address(channel, word);

    ahb_write(state_address(channel, word), start[31:0]);
    ahb_write(state_address(channel, word + 1), start[63:32]);
    read_pair(channel, word, pair);
    if ((pair & mask) !== start)
      fail($sformatf("%s: state words %0d and %0d read 0x%016h after a write of 0x%016h", what, word, word + 1, pair, start));

    // references
    ordering_trial(channel, word, start, records, NoWrite, 0, 0, value, alone, alone_sent, offset);
    ordering_trial(channel, word, start, records, FarWrite, 0, 0, value, first, first_sent, offset);
    $display("%s: update alone 0x%016h, write %0d cycles ahead then update 0x%016h", what, alone, -offset, first);
    if ((alone & mask) == (first & mask) || alone[31:0] == value || (first & mask) == ({alone[63:32], value} & mask)) begin
      fail($sformatf("%s: the references do not tell the orders apart", what));
      return;
    end

    foreach (outcome[i])
      outcome[i] = 0;
    missing = 2 * OrderingReach + 1;
    base = 0;
    target = -OrderingReach;
    trials = 0;
    while (missing > 0 && trials < OrderingTrials && !abort_requested) begin
      while (outcome[target + OrderingReach] != 0)
        target = target == OrderingReach ? -OrderingReach : target + 1;
      write_lead = target > base ? (target - base + 1) / 2 : 0;
      record_lead = base + 2 * write_lead - target;
      ordering_trial(channel, word, start, records, TimedWrite, write_lead, record_lead, value, pair, sent, offset);
      trials++;
      base = offset - 2 * write_lead + record_lead;

      // write then update, update then write, or neither
      if ((pair & mask) == (first & mask) && sent[47:0] == first_sent[47:0])
        result = 1;
      else if ((pair & mask) == ({alone[63:32], value} & mask) && sent[47:0] == alone_sent[47:0])
        result = 2;
      else
        result = 3;
      if (result == 3)
        fail($sformatf("%s: write at offset %0d left 0x%016h and sent 0x%012h, %s",
                       what, offset, pair, sent[47:0],
                       (pair & mask) == (alone & mask) ? "the update of the old value, so the write was lost"
                                                       : "which is neither order"));
      if (word != 0 && pair[53:48] != sent[53:48])
        fail($sformatf("%s: word %0d holds sequence %0d, the code word sent %0d", what, word + 1, pair[53:48], sent[53:48]));
      if (offset >= -OrderingReach && offset <= OrderingReach) begin
        if (outcome[offset + OrderingReach] == 0)
          missing--;
        if (outcome[offset + OrderingReach] != 3)
          outcome[offset + OrderingReach] = result;
      end
    end

    // summary
    foreach (counts[i])
      counts[i] = 0;
    lost = "";
    absent = "";
    foreach (outcome[i]) begin
      counts[outcome[i]]++;
      if (outcome[i] == 3)
        lost = {lost, $sformatf(" %0d", i - OrderingReach)};
      if (outcome[i] == 0)
        absent = {absent, $sformatf(" %0d", i - OrderingReach)};
    end
    $display("%s: %0d trials, offsets %0d to %0d: %0d write then update, %0d update then write, %0d neither",
             what, trials, -OrderingReach, OrderingReach, counts[1], counts[2], counts[3]);
    if (counts[3] > 0)
      $display("%s: wrong result at offsets%s", what, lost);
    if (counts[0] > 0)
      fail($sformatf("%s: no trial at offsets%s", what, absent));
    if (counts[1] == 0 || counts[2] == 0)
      fail($sformatf("%s: the sweep never reached one of the orders", what));
  endtask

  task automatic test_ordering();
    start_all();
    compare_words = 1'b0;
    ahb_write(AddrGains, OrderingGains);
    expect_read(AddrGains, OrderingGains, "gains");
    ahb_write(control_address(OrderingChannel), 32'h8000_0000);

    // carrier integrator F against a prompt
    dump_words[0] = {7'd0, 6'(OrderingChannel), 1'b0, 2'd1, 24'sh012345, 24'sh00A000};
    ordering_sweep("word 0 and the carrier update", OrderingChannel, 0, 64'hC000_0012_0000_1000, 1, 32'h2589_7284);

    // code word C against an early and late pair
    dump_words[0] = {7'd0, 6'(OrderingChannel), 1'b0, 2'd0, 24'sh030000, 24'sh000000};
    dump_words[1] = {7'd0, 6'(OrderingChannel), 1'b0, 2'd2, 24'sh010000, 24'sh008000};
    ordering_sweep("word 4 and the DLL update", OrderingChannel, 4, 64'h0000_0034_FFFF_F000, 2, 32'h6C1E_0F35);
    $display("%0d aid invariant checks", invariant_checks);
  endtask

  // The bench stands in for the correlator bank of one channel. Each code period it forms the
  // early, prompt and late records of a signal that moves against the replica by the latest
  // carrier and code words, and the carrier and code loops close through the block.
  localparam int LoopChannel = 22;
  localparam int LoopPeriods = 400;
  localparam int LoopWindow = 100;
  localparam int LoopTrace = 50;
  localparam int LoopTimeout = 400;
  localparam real Pi = 3.14159265358979;
  localparam real LoopDoppler = 3.2;
  localparam real LoopCodeStart = 0.2;
  localparam real LoopAmplitude = 1048576.0;
  localparam real CodePeriodSeconds = 1.0e-3;
  localparam real CarrierPerChip = 1540.0;
  localparam real WordUnit = 1.0 / 4294967296.0;
  localparam real LoopCodeLimit = 0.02;
  localparam real LoopPhaseLimit = 0.01;
  localparam real LoopDopplerLimit = 0.01;

  // kp 24, ki 21, kf 8, kc 19, k5 0 and kd 24. At 1 ms, kd 24 and kc 19 give 0.128 and 0.004
  // per update, close to critical damping of the code loop
  localparam logic [31:0] LoopGains = {2'd0, 5'd24, 5'd0, 5'd19, 5'd8, 5'd21, 5'd24};

  function automatic logic [23:0] rounded(real value);
    return 24'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5));
  endfunction

  function automatic real triangle(real offset);
    real distance;
    distance = offset < 0.0 ? -offset : offset;
    return distance < 1.0 ? 1.0 - distance : 0.0;
  endfunction

  function automatic real wrapped_phase(real value);
    return value - 2.0 * Pi * $floor(value / (2.0 * Pi) + 0.5);
  endfunction

  function automatic real magnitude_of(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic logic [63:0] loop_record(int tap, real amplitude, real phase);
    return {7'd0, 6'(LoopChannel), 1'b0, 2'(tap), rounded(amplitude * $cos(phase)), rounded(amplitude * $sin(phase))};
  endfunction

  task automatic test_codeloop();
    int carrier_key;
    int code_key;
    int waited;
    real phase;
    real code_phase;
    real carrier_word;
    real code_word;
    real worst_code;
    real worst_phase;
    real doppler_sum;
    real doppler_mean;
    start_all();
    compare_words = 1'b0;
    carrier_key = LoopChannel << 4;
    code_key = (LoopChannel << 4) | 1;
    foreach (words_of_key[key])
      words_of_key[key] = 0;
    ahb_write(AddrGains, LoopGains);
    ahb_write(control_address(LoopChannel), 32'h8000_0000);
    ahb_write(state_address(LoopChannel, 0), 32'h0);
    ahb_write(state_address(LoopChannel, 1), 32'h0);
    ahb_write(state_address(LoopChannel, 4), 32'h0);
    ahb_write(state_address(LoopChannel, 5), 32'h0);
    $display("codeloop: channel %0d, carrier Doppler %.3f Hz, code Doppler %.6f chip/s, code phase %.3f chip ahead, gains 0x%08h",
             LoopChannel, LoopDoppler, LoopDoppler / CarrierPerChip, LoopCodeStart, LoopGains);

    // phase and code phase at the middle of each period
    phase = 0.0;
    code_phase = LoopCodeStart;
    worst_code = 0.0;
    worst_phase = 0.0;
    doppler_sum = 0.0;
    for (int period = 0; period < LoopPeriods && !abort_requested; period++) begin
      dump_words[0] = loop_record(0, LoopAmplitude * triangle(code_phase - 0.5), phase);
      dump_words[1] = loop_record(1, LoopAmplitude, phase);
      dump_words[2] = loop_record(2, LoopAmplitude * triangle(code_phase + 0.5), phase);
      send_records(3);
      waited = 0;
      while ((words_of_key[carrier_key] <= period || words_of_key[code_key] <= period) && waited < LoopTimeout) begin
        @(posedge clk_core);
        waited++;
      end
      if (words_of_key[carrier_key] != period + 1 || words_of_key[code_key] != period + 1) begin
        fail($sformatf("codeloop period %0d: %0d carrier words and %0d code words after %0d cycles, expected %0d of each",
                       period, words_of_key[carrier_key], words_of_key[code_key], waited, period + 1));
        abort_requested = 1'b1;
        return;
      end
      carrier_word = real'(longint'($signed(latest_of_key[carrier_key][47:0]))) * WordUnit;
      code_word = real'(longint'($signed(latest_of_key[code_key][47:0]))) * WordUnit;
      if (period >= LoopPeriods - LoopWindow) begin
        if (magnitude_of(code_phase) > worst_code)
          worst_code = magnitude_of(code_phase);
        if (magnitude_of(wrapped_phase(phase)) > worst_phase)
          worst_phase = magnitude_of(wrapped_phase(phase));
        doppler_sum += carrier_word;
      end
      if (period % LoopTrace == 0)
        $display("codeloop period %0d: code phase %.6f chip, carrier phase %.6f rad, W %.5f Hz, V %.6f chip/s",
                 period, code_phase, wrapped_phase(phase), carrier_word, code_word);
      phase += 2.0 * Pi * (LoopDoppler - carrier_word) * CodePeriodSeconds;
      code_phase += (LoopDoppler / CarrierPerChip - code_word) * CodePeriodSeconds;
    end

    // settled over the last periods
    doppler_mean = doppler_sum / LoopWindow;
    $display("codeloop: over the last %0d of %0d periods, largest |code phase| %.6f chip (limit %.3f), largest |carrier phase| %.6f rad (limit %.3f), mean W %.5f Hz against %.5f Hz",
             LoopWindow, LoopPeriods, worst_code, LoopCodeLimit, worst_phase, LoopPhaseLimit, doppler_mean, LoopDoppler);
    if (worst_code >= LoopCodeLimit)
      fail($sformatf("codeloop: the code loop did not settle, code phase up to %.6f chip over the last %0d periods",
                     worst_code, LoopWindow));
    if (worst_phase >= LoopPhaseLimit || magnitude_of(doppler_mean - LoopDoppler) >= LoopDopplerLimit)
      fail($sformatf("codeloop: the carrier loop is not locked, phase up to %.6f rad, mean W %.5f Hz against %.5f Hz",
                     worst_phase, doppler_mean, LoopDoppler));

    // integrator and words read back
    read_pairs(LoopChannel);
    check_observed();
  endtask

  // verdict
  task automatic finish_test();
    if (finished)
      return;
    finished = 1'b1;
    $display("test %s: %0d dumps accepted, %0d words received, %0d compared, %0d mismatches, %0d aid checks, %0d AHB accesses (%0d ERROR), %0d errors",
             test_name, accepted_count, received_count, compared_count, mismatch_count, invariant_checks,
             ahb_access_count, ahb_error_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog, for each test of the run
  realtime watchdog_limit = 1.5ms;
  realtime test_start = 0;
  string current_test = "";

  initial begin
    while ($realtime - test_start < watchdog_limit && !abort_requested)
      #1us;
    if (!abort_requested)
      fail($sformatf("watchdog: test %s still running %0t after its start", current_test, $realtime - test_start));
    finish_test();
  end

  // +test= takes one test or several separated by commas, each from its own reset
  string test_list [$];

  function automatic void split_tests(string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > first)
          test_list.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // bench state that a test may leave behind
  task automatic prepare_test();
    dump_abort = 1'b0;
    dump_valid = 1'b0;
    nco_ready = 1'b1;
    strict_prompts = 1'b0;
    compare_words = 1'b1;
    loose_words.delete();
    reader_stop = 1'b0;
    stall_stop = 1'b0;
    snapshots_read = 0;
    direct_reads = 0;
    marker_value = '0;
    unexplained_count = 0;
    use_channel_map(0, 1, 2, 3);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "invariant": test_invariant();
      "backpressure": test_backpressure();
      "taps": test_taps();
      "epochs": test_plain("epochs");
      "presets": test_plain("presets");
      "ahb": test_ahb();
      "snapshot": test_snapshot();
      "resets": test_resets();
      "mbist": test_mbist();
      "ordering": test_ordering();
      "codeloop": test_codeloop();
      default: begin
        fail({"unknown test ", name});
        abort_requested = 1'b1;
      end
    endcase
  endtask

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      abort_requested = 1'b1;
    end
    split_tests(test_name);
    if (test_list.size() == 0 && !abort_requested) begin
      fail("+test= names no test");
      abort_requested = 1'b1;
    end
    $display("test %s, clk_core period %.3f ns, %0d bin rotators", test_name, core_period_ns, NumBinRot);
    foreach (test_list[i]) begin
      if (abort_requested)
        break;
      current_test = test_list[i];
      test_start = $realtime;
      prepare_test();
      run_test(current_test);
      if (test_list.size() > 1)
        $display("test %s ended at %0t, %0d errors so far", current_test, $time, error_count);
    end
    finish_test();
  end

endmodule
