module trk_slice_out
  import trk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     stop,

  input  logic                     carrier_start,
  output logic                     bundle_room,

  input  logic                     bundle_valid,
  input  logic [3:0]               bundle_channel,
  input  logic [5:0]               bundle_seq,
  input  logic [WordWidth-1:0]     bundle_carrier_aid,
  input  logic [WordWidth-1:0]     bundle_code_aid,
  input  logic [WordWidth-1:0]     bundle_carrier_word,

  input  logic                     word_valid,
  output logic                     word_ready,
  input  logic [SliceNcoWidth-1:0] word_data,

  output logic                     nco_valid,
  input  logic                     nco_ready,
  output logic [SliceNcoWidth-1:0] nco_data
);

  localparam int BundleDepth = 2;
  localparam int WordDepth = 2;

  typedef struct packed {
    logic [3:0]           channel;
    logic [5:0]           seq;
    logic [WordWidth-1:0] carrier_aid;
    logic [WordWidth-1:0] code_aid;
    logic [WordWidth-1:0] carrier_word;
  } bundle_t;

  bundle_t                 bundle_mem [BundleDepth];
  bundle_t                 bundle_in;
  bundle_t                 bundle_head;
  logic                    bundle_write_ptr;
  logic                    bundle_read_ptr;
  logic [1:0]              bundle_count;
  logic [1:0]              word_index;
  logic [1:0]              outstanding;

  logic [SliceNcoWidth-1:0] word_mem [WordDepth];
  logic                    word_write_ptr;
  logic                    word_read_ptr;
  logic [1:0]              word_count;

  logic                    out_load;
  logic                    take_head;
  logic                    take_incoming;
  logic                    take_word;
  logic                    take_word_incoming;
  logic                    bundle_pop;
  logic                    bundle_done;
  logic                    word_push;
  logic                    word_pop;
  logic [SliceNcoWidth-1:0] out_next;

  function automatic logic [SliceNcoWidth-1:0] bundle_word(input bundle_t b, input logic [1:0] index);
    case (index)
      2'd0: return {b.channel, 1'b1, KindCarrierAid, b.seq, b.carrier_aid};
      2'd1: return {b.channel, 1'b1, KindCodeAid, b.seq, b.code_aid};
      default: return {b.channel, 1'b0, KindCarrier, b.seq, b.carrier_word};
    endcase
  endfunction

  assign bundle_in = {bundle_channel, bundle_seq, bundle_carrier_aid, bundle_code_aid, bundle_carrier_word};
  assign bundle_head = bundle_mem[bundle_read_ptr];

  // room for a bundle is reserved when its carrier update starts
  assign bundle_room = outstanding != 2'(BundleDepth);

  // bundle words first and back to back, then dll and l5 fll words
  assign out_load = !stop && (!nco_valid || nco_ready);
  assign take_head = out_load && (bundle_count != '0);
  assign take_incoming = out_load && (bundle_count == '0) && bundle_valid;
  assign take_word = out_load && (bundle_count == '0) && !bundle_valid && (word_count != '0);
  assign take_word_incoming = out_load && (bundle_count == '0) && !bundle_valid && (word_count == '0) && word_valid;
  assign bundle_pop = take_head && (word_index == 2'd2);
  assign bundle_done = bundle_pop;

  always_comb begin
    if (take_head) begin
      out_next = bundle_word(bundle_head, word_index);
    end else if (take_incoming) begin
      out_next = bundle_word(bundle_in, 2'd0);
    end else if (take_word) begin
      out_next = word_mem[word_read_ptr];
    end else begin
      out_next = word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid <= 1'b0;
      nco_data <= '0;
    end else if (stop) begin
      nco_valid <= 1'b0;
    end else if (out_load) begin
      nco_valid <= take_head || take_incoming || take_word || take_word_incoming;
      if (take_head || take_incoming || take_word || take_word_incoming) begin
        nco_data <= out_next;
      end
    end
  end

  // bundle queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle_write_ptr <= 1'b0;
      bundle_read_ptr <= 1'b0;
      bundle_count <= '0;
      word_index <= '0;
      outstanding <= '0;
      for (int i = 0; i < BundleDepth; i++) begin
        bundle_mem[i] <= '0;
      end
    end else begin
      if (bundle_valid) begin
        bundle_mem[bundle_write_ptr] <= bundle_in;
        bundle_write_ptr <= !bundle_write_ptr;
      end
      if (bundle_pop) begin
        bundle_read_ptr <= !bundle_read_ptr;
      end
      bundle_count <= bundle_count + 2'(bundle_valid) - 2'(bundle_pop);

      if (take_head) begin
        word_index <= (word_index == 2'd2) ? 2'd0 : word_index + 2'd1;
      end else if (take_incoming) begin
        word_index <= 2'd1;
      end

      outstanding <= outstanding + 2'(carrier_start) - 2'(bundle_done);
    end
  end

  // dll and l5 fll word queue
  assign word_ready = word_count != 2'(WordDepth);
  assign word_push = word_valid && word_ready && !take_word_incoming;
  assign word_pop = take_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write_ptr <= 1'b0;
      word_read_ptr <= 1'b0;
      word_count <= '0;
      for (int i = 0; i < WordDepth; i++) begin
        word_mem[i] <= '0;
      end
    end else begin
      if (word_push) begin
        word_mem[word_write_ptr] <= word_data;
        word_write_ptr <= !word_write_ptr;
      end
      if (word_pop) begin
        word_read_ptr <= !word_read_ptr;
      end
      word_count <= word_count + 2'(word_push) - 2'(word_pop);
    end
  end

endmodule
