--- a/rtl/urn_checkpoint_store.sv
+++ b/rtl/urn_checkpoint_store.sv
@@ -8,6 +8,9 @@
   input  logic         test_enable,
   output logic         alloc_ready,
   output logic [4:0]   alloc_id,
+  output logic         live,
+  output logic         reclaim,
+  output logic [4:0]   oldest_id,
   input  logic         alloc,
   input  logic [447:0] alloc_map,
   input  logic [7:0]   alloc_int_head,
@@ -32,7 +35,6 @@
   logic       mispredict;
   logic       correct;
   logic       alloc_accept;
-  logic       reclaim;
   logic       empty;
   logic       full;
   logic [4:0] alloc_pointer;
@@ -55,6 +57,8 @@
 
   assign alloc_ready = !full;
   assign alloc_id = alloc_pointer;
+  assign live = !empty;
+  assign oldest_id = oldest_pointer;
 
   // step the pointers modulo the checkpoint count
   assign alloc_pointer_next = (alloc_pointer == LAST_ID) ? 5'd0 : alloc_pointer + 5'd1;
--- a/rtl/urn_compare.sv
+++ b/rtl/urn_compare.sv
@@ -1,7 +1,7 @@
 // Lockstep compare
 
 module urn_compare #(
-  parameter int WIDTH = 158
+  parameter int WIDTH = 162
 ) (
   input  logic             clk,
   input  logic             rst,
@@ -13,10 +13,12 @@
   output logic             mismatch
 );
 
-  // Bit 0 is dispatch valid, the top three bits are decode_ready and the two parity flags, and
-  // the group fields in between are compared only while either side shows a group, because an
-  // empty entry keeps stale data that a recovery can leave different in the two copies.
-  localparam int FIELDS = WIDTH - 4;
+  // Bit 0 is dispatch valid, bits FIELDS+3 to FIELDS+1 are decode_ready and the two parity flags,
+  // and the group fields below and above them are compared only while either side shows a group,
+  // because an empty entry keeps stale data that a recovery can leave different in the two copies.
+  // The eliminated bits sit above the flags, so the other positions are those of the base revision.
+  localparam int FIELDS = WIDTH - 8;
+  localparam int FLAGS_TOP = FIELDS + 3;
 
   logic [WIDTH-1:0] main_early;
   logic [WIDTH-1:0] main_late;
@@ -29,19 +31,21 @@
   always_ff @(posedge clk) begin
     main_early[FIELDS:1] <= main_vector[FIELDS:1];
     main_late[FIELDS:1] <= main_early[FIELDS:1];
+    main_early[WIDTH-1:FLAGS_TOP+1] <= main_vector[WIDTH-1:FLAGS_TOP+1];
+    main_late[WIDTH-1:FLAGS_TOP+1] <= main_early[WIDTH-1:FLAGS_TOP+1];
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       main_early[0] <= 1'b0;
-      main_early[WIDTH-1:FIELDS+1] <= '0;
+      main_early[FLAGS_TOP:FIELDS+1] <= '0;
       main_late[0] <= 1'b0;
-      main_late[WIDTH-1:FIELDS+1] <= '0;
+      main_late[FLAGS_TOP:FIELDS+1] <= '0;
     end else begin
       main_early[0] <= main_vector[0];
-      main_early[WIDTH-1:FIELDS+1] <= main_vector[WIDTH-1:FIELDS+1];
+      main_early[FLAGS_TOP:FIELDS+1] <= main_vector[FLAGS_TOP:FIELDS+1];
       main_late[0] <= main_early[0];
-      main_late[WIDTH-1:FIELDS+1] <= main_early[WIDTH-1:FIELDS+1];
+      main_late[FLAGS_TOP:FIELDS+1] <= main_early[FLAGS_TOP:FIELDS+1];
     end
   end
 
@@ -57,7 +61,9 @@
   assign unequal = main_late ^ checker_vector;
   assign difference[0] = unequal[0] ^ flip[0];
   assign difference[FIELDS:1] = (unequal[FIELDS:1] & {FIELDS{group_shown}}) ^ flip[FIELDS:1];
-  assign difference[WIDTH-1:FIELDS+1] = unequal[WIDTH-1:FIELDS+1] ^ flip[WIDTH-1:FIELDS+1];
+  assign difference[FLAGS_TOP:FIELDS+1] = unequal[FLAGS_TOP:FIELDS+1] ^ flip[FLAGS_TOP:FIELDS+1];
+  assign difference[WIDTH-1:FLAGS_TOP+1] = (unequal[WIDTH-1:FLAGS_TOP+1] & {(WIDTH-1-FLAGS_TOP){group_shown}})
+                                         ^ flip[WIDTH-1:FLAGS_TOP+1];
 
   // register the reduction
   always_ff @(posedge clk) begin
--- a/rtl/urn_delay_line.sv
+++ b/rtl/urn_delay_line.sv
@@ -5,7 +5,7 @@
   input  logic         rst,
   input  logic         drop,
   input  logic         group_valid,
-  input  logic [119:0] group,
+  input  logic [123:0] group,
   input  logic [3:0]   retire_valid,
   input  logic [23:0]  retire_dst_arch,
   input  logic [27:0]  retire_dst_tag,
@@ -19,7 +19,7 @@
   output logic         resolve_mispredict_mid,
   output logic         dispatch_ready_mid,
   output logic         group_valid_q,
-  output logic [119:0] group_q,
+  output logic [123:0] group_q,
   output logic [3:0]   retire_valid_q,
   output logic [23:0]  retire_dst_arch_q,
   output logic [27:0]  retire_dst_tag_q,
@@ -28,10 +28,10 @@
   output logic [4:0]   resolve_ckpt_id_q
 );
 
-  logic [119:0] flip;
+  logic [123:0] flip;
   logic         flip_valid;
   logic         group_valid_mid;
-  logic [119:0] group_mid;
+  logic [123:0] group_mid;
   logic [3:0]   retire_valid_mid;
   logic [23:0]  retire_dst_arch_mid;
   logic [27:0]  retire_dst_tag_mid;
@@ -39,13 +39,12 @@
 
   // decode the injected bit
   always_comb begin
