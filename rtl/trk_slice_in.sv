module trk_slice_in
  import trk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      dump_valid,
  output logic                      dump_ready,
  input  logic [SliceDumpWidth-1:0] dump_data,

  input  logic                      hold,
  input  logic [15:0]               ch_l1_enable,
  input  logic [15:0]               ch_l5_enable,

  output logic                      prompt_valid,
  input  logic                      prompt_ready,
  output logic [3:0]                prompt_channel,
  output logic signed [23:0]        prompt_i,
  output logic signed [23:0]        prompt_q,

  output logic                      tap_valid,
  input  logic                      tap_ready,
  output logic [3:0]                tap_channel,
  output logic [1:0]                tap_tap,
  output logic signed [23:0]        tap_i,
  output logic signed [23:0]        tap_q,

  output logic                      pilot_valid,
  input  logic                      pilot_ready,
  output logic [3:0]                pilot_channel,
  output logic [1:0]                pilot_tap,
  output logic signed [23:0]        pilot_i,
  output logic signed [23:0]        pilot_q,

  input  logic                      scan_en
);

  localparam int EntryWidth = 54;
  localparam int TapDepth = 4;
  localparam int PilotDepth = 8;

  logic                      main_valid;
  logic [SliceDumpWidth-1:0] main_data;
  logic                      skid_valid;
  logic [SliceDumpWidth-1:0] skid_data;

  logic                      accept;
  logic [3:0]                main_channel;
  logic                      main_band;
  logic [1:0]                main_tap;
  logic                      main_enabled;
  logic                      main_is_prompt;
  logic                      main_go;
  logic                      main_free;
  logic                      skid_valid_next;

  logic                      tap_push;
  logic                      tap_pop;
  logic                      tap_full;
  logic [1:0]                tap_write_ptr;
  logic [1:0]                tap_read_ptr;
  logic [2:0]                tap_count;
  logic [EntryWidth-1:0]     tap_mem [TapDepth];

  logic                      pilot_push;
  logic                      pilot_pop;
  logic                      pilot_full;
  logic [2:0]                pilot_write_ptr;
  logic [2:0]                pilot_read_ptr;
  logic [3:0]                pilot_count;
  logic [EntryWidth-1:0]     pilot_mem [PilotDepth];

  // record fields
  assign main_channel = main_data[54:51];
  assign main_band = main_data[50];
  assign main_tap = main_data[49:48];
  assign main_enabled = main_band ? ch_l5_enable[main_channel] : ch_l1_enable[main_channel];
  assign main_is_prompt = !main_band && (main_tap == TapPrompt);

  // destination of the held record
  assign prompt_valid = main_valid && main_enabled && main_is_prompt;
  assign prompt_channel = main_channel;
  assign prompt_i = main_data[47:24];
  assign prompt_q = main_data[23:0];

  always_comb begin
    if (!main_enabled) begin
      main_go = main_valid;
    end else if (main_is_prompt) begin
      main_go = main_valid && prompt_ready;
    end else if (!main_band) begin
      main_go = main_valid && !tap_full;
    end else begin
      main_go = main_valid && !pilot_full;
    end
  end

  assign tap_push = main_go && main_enabled && !main_band && !main_is_prompt;
  assign pilot_push = main_go && main_enabled && main_band;

  // one skid entry behind the input register lets dump_ready come from a
  // flop, which is high only while the skid entry is empty
  assign accept = dump_valid && dump_ready;
  assign main_free = !main_valid || main_go;
  assign skid_valid_next = skid_valid ? !main_free : (accept && !main_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      dump_ready <= 1'b0;
    end else begin
      if (main_free) begin
        if (skid_valid) begin
          main_valid <= 1'b1;
          main_data <= skid_data;
        end else if (accept) begin
          main_valid <= 1'b1;
          main_data <= dump_data;
        end else begin
          main_valid <= 1'b0;
        end
      end

      if (accept && !main_free) begin
        skid_data <= dump_data;
      end
      skid_valid <= skid_valid_next;

      dump_ready <= !skid_valid_next && !hold;
    end
  end

  // l1 tap queue
  assign tap_full = tap_count == 3'(TapDepth);
  assign tap_valid = tap_count != 3'd0;
  assign tap_pop = tap_valid && tap_ready;
  assign {tap_channel, tap_tap, tap_i, tap_q} = tap_mem[tap_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write_ptr <= '0;
      tap_read_ptr <= '0;
      tap_count <= '0;
    end else begin
      if (tap_push) begin
        tap_write_ptr <= tap_write_ptr + 2'd1;
      end
      if (tap_pop) begin
        tap_read_ptr <= tap_read_ptr + 2'd1;
      end
      tap_count <= tap_count + 3'(tap_push) - 3'(tap_pop);
    end
  end

  // tap queue entries, one clock gate each
  for (genvar i = 0; i < TapDepth; i++) begin : g_tap_entry
    logic                  entry_clk;
    logic [EntryWidth-1:0] entry;

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap_push && (tap_write_ptr == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {main_channel, main_tap, main_data[47:0]};
      end
    end

    assign tap_mem[i] = entry;
  end

  // pilot queue
  assign pilot_full = pilot_count == 4'(PilotDepth);
  assign pilot_valid = pilot_count != 4'd0;
  assign pilot_pop = pilot_valid && pilot_ready;
  assign {pilot_channel, pilot_tap, pilot_i, pilot_q} = pilot_mem[pilot_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_write_ptr <= '0;
      pilot_read_ptr <= '0;
      pilot_count <= '0;
    end else begin
      if (pilot_push) begin
        pilot_write_ptr <= pilot_write_ptr + 3'd1;
      end
      if (pilot_pop) begin
        pilot_read_ptr <= pilot_read_ptr + 3'd1;
      end
      pilot_count <= pilot_count + 4'(pilot_push) - 4'(pilot_pop);
    end
  end

  // pilot queue entries, one clock gate each
  for (genvar i = 0; i < PilotDepth; i++) begin : g_pilot_entry
    logic                  entry_clk;
    logic [EntryWidth-1:0] entry;

    trk_clock_gate u_gate (
      .clk         (clk),
      .enable      (pilot_push && (pilot_write_ptr == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {main_channel, main_tap, main_data[47:0]};
      end
    end

    assign pilot_mem[i] = entry;
  end

endmodule
