// Rename input queue

module urn_input_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         flush,
  // decode group
  input  logic         in_valid,
  input  logic [3:0]   in_lane_valid,
  input  logic [71:0]  in_src_arch,
  input  logic [11:0]  in_src_valid,
  input  logic [23:0]  in_dst_arch,
  input  logic [3:0]   in_dst_valid,
  input  logic [3:0]   in_branch,
  input  logic         in_granted,
  output logic         in_ready,
  // oldest group, read by the rename stage
  output logic         head_valid,
  input  logic         head_pop,
  output logic [3:0]   head_lane_valid,
  output logic [71:0]  head_src_arch,
  output logic [11:0]  head_src_valid,
  output logic [23:0]  head_dst_arch,
  output logic [3:0]   head_dst_valid,
  output logic [17:0]  head_src_match,
  output logic [5:0]   head_alloc_index,
  output logic [3:0]   head_map_write,
  output logic [3:0]   head_ckpt_write,
  output logic         head_branch,
  output logic [4:0]   head_int_count,
  output logic [4:0]   head_fp_count,
  output logic [2:0]   head_ckpt_int_count,
  output logic [2:0]   head_ckpt_fp_count
);

  localparam int WIDTH = 4 + 72 + 12 + 24 + 4 + 18 + 6 + 4 + 4 + 1 + 5 + 5 + 3 + 3;

  // qualify the lanes
  logic [3:0]  dst_valid;
  logic [3:0]  dst_fp;
  logic [11:0] src_valid;
  logic [3:0]  branch_lane;
  logic [3:0]  before_branch;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      dst_valid[l] = in_lane_valid[l] & in_dst_valid[l];
      dst_fp[l] = in_dst_arch[6*l+5];
      branch_lane[l] = in_lane_valid[l] & in_branch[l];
    end
    for (int k = 0; k < 12; k++) begin
      src_valid[k] = in_lane_valid[k/3] & in_src_valid[k];
    end
    for (int l = 0; l < 4; l++) begin
      before_branch[l] = |(branch_lane >> l);
    end
  end

  // compare sources and destinations across lanes
  logic [3:0] src_hit [12];
  logic [3:0] dst_hit [4];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      for (int j = 0; j < 4; j++) begin
        src_hit[k][j] = dst_valid[j] && in_dst_arch[6*j +: 6] == in_src_arch[6*k +: 6];
      end
    end
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 4; j++) begin
        dst_hit[l][j] = dst_valid[j] && in_dst_arch[6*j +: 6] == in_dst_arch[6*l +: 6];
      end
    end
  end

  // pick the youngest earlier writer of each source
  // Lane l source s has one bit per earlier lane j, at 3*l*(l-1)/2 + l*s + j.
  logic [17:0] src_match;

  for (genvar l = 1; l < 4; l++) begin : g_match_lane
    for (genvar s = 0; s < 3; s++) begin : g_match_source
      for (genvar j = 0; j < l; j++) begin : g_match_writer
        localparam logic [3:0] YOUNGER = 4'(((1 << l) - 1) & ~((1 << (j + 1)) - 1));
        assign src_match[3*l*(l-1)/2 + l*s + j] = src_hit[3*l+s][j] & ~(|(src_hit[3*l+s] & YOUNGER));
      end
    end
  end

  // find the last writer of each register, in the group and up to the branch
  logic [3:0] map_write;
  logic [3:0] ckpt_write;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic later;
      logic later_in_checkpoint;
      later = 1'b0;
      later_in_checkpoint = 1'b0;
      for (int m = 0; m < 4; m++) begin
        if (m > l) begin
          later = later | dst_hit[l][m];
          later_in_checkpoint = later_in_checkpoint | (dst_hit[l][m] & before_branch[m]);
        end
      end
      map_write[l] = dst_valid[l] & ~later;
      ckpt_write[l] = dst_valid[l] & before_branch[l] & ~later_in_checkpoint;
    end
  end

  // count destinations per class
  logic [2:0] int_total;
  logic [2:0] fp_total;
  logic [2:0] ckpt_int_total;
  logic [2:0] ckpt_fp_total;
  logic [4:0] int_count;
  logic [4:0] fp_count;
  logic [5:0] alloc_index;

  always_comb begin
    int_total = '0;
    fp_total = '0;
    ckpt_int_total = '0;
    ckpt_fp_total = '0;
    for (int l = 0; l < 4; l++) begin
      int_total = int_total + {2'b00, dst_valid[l] & ~dst_fp[l]};
      fp_total = fp_total + {2'b00, dst_valid[l] & dst_fp[l]};
      ckpt_int_total = ckpt_int_total + {2'b00, dst_valid[l] & ~dst_fp[l] & before_branch[l]};
      ckpt_fp_total = ckpt_fp_total + {2'b00, dst_valid[l] & dst_fp[l] & before_branch[l]};
    end
    for (int c = 0; c < 5; c++) begin
      int_count[c] = int_total == 3'(c);
      fp_count[c] = fp_total == 3'(c);
    end
  end

  // number each destination within its class
  always_comb begin
    for (int l = 1; l < 4; l++) begin
      logic [1:0] index;
      index = '0;
      for (int m = 0; m < 3; m++) begin
        if (m < l) begin
          index = index + {1'b0, dst_valid[m] & (dst_fp[m] == dst_fp[l])};
        end
      end
      alloc_index[2*(l-1) +: 2] = index;
    end
  end

  // pack the entry
  logic [WIDTH-1:0] incoming;

  assign incoming = {ckpt_fp_total, ckpt_int_total, fp_count, int_count, |branch_lane, ckpt_write,
                     map_write, alloc_index, src_match, dst_valid, in_dst_arch, src_valid, in_src_arch,
                     in_lane_valid};

  // Queue depth. A group that arrives in cycle t was let in by the copy's in_ready in cycle t-2, because the top
  // registers in_ready into decode_ready and the transfer into T0. In cycle t the groups that can still arrive
  // without a further grant are the one arriving now (in_valid), the one let in by the copy's in_ready of cycle
  // t-1 (in_granted), and the one that this in_ready lets in. in_ready is high only while these, with the groups
  // held and no pop counted, fit the 4 entries (the head register and three spares). Every term is a register or
  // in_valid, which comes from T0, so the rename stall stays off the path into decode_ready. At one group per
  // cycle one group is held in each cycle, so in_ready stays high.
  logic             head_valid_q;
  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] spare_entry [3];
  logic [1:0]       spare_count;
  logic [1:0]       spare_read;
  logic [1:0]       spare_write;
  logic             head_open;
  logic             head_load;
  logic             spare_push;
  logic             spare_take;

  assign in_ready = 3'(head_valid_q) + 3'(spare_count) + 3'(in_valid) + 3'(in_granted) <= 3'd3;
  assign head_open = !head_valid_q || head_pop;
  assign spare_take = head_open && spare_count != 2'd0;
  assign head_load = head_open && (spare_count != 2'd0 || in_valid);
  assign spare_push = in_valid && !(head_open && spare_count == 2'd0);

  // load the head register
  logic head_clk;

  urn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load && !flush),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= (spare_count != 2'd0) ? spare_entry[spare_read] : incoming;
  end

  // write the spare entries
  for (genvar e = 0; e < 3; e++) begin : g_spare
    logic             spare_clk;
    logic [WIDTH-1:0] spare_q;

    urn_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_push && !flush && spare_write == 2'(e)),
      .test_enable (test_enable),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_q <= incoming;
    end

    assign spare_entry[e] = spare_q;
  end

  // track occupancy
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_valid_q <= 1'b0;
      spare_count <= '0;
      spare_read <= '0;
      spare_write <= '0;
    end else begin
      head_valid_q <= !head_open || head_load;
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_take);
      if (spare_take) begin
        spare_read <= (spare_read == 2'd2) ? 2'd0 : spare_read + 2'd1;
      end
      if (spare_push) begin
        spare_write <= (spare_write == 2'd2) ? 2'd0 : spare_write + 2'd1;
      end
    end
  end

  // unpack the head
  assign head_valid = head_valid_q;
  assign {head_ckpt_fp_count, head_ckpt_int_count, head_fp_count, head_int_count, head_branch,
          head_ckpt_write, head_map_write, head_alloc_index, head_src_match, head_dst_valid, head_dst_arch,
          head_src_valid, head_src_arch, head_lane_valid} = head_entry;

endmodule