-    for (int i = 0; i < 120; i++) begin
+    for (int i = 0; i < 124; i++) begin
       flip[i] = inject && (inject_index == 8'(i));
     end
   end
 
   // Index 124 is the group's valid bit, so an injection there drops the group in the checker.
-  // Indices 120 to 123 name decode_move, which the base revision does not carry.
   assign flip_valid = inject && (inject_index == 8'd124);
 
   // first stage
--- a/rtl/urn_freelist.sv
+++ b/rtl/urn_freelist.sv
@@ -131,7 +131,8 @@
   // write what fits in the tail row
   // The row is built from flops only, the tail buffer followed by the tags staged in the previous cycle,
   // and its tag count is worked out a cycle ahead. Running, the row takes as many tags as it has slots
-  // left. Filling writes whole rows only, so the 96 tags land as 16 full rows.
+  // left. Filling writes whole rows until every free tag has been taken, and then the rest as one
+  // partial row, so 96 tags land as 16 full rows and the 104 of a map with shared tags as 18 rows.
   logic [6:0]  combined_tag [15];
   logic [3:0]  combined_count;
   logic [2:0]  write_count;
@@ -140,12 +141,12 @@
   logic [41:0] write_row_mask;
   logic [6:0]  tail_next [7];
   logic        write_go;
+  logic        all_taken;
   logic        fill_done;
 
   assign combined_count = 4'(tail_count) + 4'(staged_count);
   assign write_go = write_count != 3'd0;
   assign tail_left = combined_count - 4'(write_count);
-  assign fill_done = filling && write_go && tail_row == 5'd15;
 
   // Staged entries above the staged count are never written into a row, so they need no mask here.
   always_comb begin
@@ -198,14 +199,15 @@
   // While filling, the first chunk of eight tags that still holds a free tag is found among the next
   // four, and the first eight free tags of it and the chunk above are taken and marked as used. A chunk
   // is scanned only when the tail buffer keeps room for eight more tags after the next write.
-  logic        scan_go;
-  logic        scan_found;
-  logic [3:0]  scan_select;
-  logic [4:0]  scan_next;
-  logic [15:0] scan_bits;
-  logic [4:0]  window_chunk [5];
-  logic [3:0]  window_index [5];
-  logic [7:0]  window_bits [5];
+  logic         scan_go;
+  logic         scan_found;
+  logic [3:0]   scan_select;
+  logic [4:0]   scan_next;
+  logic [15:0]  scan_bits;
+  logic [127:0] taken_mask;
+  logic [4:0]   window_chunk [5];
+  logic [3:0]   window_index [5];
+  logic [7:0]   window_bits [5];
 
   assign scan_go = filling && tail_left <= 4'd5 && !scan_chunk[4];
 
@@ -304,8 +306,14 @@
     candidate_any = candidate_count != 4'd0;
   end
 
+  // The fill ends with the write that leaves no taken tag behind. With every tag taken no chunk holds a
+  // free tag, so nothing is gathered in that cycle and the gather needs no term here.
+  assign all_taken = &mapped;
+  assign fill_done = filling && all_taken && tail_left == 4'd0;
+
   // count the tags the next row write takes
   logic [2:0] tail_sum;
+  logic       all_taken_next;
   logic [2:0] tail_position_next;
   logic [3:0] combined_next;
   logic [2:0] write_count_next;
@@ -314,11 +322,34 @@
   assign tail_position_next = (tail_sum == 3'd6) ? 3'd0 : tail_sum;
   assign combined_next = tail_left + candidate_count;
 
+  // The gather marks its taken tags in the two chunks that it reads, so the mask is complete after it
+  // exactly when every other chunk is full and those two held no more than the eight tags it takes. Which
+  // other chunks are full is worked out for each chunk the gather may read, from the registered mask
+  // beside the gather, so that the late gather only selects one of them and compares its count.
+  logic [15:0] chunk_full;
+  logic [15:0] others_full;
+
+  always_comb begin
+    for (int c = 0; c < 16; c++) begin
+      chunk_full[c] = &mapped[8*c +: 8];
+    end
+    for (int c = 0; c < 16; c++) begin
+      others_full[c] = 1'b1;
+      for (int d = 0; d < 16; d++) begin
+        if (d != c && d != c + 1) begin
+          others_full[c] = others_full[c] && chunk_full[d];
+        end
+      end
+    end
+  end
+
+  assign all_taken_next = (scan_go && scan_found) ? others_full[scan_select] && scan_total <= 5'd8 : all_taken;
+
   always_comb begin
     if (fill_done) begin
       write_count_next = '0;
     end else if (filling) begin
-      write_count_next = (combined_next >= 4'd6) ? 3'd6 : 3'd0;
+      write_count_next = (combined_next >= 4'd6) ? 3'd6 : all_taken_next ? 3'(combined_next) : 3'd0;
     end else if (combined_next < 4'(3'd6 - tail_position_next)) begin
       write_count_next = 3'(combined_next);
     end else begin
@@ -519,7 +550,6 @@
       staged_count <= candidate_count;
       write_count <= write_count_next;
 
-      // The last of the 16 rows ends the fill. Tags beyond the 96th can only come from a corrupt map.
       if (fill_done) begin
         mode <= MODE_RUN;
         tail_count <= '0;
@@ -586,8 +616,6 @@
   end
 
   // mark arriving quarters, and the tags taken by the fill
-  logic [127:0] taken_mask;
-
   assign taken_mask = (scan_go && scan_found) ? 128'(scan_taken) << (8 * scan_select) : 128'd0;
 
   urn_clock_gate u_mapped_gate (
--- a/rtl/urn_input_queue.sv
+++ b/rtl/urn_input_queue.sv
@@ -13,6 +13,7 @@
   input  logic [23:0]  in_dst_arch,
   input  logic [3:0]   in_dst_valid,
   input  logic [3:0]   in_branch,
+  input  logic [3:0]   in_move,
   input  logic         in_granted,
   output logic         in_ready,
   // oldest group, read by the rename stage
@@ -31,10 +32,16 @@
   output logic [4:0]   head_int_count,
   output logic [4:0]   head_fp_count,
   output logic [2:0]   head_ckpt_int_count,
-  output logic [2:0]   head_ckpt_fp_count
+  output logic [2:0]   head_ckpt_fp_count,
+  // the same with the move eliminated
+  output logic [3:0]   head_move_lane,
+  output logic         head_move_after_branch,
+  output logic [4:0]   head_moved_int_count,
+  output logic [5:0]   head_moved_alloc_index,
+  output logic [2:0]   head_moved_ckpt_int_count
 );
 
-  localparam int WIDTH = 4 + 72 + 12 + 24 + 4 + 18 + 6 + 4 + 4 + 1 + 5 + 5 + 3 + 3;
+  localparam int WIDTH = 4 + 72 + 12 + 24 + 4 + 18 + 6 + 4 + 4 + 1 + 5 + 5 + 3 + 3 + 4 + 1 + 5 + 6 + 3;
 
   // qualify the lanes
   logic [3:0]  dst_valid;
@@ -148,10 +155,56 @@
     end
   end
 
+  // find the move that can be eliminated
+  // Only the lowest candidate lane counts, because one forwarding level carries one move per group.
+  logic [3:0] move_candidate;
+  logic [3:0] move_lane;
+  logic       move_any;
+  logic       move_after_branch;
+
+  always_comb begin
+    for (int l = 0; l < 4; l++) begin
+      move_candidate[l] = in_lane_valid[l] & in_move[l] & in_dst_valid[l] & ~in_branch[l] & ~dst_fp[l]
+                        & in_src_valid[3*l] & ~in_src_arch[18*l+5];
+    end
+    for (int l = 0; l < 4; l++) begin
+      move_lane[l] = move_candidate[l] & ~|(move_candidate & 4'((1 << l) - 1));
+    end
+  end
+
+  assign move_any = |move_lane;
+  assign move_after_branch = |(move_lane & ~before_branch) & (|branch_lane);
+
+  // count again without the move's destination
+  logic [2:0] moved_int_total;
+  logic [2:0] moved_ckpt_int_total;
+  logic [4:0] moved_int_count;
+  logic [5:0] moved_alloc_index;
+
+  assign moved_int_total = int_total - 3'(move_any);
+  assign moved_ckpt_int_total = ckpt_int_total - 3'(|(move_lane & before_branch));
+
+  always_comb begin
+    for (int c = 0; c < 5; c++) begin
+      moved_int_count[c] = moved_int_total == 3'(c);
+    end
+    for (int l = 1; l < 4; l++) begin
+      logic [1:0] index;
+      index = '0;
+      for (int m = 0; m < 3; m++) begin
+        if (m < l) begin
+          index = index + {1'b0, dst_valid[m] & ~move_lane[m] & (dst_fp[m] == dst_fp[l])};
+        end
+      end
+      moved_alloc_index[2*(l-1) +: 2] = index;
+    end
+  end
+
   // pack the entry
   logic [WIDTH-1:0] incoming;
 
-  assign incoming = {ckpt_fp_total, ckpt_int_total, fp_count, int_count, |branch_lane, ckpt_write,
+  assign incoming = {moved_ckpt_int_total, moved_alloc_index, moved_int_count, move_after_branch, move_lane,
+                     ckpt_fp_total, ckpt_int_total, fp_count, int_count, |branch_lane, ckpt_write,
                      map_write, alloc_index, src_match, dst_valid, in_dst_arch, src_valid, in_src_arch,
                      in_lane_valid};
 
@@ -233,7 +286,8 @@
 
   // unpack the head
   assign head_valid = head_valid_q;
-  assign {head_ckpt_fp_count, head_ckpt_int_count, head_fp_count, head_int_count, head_branch,
+  assign {head_moved_ckpt_int_count, head_moved_alloc_index, head_moved_int_count, head_move_after_branch,
+          head_move_lane, head_ckpt_fp_count, head_ckpt_int_count, head_fp_count, head_int_count, head_branch,
           head_ckpt_write, head_map_write, head_alloc_index, head_src_match, head_dst_valid, head_dst_arch,
           head_src_valid, head_src_arch, head_lane_valid} = head_entry;
 
--- a/rtl/urn_io_stage.sv
+++ b/rtl/urn_io_stage.sv
@@ -7,7 +7,7 @@
   input  logic         reset_rebuild,
   input  logic         decode_valid,
   input  logic         decode_ready,
-  input  logic [119:0] decode_group,
+  input  logic [123:0] decode_group,
   input  logic [3:0]   retire_valid,
   input  logic [23:0]  retire_dst_arch,
   input  logic [27:0]  retire_dst_tag,
@@ -16,7 +16,7 @@
   input  logic [4:0]   resolve_ckpt_id,
   input  logic         dispatch_ready,
   output logic         group_valid_q,
-  output logic [119:0] group_q,
+  output logic [123:0] group_q,
   output logic [3:0]   retire_valid_q,
   output logic [23:0]  retire_dst_arch_q,
   output logic [27:0]  retire_dst_tag_q,
--- a/rtl/urn_output_queue.sv
+++ b/rtl/urn_output_queue.sv
@@ -17,6 +17,7 @@
   input  logic [3:0]   push_dst_fp,
   input  logic         push_ckpt_valid,
   input  logic [4:0]   push_ckpt_id,
+  input  logic [3:0]   push_eliminated,
   // pin stage side
   output logic         out_valid,
   input  logic         out_ready,
@@ -28,10 +29,11 @@
   output logic [3:0]   out_dst_valid,
   output logic [3:0]   out_dst_fp,
   output logic         out_ckpt_valid,
-  output logic [4:0]   out_ckpt_id
+  output logic [4:0]   out_ckpt_id,
+  output logic [3:0]   out_eliminated
 );
 
-  localparam int WIDTH = 4 + 84 + 12 + 12 + 28 + 4 + 4 + 1 + 5;
+  localparam int WIDTH = 4 + 84 + 12 + 12 + 28 + 4 + 4 + 1 + 5 + 4;
 
   // Two entries keep one group per cycle flowing, because one waits for the pin stage while the rename
   // stage writes the next. room comes from the count alone so that the stall decision does not wait for
@@ -60,7 +62,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      entry_q <= {push_ckpt_id, push_ckpt_valid, push_dst_fp, push_dst_valid, push_dst_tag, push_src_fp,
+      entry_q <= {push_eliminated, push_ckpt_id, push_ckpt_valid, push_dst_fp, push_dst_valid, push_dst_tag, push_src_fp,
                   push_src_valid, push_src_tag, push_lane_valid};
     end
 
@@ -86,7 +88,7 @@
 
   // show zeros while nothing is offered
   assign head = entry[read_pointer] & {WIDTH{out_valid}};
-  assign {out_ckpt_id, out_ckpt_valid, out_dst_fp, out_dst_valid, out_dst_tag, out_src_fp, out_src_valid,
+  assign {out_eliminated, out_ckpt_id, out_ckpt_valid, out_dst_fp, out_dst_valid, out_dst_tag, out_src_fp, out_src_valid,
           out_src_tag, out_lane_valid} = head;
 
 endmodule
--- a/rtl/urn_rename_stage.sv
+++ b/rtl/urn_rename_stage.sv
@@ -13,6 +13,7 @@
   input  logic [5:0]   alloc_index,
   input  logic [3:0]   map_write,
   input  logic [3:0]   ckpt_write,
+  input  logic [3:0]   eliminated_lane,
   // oldest tags of each free list
   input  logic [27:0]  int_head_tags,
   input  logic [27:0]  fp_head_tags,
@@ -21,6 +22,7 @@
   output logic [11:0]  src_fp,
   output logic [27:0]  dst_tag,
   output logic [3:0]   dst_fp,
+  output logic [6:0]   move_tag,
   // map after the branch lane
   output logic [447:0] ckpt_map,
   // checkpoint load and rebuild
@@ -52,8 +54,47 @@
     end
   end
 
+  // read the map once per source
+  logic [6:0] map_read [12];
+
+  always_comb begin
+    for (int k = 0; k < 12; k++) begin
+      map_read[k] = map[src_arch[6*k +: 6]];
+    end
+  end
+
+  // give an eliminated move the tag of its first source
+  // The earlier lanes of the group are ordinary ops, so the move's source needs only the new tags. The
+  // later lanes then forward the move's tag like any other, which makes this a second forwarding level.
+  logic [6:0] first_source_tag [4];
+  logic [6:0] lane_tag [4];
+
+  always_comb begin
+    for (int l = 0; l < 4; l++) begin
+      logic       matched;
+      logic [6:0] forwarded;
+      matched = 1'b0;
+      forwarded = '0;
+      for (int j = 0; j < 3; j++) begin
+        if (j < l) begin
+          matched = matched | src_match[3*l*(l-1)/2 + j];
+          forwarded = forwarded | ({7{src_match[3*l*(l-1)/2 + j]}} & new_tag[j]);
+        end
+      end
+      first_source_tag[l] = matched ? forwarded : map_read[3*l];
+      lane_tag[l] = eliminated_lane[l] ? first_source_tag[l] : new_tag[l];
+    end
+  end
+
+  always_comb begin
+    move_tag = '0;
+    for (int l = 0; l < 4; l++) begin
+      move_tag = move_tag | ({7{eliminated_lane[l]}} & first_source_tag[l]);
+    end
+  end
+
   // read the sources and apply the in-group matches
-  // At most one earlier lane matches a source, so the map read and the new tags meet in one AND-OR.
+  // At most one earlier lane matches a source, so the map read and the lane tags meet in one AND-OR.
   always_comb begin
     for (int k = 0; k < 12; k++) begin
       logic       matched;
@@ -63,15 +104,15 @@
       for (int j = 0; j < 3; j++) begin
         if (j < k / 3) begin
           matched = matched | src_match[3*(k/3)*(k/3-1)/2 + (k/3)*(k%3) + j];
-          forwarded = forwarded | ({7{src_match[3*(k/3)*(k/3-1)/2 + (k/3)*(k%3) + j]}} & new_tag[j]);
+          forwarded = forwarded | ({7{src_match[3*(k/3)*(k/3-1)/2 + (k/3)*(k%3) + j]}} & lane_tag[j]);
         end
       end
-      src_tag[7*k +: 7] = ({7{src_valid[k] && !matched}} & map[src_arch[6*k +: 6]])
+      src_tag[7*k +: 7] = ({7{src_valid[k] && !matched}} & map_read[k])
                         | ({7{src_valid[k]}} & forwarded);
       src_fp[k] = src_valid[k] & src_arch[6*k+5];
     end
     for (int l = 0; l < 4; l++) begin
-      dst_tag[7*l +: 7] = {7{dst_valid[l]}} & new_tag[l];
+      dst_tag[7*l +: 7] = {7{dst_valid[l]}} & lane_tag[l];
       dst_fp[l] = dst_valid[l] & dst_arch[6*l+5];
     end
   end
@@ -99,11 +140,11 @@
 
     // merge the single writing lane
     assign written = write_target[0][i] | write_target[1][i] | write_target[2][i] | write_target[3][i];
-    assign written_tag = ({7{write_target[0][i]}} & new_tag[0]) | ({7{write_target[1][i]}} & new_tag[1])
-                       | ({7{write_target[2][i]}} & new_tag[2]) | ({7{write_target[3][i]}} & new_tag[3]);
+    assign written_tag = ({7{write_target[0][i]}} & lane_tag[0]) | ({7{write_target[1][i]}} & lane_tag[1])
+                       | ({7{write_target[2][i]}} & lane_tag[2]) | ({7{write_target[3][i]}} & lane_tag[3]);
     assign saved = save_target[0][i] | save_target[1][i] | save_target[2][i] | save_target[3][i];
-    assign saved_tag = ({7{save_target[0][i]}} & new_tag[0]) | ({7{save_target[1][i]}} & new_tag[1])
-                     | ({7{save_target[2][i]}} & new_tag[2]) | ({7{save_target[3][i]}} & new_tag[3]);
+    assign saved_tag = ({7{save_target[0][i]}} & lane_tag[0]) | ({7{save_target[1][i]}} & lane_tag[1])
+                     | ({7{save_target[2][i]}} & lane_tag[2]) | ({7{save_target[3][i]}} & lane_tag[3]);
 
     assign ckpt_map[7*i +: 7] = saved ? saved_tag : map[i];
 
--- a/rtl/urn_renamer.sv
+++ b/rtl/urn_renamer.sv
@@ -14,10 +14,7 @@
   input  logic [23:0]  in_dst_arch,
   input  logic [3:0]   in_dst_valid,
   input  logic [3:0]   in_branch,
-  // The base revision has no move elimination, so the move flags are not read.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [3:0]   in_move,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic         in_ready,
   // renamed group
   output logic         out_valid,
@@ -59,13 +56,14 @@
   // recovery state
   logic int_ready;
   logic fp_ready;
+  logic table_ready;
   logic busy;
   logic mispredict;
   logic restore_pending;
   logic hold;
   logic flush;
 
-  assign busy = rebuild_start || !(int_ready && fp_ready);
+  assign busy = rebuild_start || !(int_ready && fp_ready && table_ready);
   assign mispredict = resolve_valid && resolve_mispredict;
   assign flush = busy || mispredict;
   assign rebuild_busy = busy;
@@ -99,39 +97,50 @@
   logic [4:0]  head_fp_count;
   logic [2:0]  head_ckpt_int_count;
   logic [2:0]  head_ckpt_fp_count;
+  logic [3:0]  head_move_lane;
+  logic        head_move_after_branch;
+  logic [4:0]  head_moved_int_count;
+  logic [5:0]  head_moved_alloc_index;
+  logic [2:0]  head_moved_ckpt_int_count;
   logic        queue_ready;
   logic        in_ready_q;
 
   urn_input_queue u_input_queue (
-    .clk                 (clk),
-    .rst                 (rst),
-    .test_enable         (test_enable),
-    .flush               (flush),
-    .in_valid            (in_valid),
-    .in_lane_valid       (in_lane_valid),
-    .in_src_arch         (in_src_arch),
-    .in_src_valid        (in_src_valid),
-    .in_dst_arch         (in_dst_arch),
-    .in_dst_valid        (in_dst_valid),
-    .in_branch           (in_branch),
-    .in_granted          (in_ready_q),
-    .in_ready            (queue_ready),
-    .head_valid          (head_valid),
-    .head_pop            (rename),
-    .head_lane_valid     (head_lane_valid),
-    .head_src_arch       (head_src_arch),
-    .head_src_valid      (head_src_valid),
-    .head_dst_arch       (head_dst_arch),
-    .head_dst_valid      (head_dst_valid),
-    .head_src_match      (head_src_match),
-    .head_alloc_index    (head_alloc_index),
-    .head_map_write      (head_map_write),
-    .head_ckpt_write     (head_ckpt_write),
-    .head_branch         (head_branch),
-    .head_int_count      (head_int_count),
-    .head_fp_count       (head_fp_count),
-    .head_ckpt_int_count (head_ckpt_int_count),
-    .head_ckpt_fp_count  (head_ckpt_fp_count)
+    .clk                       (clk),
+    .rst                       (rst),
+    .test_enable               (test_enable),
+    .flush                     (flush),
+    .in_valid                  (in_valid),
+    .in_lane_valid             (in_lane_valid),
+    .in_src_arch               (in_src_arch),
+    .in_src_valid              (in_src_valid),
+    .in_dst_arch               (in_dst_arch),
+    .in_dst_valid              (in_dst_valid),
+    .in_branch                 (in_branch),
+    .in_move                   (in_move),
+    .in_granted                (in_ready_q),
+    .in_ready                  (queue_ready),
+    .head_valid                (head_valid),
+    .head_pop                  (rename),
+    .head_lane_valid           (head_lane_valid),
+    .head_src_arch             (head_src_arch),
+    .head_src_valid            (head_src_valid),
+    .head_dst_arch             (head_dst_arch),
+    .head_dst_valid            (head_dst_valid),
+    .head_src_match            (head_src_match),
+    .head_alloc_index          (head_alloc_index),
+    .head_map_write            (head_map_write),
+    .head_ckpt_write           (head_ckpt_write),
+    .head_branch               (head_branch),
+    .head_int_count            (head_int_count),
+    .head_fp_count             (head_fp_count),
+    .head_ckpt_int_count       (head_ckpt_int_count),
+    .head_ckpt_fp_count        (head_ckpt_fp_count),
+    .head_move_lane            (head_move_lane),
+    .head_move_after_branch    (head_move_after_branch),
+    .head_moved_int_count      (head_moved_int_count),
+    .head_moved_alloc_index    (head_moved_alloc_index),
+    .head_moved_ckpt_int_count (head_moved_ckpt_int_count)
   );
 
   // The queue is emptied at the end of a mispredict cycle, so in_ready can already be high in it.
@@ -154,8 +163,22 @@
   logic       fp_fits;
   logic       alloc_ready;
   logic       output_room;
+  logic       table_room;
+  logic       eliminate;
+  logic [4:0] int_count;
+  logic [5:0] alloc_index;
+  logic [2:0] ckpt_int_count;
+  logic [3:0] eliminated_lane;
+
+  // pick the allocation results with or without the move
+  // Both sets and the table's room come from flops, so the choice adds one select to the decision.
+  assign eliminate = |head_move_lane && table_room;
+  assign int_count = eliminate ? head_moved_int_count : head_int_count;
+  assign alloc_index = eliminate ? head_moved_alloc_index : head_alloc_index;
+  assign ckpt_int_count = eliminate ? head_moved_ckpt_int_count : head_ckpt_int_count;
+  assign eliminated_lane = head_move_lane & {4{eliminate}};
 
-  assign int_fits = |(head_int_count & {int_available, 1'b1});
+  assign int_fits = |(int_count & {int_available, 1'b1});
   assign fp_fits = |(head_fp_count & {fp_available, 1'b1});
   assign rename = head_valid && int_fits && fp_fits && (alloc_ready || !head_branch) && output_room && !hold;
 
@@ -166,6 +189,7 @@
   logic [11:0]  renamed_src_fp;
   logic [27:0]  renamed_dst_tag;
   logic [3:0]   renamed_dst_fp;
+  logic [6:0]   move_tag;
   logic [447:0] ckpt_map;
   logic         restore_valid;
   logic [447:0] restore_map;
@@ -181,35 +205,39 @@
   end
 
   urn_rename_stage u_rename_stage (
-    .clk           (clk),
-    .test_enable   (test_enable),
-    .rename        (rename),
-    .src_arch      (head_src_arch),
-    .src_valid     (head_src_valid),
-    .dst_arch      (head_dst_arch),
-    .dst_valid     (head_dst_valid),
-    .src_match     (head_src_match),
-    .alloc_index   (head_alloc_index),
-    .map_write     (head_map_write),
-    .ckpt_write    (head_ckpt_write),
-    .int_head_tags (int_head_tags),
-    .fp_head_tags  (fp_head_tags),
-    .src_tag       (renamed_src_tag),
-    .src_fp        (renamed_src_fp),
-    .dst_tag       (renamed_dst_tag),
-    .dst_fp        (renamed_dst_fp),
-    .ckpt_map      (ckpt_map),
-    .restore_valid (restore_valid),
-    .restore_map   (restore_map),
-    .rebuild_valid (rebuild_valid),
-    .rebuild_index (rebuild_index),
-    .rebuild_tags  (rebuild_tags)
+    .clk             (clk),
+    .test_enable     (test_enable),
+    .rename          (rename),
+    .src_arch        (head_src_arch),
+    .src_valid       (head_src_valid),
+    .dst_arch        (head_dst_arch),
+    .dst_valid       (head_dst_valid),
+    .src_match       (head_src_match),
+    .alloc_index     (alloc_index),
+    .map_write       (head_map_write),
+    .ckpt_write      (head_ckpt_write),
+    .eliminated_lane (eliminated_lane),
+    .int_head_tags   (int_head_tags),
+    .fp_head_tags    (fp_head_tags),
+    .src_tag         (renamed_src_tag),
+    .src_fp          (renamed_src_fp),
+    .dst_tag         (renamed_dst_tag),
+    .dst_fp          (renamed_dst_fp),
+    .move_tag        (move_tag),
+    .ckpt_map        (ckpt_map),
+    .restore_valid   (restore_valid),
+    .restore_map     (restore_map),
+    .rebuild_valid   (rebuild_valid),
+    .rebuild_index   (rebuild_index),
+    .rebuild_tags    (rebuild_tags)
   );
 
   // retirement map
-  logic [3:0]  free_valid;
-  logic [27:0] free_tag;
-  logic [3:0]  free_fp;
+  logic [3:0]   free_valid;
+  logic [27:0]  free_tag;
+  logic [3:0]   free_fp;
+  logic [223:0] int_tags;
+  logic [3:0]   int_free_valid;
 
   urn_retire_map u_retire_map (
     .clk             (clk),
@@ -228,7 +256,8 @@
     .rebuild_index   (rebuild_index),
     .rebuild_entry   (rebuild_entry),
     .inject_parity   (inject_retire_parity),
-    .inject_index    (inject_index)
+    .inject_index    (inject_index),
+    .int_tags        (int_tags)
   );
 
   // mark the tags of an arriving quarter
@@ -251,7 +280,7 @@
   logic [7:0] int_head_slot;
   logic [7:0] fp_head_slot;
 
-  assign int_pop = rename ? head_int_count : 5'b00001;
+  assign int_pop = rename ? int_count : 5'b00001;
   assign fp_pop = rename ? head_fp_count : 5'b00001;
 
   urn_freelist u_int_freelist (
@@ -262,7 +291,7 @@
     .available     (int_available),
     .pop           (int_pop),
     .head_slot     (int_head_slot),
-    .free_valid    (free_valid & ~free_fp),
+    .free_valid    (int_free_valid),
     .free_tag      (free_tag),
     .restore_valid (restore_head_valid && !busy),
     .restore_head  (restore_int_head),
@@ -298,13 +327,16 @@
   logic [7:0] alloc_int_head;
   logic [7:0] alloc_fp_head;
 
-  assign int_branch_sum = 9'(int_head_slot) + 9'(head_ckpt_int_count);
+  assign int_branch_sum = 9'(int_head_slot) + 9'(ckpt_int_count);
   assign fp_branch_sum = 9'(fp_head_slot) + 9'(head_ckpt_fp_count);
   assign alloc_int_head = (int_branch_sum >= 9'd192) ? 8'(int_branch_sum - 9'd192) : int_branch_sum[7:0];
   assign alloc_fp_head = (fp_branch_sum >= 9'd192) ? 8'(fp_branch_sum - 9'd192) : fp_branch_sum[7:0];
 
   // checkpoint store
   logic [4:0] alloc_id;
+  logic       ckpt_live;
+  logic       ckpt_reclaim;
+  logic [4:0] ckpt_oldest_id;
 
   urn_checkpoint_store #(
     .NUM_CHECKPOINTS (NUM_CHECKPOINTS)
@@ -314,6 +346,9 @@
     .test_enable        (test_enable),
     .alloc_ready        (alloc_ready),
     .alloc_id           (alloc_id),
+    .live               (ckpt_live),
+    .reclaim            (ckpt_reclaim),
+    .oldest_id          (ckpt_oldest_id),
     .alloc              (rename && head_branch),
     .alloc_map          (ckpt_map),
     .alloc_int_head     (alloc_int_head),
@@ -332,6 +367,34 @@
     .inject_macro       (inject_index[3:0])
   );
 
+  // shared-tag table
+  urn_shared_tags #(
+    .NUM_CHECKPOINTS (NUM_CHECKPOINTS)
+  ) u_shared_tags (
+    .clk              (clk),
+    .rst              (rst),
+    .test_enable      (test_enable),
+    .room             (table_room),
+    .add              (rename && eliminate),
+    .add_tag          (move_tag),
+    .add_after_branch (head_move_after_branch),
+    .alloc_id         (alloc_id),
+    .ckpt_live        (ckpt_live),
+    .reclaim          (ckpt_reclaim),
+    .reclaim_id       (ckpt_oldest_id),
+    .mispredict       (mispredict && !busy),
+    .mispredict_id    (resolve_ckpt_id),
+    .free_valid       (free_valid),
+    .free_tag         (free_tag),
+    .free_fp          (free_fp),
+    .int_free_valid   (int_free_valid),
+    .rebuild_start    (rebuild_start),
+    .rebuild_valid    (rebuild_valid),
+    .rebuild_index    (rebuild_index),
+    .int_tags         (int_tags),
+    .ready            (table_ready)
+  );
+
   // output queue
   urn_output_queue u_output_queue (
     .clk             (clk),
@@ -349,6 +412,7 @@
     .push_dst_fp     (renamed_dst_fp),
     .push_ckpt_valid (head_branch),
     .push_ckpt_id    (head_branch ? alloc_id : 5'd0),
+    .push_eliminated (eliminated_lane),
     .out_valid       (out_valid),
     .out_ready       (out_ready),
     .out_lane_valid  (out_lane_valid),
@@ -359,9 +423,8 @@
     .out_dst_valid   (out_dst_valid),
     .out_dst_fp      (out_dst_fp),
     .out_ckpt_valid  (out_ckpt_valid),
-    .out_ckpt_id     (out_ckpt_id)
+    .out_ckpt_id     (out_ckpt_id),
+    .out_eliminated  (out_eliminated)
   );
 
-  assign out_eliminated = 4'd0;
-
 endmodule
--- a/rtl/urn_retire_map.sv
+++ b/rtl/urn_retire_map.sv
@@ -17,7 +17,8 @@
   input  logic [1:0]   rebuild_index,
   input  logic [127:0] rebuild_entry,
   input  logic         inject_parity,
-  input  logic [5:0]   inject_index
+  input  logic [5:0]   inject_index,
+  output logic [223:0] int_tags
 );
 
   logic [7:0] entry [64];
@@ -172,6 +173,11 @@
     end
   end
 
+  // show the integer tags to the rebuild walk
+  for (genvar i = 0; i < 32; i++) begin : g_int_tag
+    assign int_tags[7*i +: 7] = entry[i][6:0];
+  end
+
   // select one quarter for the stream
   for (genvar j = 0; j < 16; j++) begin : g_stream
     assign stream_entry[8*j +: 8] = entry[{stream_index, 4'(j)}];
--- /dev/null
+++ b/rtl/urn_shared_tags.sv
@@ -0,0 +1,295 @@
+// Shared-tag table
+
+module urn_shared_tags #(
+  parameter int NUM_CHECKPOINTS = 24
+) (
+  input  logic         clk,
+  input  logic         rst,
+  input  logic         test_enable,
+  // eliminated move
+  output logic         room,
+  input  logic         add,
+  input  logic [6:0]   add_tag,
+  input  logic         add_after_branch,
+  // checkpoint state
+  input  logic [4:0]   alloc_id,
+  input  logic         ckpt_live,
+  input  logic         reclaim,
+  input  logic [4:0]   reclaim_id,
+  input  logic         mispredict,
+  input  logic [4:0]   mispredict_id,
+  // freed tags in lane order
+  input  logic [3:0]   free_valid,
+  input  logic [27:0]  free_tag,
+  input  logic [3:0]   free_fp,
+  output logic [3:0]   int_free_valid,
+  // rebuild
+  input  logic         rebuild_start,
+  input  logic         rebuild_valid,
+  input  logic [1:0]   rebuild_index,
+  input  logic [223:0] int_tags,
+  output logic         ready
+);
+
+  localparam logic [4:0] LAST_ID = 5'(NUM_CHECKPOINTS - 1);
+
+  logic [7:0] entry_valid;
+  logic [6:0] entry_tag [8];
+  logic [7:0] entry_covered;
+  logic [4:0] entry_ref [8];
+  logic [7:0] older [8];
+
+  // The room flag is registered from the valid bits' next state, so it leaves a flop with the same value as the
+  // AND of the valid bits and keeps that AND off the eliminate decision.
+  logic [7:0] entry_valid_next;
+  logic       room_q;
+
+  assign room = room_q;
+
+  // match the freed integer tags
+  // Each lane takes the oldest entry of its tag that an earlier lane has not taken, so a tag whose two
+  // owners retire together keeps its count right.
+  logic [7:0] taken [5];
+  logic [7:0] candidate [4];
+  logic [7:0] pick [4];
+  logic [3:0] absorbed;
+
+  always_comb begin
+    taken[0] = '0;
+    for (int l = 0; l < 4; l++) begin
+      for (int i = 0; i < 8; i++) begin
+        candidate[l][i] = free_valid[l] && !free_fp[l] && entry_valid[i] && !taken[l][i]
+                          && entry_tag[i] == free_tag[7*l +: 7];
+      end
+      for (int i = 0; i < 8; i++) begin
+        logic older_candidate;
+        older_candidate = 1'b0;
+        for (int j = 0; j < 8; j++) begin
+          if (j != i) begin
+            older_candidate = older_candidate | (candidate[l][j] & older[j][i]);
+          end
+        end
+        pick[l][i] = candidate[l][i] & ~older_candidate;
+      end
+      absorbed[l] = |candidate[l];
+      taken[l+1] = taken[l] | pick[l];
+    end
+  end
+
+  assign int_free_valid = free_valid & ~free_fp & ~absorbed;
+
+  // drop the squashed moves
+  // The live checkpoints run from the oldest up to the allocation pointer, so an entry is younger than
+  // checkpoint c when its reference lies from c up to that pointer. With the pointer at or below c the
+  // range wraps, which also covers a full store.
+  logic       range_wraps;
+  logic [7:0] dropped;
+  logic [7:0] uncovered;
+
+  assign range_wraps = alloc_id <= mispredict_id;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      logic above_start;
+      logic below_end;
+      above_start = entry_ref[i] >= mispredict_id;
+      below_end = entry_ref[i] < alloc_id;
+      dropped[i] = mispredict && entry_covered[i]
+                   && (range_wraps ? (above_start || below_end) : (above_start && below_end));
+      uncovered[i] = reclaim && entry_ref[i] == reclaim_id;
+    end
+  end
+
+  // name the branch of a new entry
+  // A move after the group's own branch names that checkpoint. Otherwise it names the youngest live one,
+  // unless that one is reclaimed in this cycle and leaves the move older than every live branch.
+  logic [4:0] previous_id;
+  logic       add_covered;
+  logic [4:0] add_ref;
+
+  assign previous_id = (alloc_id == 5'd0) ? LAST_ID : alloc_id - 5'd1;
+  assign add_covered = add_after_branch || (ckpt_live && !(reclaim && reclaim_id == previous_id));
+  assign add_ref = add_after_branch ? alloc_id : previous_id;
+
+  // walk the rebuilt integer map
+  // Two registers are checked a cycle. A register whose tag a lower-numbered register also holds gets
+  // an entry, so a tag held by k registers gets k - 1.
+  logic       walking;
+  logic [3:0] walk_step;
+  logic [3:0] walk_count;
+  logic [6:0] even_tag;
+  logic [6:0] odd_tag;
+  logic       even_shared;
+  logic       odd_shared;
+
+  always_comb begin
+    even_tag = '0;
+    odd_tag = '0;
+    for (int s = 0; s < 16; s++) begin
+      if (walk_step == 4'(s)) begin
+        even_tag = int_tags[7*(2*s) +: 7];
+        odd_tag = int_tags[7*(2*s+1) +: 7];
+      end
+    end
+  end
+
+  always_comb begin
+    even_shared = 1'b0;
+    odd_shared = 1'b0;
+    for (int j = 0; j < 32; j++) begin
+      logic pair_below;
+      pair_below = 4'(j / 2) < walk_step;
+      if (int_tags[7*j +: 7] == even_tag && pair_below) begin
+        even_shared = 1'b1;
+      end
+      if (int_tags[7*j +: 7] == odd_tag && (pair_below || (4'(j / 2) == walk_step && j % 2 == 0))) begin
+        odd_shared = 1'b1;
+      end
+    end
+  end
+
+  // pick the entries to write
+  // Entries beyond the eighth can only come from a corrupt map and are not recorded.
+  logic [7:0] first_write;
+  logic [7:0] second_write;
+  logic [6:0] first_tag;
+  logic       first_covered;
+  logic [4:0] first_ref;
+  logic [3:0] second_slot;
+
+  always_comb begin
+    first_write = '0;
+    second_write = '0;
+    first_tag = add_tag;
+    first_covered = add_covered;
+    first_ref = add_ref;
+    second_slot = walk_count + 4'(even_shared);
+    if (walking) begin
+      first_tag = even_shared ? even_tag : odd_tag;
+      first_covered = 1'b0;
+      for (int i = 0; i < 8; i++) begin
+        first_write[i] = (even_shared || odd_shared) && walk_count == 4'(i);
+        second_write[i] = even_shared && odd_shared && second_slot == 4'(i);
+      end
+    end else if (add) begin
+      for (int i = 0; i < 8; i++) begin
+        first_write[i] = !entry_valid[i] && &(entry_valid | ~8'((1 << i) - 1));
+      end
+    end
+  end
+
+  // open the entries that can be written
+  // An entry's tag and branch are read only while the entry is valid, so its clock may run in any cycle
+  // in which it stays invalid. The gates therefore open from registered state alone: the first free entry
+  // outside the walk, and the two entries at the walk count during it, which are invalid then since the
+  // walk fills the entries in order from a cleared table. The moves and the walk's compares stay off the
+  // gates' enables.
+  logic [7:0] entry_open;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      if (walking) begin
+        entry_open[i] = walk_count == 4'(i) || walk_count + 4'd1 == 4'(i);
+      end else begin
+        entry_open[i] = !entry_valid[i] && &(entry_valid | ~8'((1 << i) - 1));
+      end
+    end
+  end
+
+  // update the entries
+  logic clear;
+
+  assign clear = rst || rebuild_start;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      if (first_write[i] || second_write[i]) begin
+        entry_valid_next[i] = 1'b1;
+      end else begin
+        entry_valid_next[i] = entry_valid[i] && !dropped[i] && !(pick[0][i] || pick[1][i] || pick[2][i] || pick[3][i]);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      entry_valid <= '0;
+      entry_covered <= '0;
+      room_q <= 1'b1;
+    end else begin
+      entry_valid <= entry_valid_next;
+      room_q <= ~&entry_valid_next;
+      for (int i = 0; i < 8; i++) begin
+        if (first_write[i] || second_write[i]) begin
+          entry_covered[i] <= first_write[i] && first_covered;
+        end else begin
+          entry_covered[i] <= entry_covered[i] && !uncovered[i];
+        end
+      end
+    end
+  end
+
+  for (genvar i = 0; i < 8; i++) begin : g_entry
+    logic       entry_clk;
+    logic [6:0] tag_q;
+    logic [4:0] ref_q;
+
+    urn_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      (entry_open[i]),
+      .test_enable (test_enable),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      tag_q <= first_write[i] ? first_tag : odd_tag;
+      ref_q <= first_ref;
+    end
+
+    assign entry_tag[i] = tag_q;
+    assign entry_ref[i] = ref_q;
+  end
+
+  // order the entries by age
+  // A written entry becomes younger than every other. The second walk write follows the first, so it
+  // ends up younger than that one too.
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < 8; i++) begin
+      for (int j = 0; j < 8; j++) begin
+        if (first_write[j]) begin
+          older[i][j] <= 1'b1;
+        end
+        if (first_write[i]) begin
+          older[i][j] <= 1'b0;
+        end
+        if (second_write[j]) begin
+          older[i][j] <= 1'b1;
+        end
+        if (second_write[i]) begin
+          older[i][j] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // step the walk
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      walking <= 1'b0;
+      walk_step <= '0;
+      walk_count <= '0;
+      ready <= 1'b0;
+    end else if (walking) begin
+      walk_step <= walk_step + 4'd1;
+      walk_count <= (walk_count + 4'(even_shared) + 4'(odd_shared) > 4'd8) ? 4'd8
+                    : walk_count + 4'(even_shared) + 4'(odd_shared);
+      if (walk_step == 4'd15) begin
+        walking <= 1'b0;
+        ready <= 1'b1;
+      end
+    end else if (!ready && rebuild_valid && rebuild_index == 2'd1) begin
+      walking <= 1'b1;
+    end
+  end
+
+endmodule
--- a/rtl/urtica_ren.sv
+++ b/rtl/urtica_ren.sv
@@ -55,25 +55,20 @@
   output logic [7:0]   scan_out
 );
 
-  localparam int GROUP_WIDTH = 120;
-  localparam int DISPATCH_WIDTH = 154;
+  localparam int GROUP_WIDTH = 124;
+  localparam int DISPATCH_WIDTH = 158;
   localparam int COMPARE_WIDTH = DISPATCH_WIDTH + 4;
 
   logic core_rst;
   logic reg_rst;
 
-  // Scan chains are stitched after synthesis, and move elimination is not in the base revision.
+  // Scan chains are stitched after synthesis.
   // verilator lint_off UNUSEDSIGNAL
   logic [7:0] unused_scan_in;
-  logic [3:0] unused_decode_move;
-  logic [3:0] main_eliminated;
-  logic [3:0] checker_eliminated;
   // verilator lint_on UNUSEDSIGNAL
 
   assign unused_scan_in = scan_in;
-  assign unused_decode_move = decode_move;
   assign scan_out = 8'd0;
-  assign dispatch_eliminated = 4'd0;
 
   // synchronize the resets
   urn_reset_sync u_core_reset (
@@ -135,7 +130,7 @@
 
   assign reset_rebuild = recovery_active & ~flush_req;
 
-  assign decode_group = {decode_branch, decode_dst_valid, decode_dst_arch, decode_src_valid, decode_src_arch, decode_lane_valid};
+  assign decode_group = {decode_move, decode_branch, decode_dst_valid, decode_dst_arch, decode_src_valid, decode_src_arch, decode_lane_valid};
 
   urn_io_stage u_io_stage (
     .clk                  (core_clk),
@@ -227,7 +222,7 @@
     .in_dst_arch          (main_group[111:88]),
     .in_dst_valid         (main_group[115:112]),
     .in_branch            (main_group[119:116]),
-    .in_move              (4'd0),
+    .in_move              (main_group[123:120]),
     .in_ready             (main_in_ready),
     .out_valid            (main_out_valid),
     .out_ready            (main_out_ready),
@@ -240,7 +235,7 @@
     .out_dst_fp           (main_out_data[147:144]),
     .out_ckpt_valid       (main_out_data[148]),
     .out_ckpt_id          (main_out_data[153:149]),
-    .out_eliminated       (main_eliminated),
+    .out_eliminated       (main_out_data[157:154]),
     .retire_valid         (main_retire_valid),
     .retire_dst_arch      (main_retire_arch),
     .retire_dst_tag       (main_retire_tag),
@@ -284,7 +279,7 @@
     .in_dst_arch          (checker_group[111:88]),
     .in_dst_valid         (checker_group[115:112]),
     .in_branch            (checker_group[119:116]),
-    .in_move              (4'd0),
+    .in_move              (checker_group[123:120]),
     .in_ready             (checker_in_ready),
     .out_valid            (checker_out_valid),
     .out_ready            (checker_out_ready),
@@ -297,7 +292,7 @@
     .out_dst_fp           (checker_out_data[147:144]),
     .out_ckpt_valid       (checker_out_data[148]),
     .out_ckpt_id          (checker_out_data[153:149]),
-    .out_eliminated       (checker_eliminated),
+    .out_eliminated       (checker_out_data[157:154]),
     .retire_valid         (checker_retire_valid),
     .retire_dst_arch      (checker_retire_arch),
     .retire_dst_tag       (checker_retire_tag),
@@ -348,6 +343,7 @@
   assign dispatch_dst_fp = dispatch_data[147:144];
   assign dispatch_ckpt_valid = dispatch_data[148];
   assign dispatch_ckpt_id = dispatch_data[153:149];
+  assign dispatch_eliminated = dispatch_data[157:154];
 
   urn_pin_stage #(
     .WIDTH (DISPATCH_WIDTH)
@@ -372,8 +368,10 @@
     .clk            (core_clk),
     .rst            (core_rst),
     .mask           (compare_mask | ~lockstep_enable),
-    .main_vector    ({main_retire_parity_error, main_ckpt_parity_error, decode_ready, dispatch_data, dispatch_valid}),
-    .checker_vector ({checker_retire_parity_error, checker_ckpt_parity_error, checker_ready, checker_pin_data, checker_pin_valid}),
+    .main_vector    ({dispatch_data[157:154], main_retire_parity_error, main_ckpt_parity_error, decode_ready,
+                      dispatch_data[153:0], dispatch_valid}),
+    .checker_vector ({checker_pin_data[157:154], checker_retire_parity_error, checker_ckpt_parity_error, checker_ready,
+                      checker_pin_data[153:0], checker_pin_valid}),
     .inject         (inject_output),
     .inject_index   (inject_index),
     .mismatch       (mismatch)
