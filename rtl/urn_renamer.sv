// Register renamer copy

module urn_renamer #(
  parameter int NUM_CHECKPOINTS = 24
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  // decode group
  input  logic         in_valid,
  input  logic [3:0]   in_lane_valid,
  input  logic [71:0]  in_src_arch,
  input  logic [11:0]  in_src_valid,
  input  logic [23:0]  in_dst_arch,
  input  logic [3:0]   in_dst_valid,
  input  logic [3:0]   in_branch,
  // The base revision has no move elimination, so the move flags are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   in_move,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         in_ready,
  // renamed group
  output logic         out_valid,
  input  logic         out_ready,
  output logic [3:0]   out_lane_valid,
  output logic [83:0]  out_src_tag,
  output logic [11:0]  out_src_valid,
  output logic [11:0]  out_src_fp,
  output logic [27:0]  out_dst_tag,
  output logic [3:0]   out_dst_valid,
  output logic [3:0]   out_dst_fp,
  output logic         out_ckpt_valid,
  output logic [4:0]   out_ckpt_id,
  output logic [3:0]   out_eliminated,
  // retire and resolve
  input  logic [3:0]   retire_valid,
  input  logic [23:0]  retire_dst_arch,
  input  logic [27:0]  retire_dst_tag,
  input  logic         resolve_valid,
  input  logic         resolve_mispredict,
  input  logic [4:0]   resolve_ckpt_id,
  // recovery
  input  logic         rebuild_start,
  input  logic [1:0]   stream_index,
  output logic [127:0] stream_entry,
  input  logic         rebuild_valid,
  input  logic [1:0]   rebuild_index,
  input  logic [127:0] rebuild_entry,
  output logic         rebuild_busy,
  // errors
  output logic         ckpt_parity_error,
  output logic         retire_parity_error,
  // fault injection
  input  logic         inject_retire_parity,
  input  logic         inject_ckpt_parity,
  input  logic [5:0]   inject_index
);

  // recovery state
  logic int_ready;
  logic fp_ready;
  logic busy;
  logic mispredict;
  logic restore_pending;
  logic hold;
  logic flush;

  assign busy = rebuild_start || !(int_ready && fp_ready);
  assign mispredict = resolve_valid && resolve_mispredict;
  assign flush = busy || mispredict;
  assign rebuild_busy = busy;

  // The map is loaded in the cycle after the mispredict is seen. Renaming waits through both cycles, and a
  // later mispredict on an older checkpoint simply starts the two cycles again.
  always_ff @(posedge clk) begin
    if (rst || busy) begin
      restore_pending <= 1'b0;
    end else begin
      restore_pending <= mispredict;
    end
  end

  assign hold = flush || restore_pending;

  // input queue
  logic        head_valid;
  logic        rename;
  logic [3:0]  head_lane_valid;
  logic [71:0] head_src_arch;
  logic [11:0] head_src_valid;
  logic [23:0] head_dst_arch;
  logic [3:0]  head_dst_valid;
  logic [17:0] head_src_match;
  logic [5:0]  head_alloc_index;
  logic [3:0]  head_map_write;
  logic [3:0]  head_ckpt_write;
  logic        head_branch;
  logic [4:0]  head_int_count;
  logic [4:0]  head_fp_count;
  logic [2:0]  head_ckpt_int_count;
  logic [2:0]  head_ckpt_fp_count;
  logic        queue_ready;
  logic        in_ready_q;

  urn_input_queue u_input_queue (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (test_enable),
    .flush               (flush),
    .in_valid            (in_valid),
    .in_lane_valid       (in_lane_valid),
    .in_src_arch         (in_src_arch),
    .in_src_valid        (in_src_valid),
    .in_dst_arch         (in_dst_arch),
    .in_dst_valid        (in_dst_valid),
    .in_branch           (in_branch),
    .in_granted          (in_ready_q),
    .in_ready            (queue_ready),
    .head_valid          (head_valid),
    .head_pop            (rename),
    .head_lane_valid     (head_lane_valid),
    .head_src_arch       (head_src_arch),
    .head_src_valid      (head_src_valid),
    .head_dst_arch       (head_dst_arch),
    .head_dst_valid      (head_dst_valid),
    .head_src_match      (head_src_match),
    .head_alloc_index    (head_alloc_index),
    .head_map_write      (head_map_write),
    .head_ckpt_write     (head_ckpt_write),
    .head_branch         (head_branch),
    .head_int_count      (head_int_count),
    .head_fp_count       (head_fp_count),
    .head_ckpt_int_count (head_ckpt_int_count),
    .head_ckpt_fp_count  (head_ckpt_fp_count)
  );

  // The queue is emptied at the end of a mispredict cycle, so in_ready can already be high in it.
  assign in_ready = (queue_ready || mispredict) && !busy;

  // the grant of the previous cycle, whose group can still arrive
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= in_ready;
    end
  end

  // decide whether the head group renames
  // Every term comes from flops through a gate or two, so the decision stays short ahead of its wide fanout.
  logic [4:1] int_available;
  logic [4:1] fp_available;
  logic       int_fits;
  logic       fp_fits;
  logic       alloc_ready;
  logic       output_room;

  assign int_fits = |(head_int_count & {int_available, 1'b1});
  assign fp_fits = |(head_fp_count & {fp_available, 1'b1});
  assign rename = head_valid && int_fits && fp_fits && (alloc_ready || !head_branch) && output_room && !hold;

  // rename stage
  logic [27:0]  int_head_tags;
  logic [27:0]  fp_head_tags;
  logic [83:0]  renamed_src_tag;
  logic [11:0]  renamed_src_fp;
  logic [27:0]  renamed_dst_tag;
  logic [3:0]   renamed_dst_fp;
  logic [447:0] ckpt_map;
  logic         restore_valid;
  logic [447:0] restore_map;
  logic         store_restore_valid;
  logic [111:0] rebuild_tags;

  assign restore_valid = store_restore_valid && !busy;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rebuild_tags[7*j +: 7] = rebuild_entry[8*j +: 7];
    end
  end

  urn_rename_stage u_rename_stage (
    .clk           (clk),
    .test_enable   (test_enable),
    .rename        (rename),
    .src_arch      (head_src_arch),
    .src_valid     (head_src_valid),
    .dst_arch      (head_dst_arch),
    .dst_valid     (head_dst_valid),
    .src_match     (head_src_match),
    .alloc_index   (head_alloc_index),
    .map_write     (head_map_write),
    .ckpt_write    (head_ckpt_write),
    .int_head_tags (int_head_tags),
    .fp_head_tags  (fp_head_tags),
    .src_tag       (renamed_src_tag),
    .src_fp        (renamed_src_fp),
    .dst_tag       (renamed_dst_tag),
    .dst_fp        (renamed_dst_fp),
    .ckpt_map      (ckpt_map),
    .restore_valid (restore_valid),
    .restore_map   (restore_map),
    .rebuild_valid (rebuild_valid),
    .rebuild_index (rebuild_index),
    .rebuild_tags  (rebuild_tags)
  );

  // retirement map
  logic [3:0]  free_valid;
  logic [27:0] free_tag;
  logic [3:0]  free_fp;

  urn_retire_map u_retire_map (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .retire_valid    (retire_valid),
    .retire_dst_arch (retire_dst_arch),
    .retire_dst_tag  (retire_dst_tag),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .free_fp         (free_fp),
    .parity_error    (retire_parity_error),
    .stream_index    (stream_index),
    .stream_entry    (stream_entry),
    .rebuild_valid   (rebuild_valid),
    .rebuild_index   (rebuild_index),
    .rebuild_entry   (rebuild_entry),
    .inject_parity   (inject_retire_parity),
    .inject_index    (inject_index)
  );

  // mark the tags of an arriving quarter
  // One decoder bank serves both classes, because a quarter holds the entries of one class only.
  logic [127:0] mark_mask;

  always_comb begin
    mark_mask = '0;
    for (int j = 0; j < 16; j++) begin
      mark_mask[rebuild_tags[7*j +: 7]] = 1'b1;
    end
  end

  // free lists
  logic       restore_head_valid;
  logic [7:0] restore_int_head;
  logic [7:0] restore_fp_head;
  logic [4:0] int_pop;
  logic [4:0] fp_pop;
  logic [7:0] int_head_slot;
  logic [7:0] fp_head_slot;

  assign int_pop = rename ? head_int_count : 5'b00001;
  assign fp_pop = rename ? head_fp_count : 5'b00001;

  urn_freelist u_int_freelist (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .head_tags     (int_head_tags),
    .available     (int_available),
    .pop           (int_pop),
    .head_slot     (int_head_slot),
    .free_valid    (free_valid & ~free_fp),
    .free_tag      (free_tag),
    .restore_valid (restore_head_valid && !busy),
    .restore_head  (restore_int_head),
    .rebuild_start (rebuild_start),
    .mark_valid    (rebuild_valid && !rebuild_index[1]),
    .mark_half     (rebuild_index[0]),
    .mark_mask     (mark_mask),
    .ready         (int_ready)
  );

  urn_freelist u_fp_freelist (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .head_tags     (fp_head_tags),
    .available     (fp_available),
    .pop           (fp_pop),
    .head_slot     (fp_head_slot),
    .free_valid    (free_valid & free_fp),
    .free_tag      (free_tag),
    .restore_valid (restore_head_valid && !busy),
    .restore_head  (restore_fp_head),
    .rebuild_start (rebuild_start),
    .mark_valid    (rebuild_valid && rebuild_index[1]),
    .mark_half     (rebuild_index[0]),
    .mark_mask     (mark_mask),
    .ready         (fp_ready)
  );

  // advance the heads to the branch lane
  logic [8:0] int_branch_sum;
  logic [8:0] fp_branch_sum;
  logic [7:0] alloc_int_head;
  logic [7:0] alloc_fp_head;

  assign int_branch_sum = 9'(int_head_slot) + 9'(head_ckpt_int_count);
  assign fp_branch_sum = 9'(fp_head_slot) + 9'(head_ckpt_fp_count);
  assign alloc_int_head = (int_branch_sum >= 9'd192) ? 8'(int_branch_sum - 9'd192) : int_branch_sum[7:0];
  assign alloc_fp_head = (fp_branch_sum >= 9'd192) ? 8'(fp_branch_sum - 9'd192) : fp_branch_sum[7:0];

  // checkpoint store
  logic [4:0] alloc_id;

  urn_checkpoint_store #(
    .NUM_CHECKPOINTS (NUM_CHECKPOINTS)
  ) u_checkpoint_store (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .alloc_ready        (alloc_ready),
    .alloc_id           (alloc_id),
    .alloc              (rename && head_branch),
    .alloc_map          (ckpt_map),
    .alloc_int_head     (alloc_int_head),
    .alloc_fp_head      (alloc_fp_head),
    .resolve_valid      (resolve_valid && !busy),
    .resolve_mispredict (resolve_mispredict),
    .resolve_ckpt_id    (resolve_ckpt_id),
    .restore_head_valid (restore_head_valid),
    .restore_int_head   (restore_int_head),
    .restore_fp_head    (restore_fp_head),
    .restore_valid      (store_restore_valid),
    .restore_map        (restore_map),
    .parity_error       (ckpt_parity_error),
    .release_all        (rebuild_start),
    .inject_parity      (inject_ckpt_parity),
    .inject_macro       (inject_index[3:0])
  );

  // output queue
  urn_output_queue u_output_queue (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .flush           (flush),
    .push            (rename),
    .room            (output_room),
    .push_lane_valid (head_lane_valid),
    .push_src_tag    (renamed_src_tag),
    .push_src_valid  (head_src_valid),
    .push_src_fp     (renamed_src_fp),
    .push_dst_tag    (renamed_dst_tag),
    .push_dst_valid  (head_dst_valid),
    .push_dst_fp     (renamed_dst_fp),
    .push_ckpt_valid (head_branch),
    .push_ckpt_id    (head_branch ? alloc_id : 5'd0),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_lane_valid  (out_lane_valid),
    .out_src_tag     (out_src_tag),
    .out_src_valid   (out_src_valid),
    .out_src_fp      (out_src_fp),
    .out_dst_tag     (out_dst_tag),
    .out_dst_valid   (out_dst_valid),
    .out_dst_fp      (out_dst_fp),
    .out_ckpt_valid  (out_ckpt_valid),
    .out_ckpt_id     (out_ckpt_id)
  );

  assign out_eliminated = 4'd0;

endmodule
