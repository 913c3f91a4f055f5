// Speculative map and rename stage

module urn_rename_stage (
  input  logic         clk,
  input  logic         test_enable,
  // group at the head of the input queue
  input  logic         rename,
  input  logic [71:0]  src_arch,
  input  logic [11:0]  src_valid,
  input  logic [23:0]  dst_arch,
  input  logic [3:0]   dst_valid,
  input  logic [17:0]  src_match,
  input  logic [5:0]   alloc_index,
  input  logic [3:0]   map_write,
  input  logic [3:0]   ckpt_write,
  // oldest tags of each free list
  input  logic [27:0]  int_head_tags,
  input  logic [27:0]  fp_head_tags,
  // renamed fields
  output logic [83:0]  src_tag,
  output logic [11:0]  src_fp,
  output logic [27:0]  dst_tag,
  output logic [3:0]   dst_fp,
  // map after the branch lane
  output logic [447:0] ckpt_map,
  // checkpoint load and rebuild
  input  logic         restore_valid,
  input  logic [447:0] restore_map,
  input  logic         rebuild_valid,
  input  logic [1:0]   rebuild_index,
  input  logic [111:0] rebuild_tags
);

  logic [6:0] map [64];

  // take the new tags from the head buffers
  // The head tags are late (a row may arrive from the macro in this cycle), so every select is decoded
  // from the queue flops and the tags pass one AND-OR level.
  logic [6:0] new_tag [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0] index;
      index = (l == 0) ? 2'd0 : alloc_index[2*l-2 +: 2];
      new_tag[l] = '0;
      for (int i = 0; i < 4; i++) begin
        if (index == 2'(i)) begin
          new_tag[l] = new_tag[l] | ({7{!dst_arch[6*l+5]}} & int_head_tags[7*i +: 7])
                                  | ({7{dst_arch[6*l+5]}} & fp_head_tags[7*i +: 7]);
        end
      end
    end
  end

  // read the sources and apply the in-group matches
  // At most one earlier lane matches a source, so the map read and the new tags meet in one AND-OR.
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      logic       matched;
      logic [6:0] forwarded;
      matched = 1'b0;
      forwarded = '0;
      for (int j = 0; j < 3; j++) begin
        if (j < k / 3) begin
          matched = matched | src_match[3*(k/3)*(k/3-1)/2 + (k/3)*(k%3) + j];
          forwarded = forwarded | ({7{src_match[3*(k/3)*(k/3-1)/2 + (k/3)*(k%3) + j]}} & new_tag[j]);
        end
      end
      src_tag[7*k +: 7] = ({7{src_valid[k] && !matched}} & map[src_arch[6*k +: 6]])
                        | ({7{src_valid[k]}} & forwarded);
      src_fp[k] = src_valid[k] & src_arch[6*k+5];
    end
    for (int l = 0; l < 4; l++) begin
      dst_tag[7*l +: 7] = {7{dst_valid[l]}} & new_tag[l];
      dst_fp[l] = dst_valid[l] & dst_arch[6*l+5];
    end
  end

  // decode the destination registers
  logic [63:0] write_target [4];
  logic [63:0] save_target [4];

  for (genvar l = 0; l < 4; l++) begin : g_target
    assign write_target[l] = {63'd0, map_write[l]} << dst_arch[6*l +: 6];
    assign save_target[l] = {63'd0, ckpt_write[l]} << dst_arch[6*l +: 6];
  end

  // write the map and build the checkpoint image
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic       written;
    logic [6:0] written_tag;
    logic       saved;
    logic [6:0] saved_tag;
    logic       rebuild_hit;
    logic       entry_enable;
    logic [6:0] entry_next;
    logic       entry_clk;
    logic [6:0] entry_q;

    // merge the single writing lane
    assign written = write_target[0][i] | write_target[1][i] | write_target[2][i] | write_target[3][i];
    assign written_tag = ({7{write_target[0][i]}} & new_tag[0]) | ({7{write_target[1][i]}} & new_tag[1])
                       | ({7{write_target[2][i]}} & new_tag[2]) | ({7{write_target[3][i]}} & new_tag[3]);
    assign saved = save_target[0][i] | save_target[1][i] | save_target[2][i] | save_target[3][i];
    assign saved_tag = ({7{save_target[0][i]}} & new_tag[0]) | ({7{save_target[1][i]}} & new_tag[1])
                     | ({7{save_target[2][i]}} & new_tag[2]) | ({7{save_target[3][i]}} & new_tag[3]);

    assign ckpt_map[7*i +: 7] = saved ? saved_tag : map[i];

    // Rename is held off during a load or a rebuild, so the three writers never meet.
    assign rebuild_hit = rebuild_valid && rebuild_index == 2'(i / 16);
    assign entry_enable = rebuild_hit || restore_valid || (rename && written);
    assign entry_next = rebuild_hit ? rebuild_tags[7*(i%16) +: 7] : restore_valid ? restore_map[7*i +: 7] : written_tag;

    urn_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_next;
    end

    assign map[i] = entry_q;
  end

endmodule
