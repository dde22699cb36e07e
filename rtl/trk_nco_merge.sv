module trk_nco_merge
  import trk_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     mbist_active,

  input  logic [NumSlices-1:0]                     slice_nco_valid,
  output logic [NumSlices-1:0]                     slice_nco_ready,
  input  logic [NumSlices-1:0][SliceNcoWidth-1:0]  slice_nco_data,

  output logic                                     nco_valid,
  input  logic                                     nco_ready,
  output logic [NcoWidth-1:0]                      nco_data
);

  logic [NumSlices-1:0]                            merge_valid;
  logic [NumSlices-1:0][SliceNcoWidth-1:0]         merge_data;
  logic [NumSlices-1:0]                            spare_valid;
  logic [NumSlices-1:0][SliceNcoWidth-1:0]         spare_data;
  logic [NumSlices-1:0]                            request;
  logic [NumSlices-1:0]                            grant;
  logic [1:0]                                      grant_index;
  logic [1:0]                                      last_grant;
  logic                                            any_grant;
  logic                                            take;
  logic                                            enable_q;
  logic [SliceNcoWidth-1:0]                        granted_word;
  logic [NcoWidth-1:0]                             merged_word;

  logic                                            out_valid;
  logic [NcoWidth-1:0]                             out_data;
  logic                                            skid_valid;
  logic [NcoWidth-1:0]                             skid_data;
  logic                                            out_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= !mbist_active;
    end
  end

  // round robin over the merge registers that hold a word
  assign request = merge_valid;

  always_comb begin
    grant = '0;
    grant_index = last_grant;
    for (int step = NumSlices; step >= 1; step--) begin
      if (request[2'(last_grant + 2'(step))]) begin
        grant_index = 2'(last_grant + 2'(step));
      end
    end
    any_grant = |request;
    grant[grant_index] = any_grant;
  end

  // the skid register keeps nco_ready out of the slice-side paths
  assign take = any_grant && !skid_valid && enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (take) begin
      last_grant <= grant_index;
    end
  end

  // Merge registers, two a slice. Ready to a slice comes from the spare
  // register's valid alone, so that no merge decision reaches the slice's
  // output register in the same cycle.
  for (genvar s = 0; s < NumSlices; s++) begin : g_merge
    logic load;
    logic drain;

    assign slice_nco_ready[s] = enable_q && !spare_valid[s];
    assign load = slice_nco_valid[s] && slice_nco_ready[s];
    assign drain = grant[s] && take;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        merge_valid[s] <= 1'b0;
        spare_valid[s] <= 1'b0;
      end else begin
        merge_valid[s] <= spare_valid[s] || load || (merge_valid[s] && !drain);
        spare_valid[s] <= merge_valid[s] && (drain ? spare_valid[s] && load : spare_valid[s] || load);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        merge_data[s] <= '0;
        spare_data[s] <= '0;
      end else begin
        if (drain || !merge_valid[s]) begin
          merge_data[s] <= spare_valid[s] ? spare_data[s] : slice_nco_data[s];
        end
        if (load && merge_valid[s] && !(drain && !spare_valid[s])) begin
          spare_data[s] <= slice_nco_data[s];
        end
      end
    end
  end

  // slice number goes back in as channel[1:0]
  assign granted_word = merge_data[grant_index];
  assign merged_word = {granted_word[SliceNcoWidth-1:SliceNcoWidth-4],
                        grant_index,
                        granted_word[SliceNcoWidth-5:0]};

  // output register and skid
  assign out_fire = out_valid && nco_ready && enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (take || skid_valid) begin
      if (!out_valid || out_fire) begin
        out_valid <= 1'b1;
      end
    end else if (out_fire) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (!out_valid || out_fire) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (take) begin
        out_data <= merged_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (!out_valid || out_fire) begin
        skid_valid <= 1'b0;
      end
    end else if (take && out_valid && !out_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (!skid_valid && take && out_valid && !out_fire) begin
      skid_data <= merged_word;
    end
  end

  assign nco_valid = out_valid && enable_q;
  assign nco_data = out_data;

endmodule
