// Free list of one register class

module urn_freelist (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  // allocation
  output logic [27:0]  head_tags,
  output logic [4:1]   available,
  input  logic [4:0]   pop,
  output logic [7:0]   head_slot,
  // freed tags in lane order
  input  logic [3:0]   free_valid,
  input  logic [27:0]  free_tag,
  // checkpoint restore
  input  logic         restore_valid,
  input  logic [7:0]   restore_head,
  // rebuild
  input  logic         rebuild_start,
  input  logic         mark_valid,
  input  logic         mark_half,
  input  logic [127:0] mark_mask,
  output logic         ready
);

  localparam logic [1:0] MODE_MARK = 2'd0;
  localparam logic [1:0] MODE_FILL = 2'd1;
  localparam logic [1:0] MODE_RUN = 2'd2;

  logic [1:0] mode;
  logic       running;
  logic       filling;
  logic       clear;
  logic       restore;

  assign running = mode == MODE_RUN;
  assign filling = mode == MODE_FILL;
  assign clear = rst || rebuild_start;
  assign restore = restore_valid && running;
  assign ready = running;

  // Pointers are kept as row and position (six tags a row) so that no division sits in the fetch path.
  // Only the head is kept as a slot index, for the checkpoints.
  logic [4:0] fetch_row;
  logic [2:0] fetch_position;
  logic [4:0] tail_row;
  logic [2:0] tail_position;

  // row read or bypassed row arriving this cycle
  logic        fetch_pending;
  logic        fetch_bypass;
  logic [2:0]  fetch_start;
  logic [2:0]  fetch_size;
  logic [41:0] bypass_row;
  // Row bits 45:42 are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // head buffer
  logic [6:0] head_tag [12];
  logic [3:0] head_count;

  // tail buffer and the freed tags staged ahead of it
  logic [6:0] tail_tag [7];
  logic [2:0] tail_count;
  logic [6:0] staged_tag [8];
  logic [3:0] staged_count;

  // rebuild state
  logic [127:0] mapped;
  logic [1:0]   marks_seen;
  logic [4:0]   scan_chunk;

  // merge the arriving row behind the held tags
  // The arriving row is used in the cycle it leaves the macro, so allocation sees it at once. The selects
  // of the four oldest positions, which feed allocation, are registered a cycle ahead, so the tags pass
  // one AND-OR level. The fetch that brought the row was only issued when the buffer had room for it after
  // the pop of that cycle, so the merged list never holds more than twelve tags.
  logic [41:0] arriving_row;
  logic [2:0]  arriving_count;
  logic [6:0]  merged_tag [12];
  logic [4:0]  merged_count;
  logic [11:0] held_select;
  logic [5:0]  row_select [12];
  logic [3:0]  first_held;
  logic [5:0]  first_row [4];

  assign arriving_row = fetch_bypass ? bypass_row : ram_read_data[41:0];
  assign arriving_count = fetch_pending ? fetch_size : 3'd0;
  assign merged_count = 5'(head_count) + 5'(arriving_count);

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      if (i < 4) begin
        held_select[i] = first_held[i];
        row_select[i] = first_row[i % 4];
      end else begin
        held_select[i] = 4'(i) < head_count;
        for (int j = 0; j < 6; j++) begin
          row_select[i][j] = !held_select[i] && 5'(i) < merged_count
                             && 5'(fetch_start) + 5'(i) == 5'(head_count) + 5'(j);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      merged_tag[i] = {7{held_select[i]}} & head_tag[i];
      for (int j = 0; j < 6; j++) begin
        merged_tag[i] = merged_tag[i] | ({7{row_select[i][j]}} & arriving_row[7*j +: 7]);
      end
    end
  end

  // remove the popped tags
  logic [6:0] head_next [12];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      head_next[i] = '0;
      for (int p = 0; p < 5; p++) begin
        if (pop[p] && i + p < 12) begin
          head_next[i] = head_next[i] | merged_tag[i + p];
        end
      end
    end
  end

  // write what fits in the tail row
  // The row is built from flops only, the tail buffer followed by the tags staged in the previous cycle,
  // and its tag count is worked out a cycle ahead. Running, the row takes as many tags as it has slots
  // left. Filling writes whole rows only, so the 96 tags land as 16 full rows.
  logic [6:0]  combined_tag [15];
  logic [3:0]  combined_count;
  logic [2:0]  write_count;
  logic [3:0]  tail_left;
  logic [41:0] write_row;
  logic [41:0] write_row_mask;
  logic [6:0]  tail_next [7];
  logic        write_go;
  logic        fill_done;

  assign combined_count = 4'(tail_count) + 4'(staged_count);
  assign write_go = write_count != 3'd0;
  assign tail_left = combined_count - 4'(write_count);
  assign fill_done = filling && write_go && tail_row == 5'd15;

  // Staged entries above the staged count are never written into a row, so they need no mask here.
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      combined_tag[k] = '0;
    end
    for (int k = 0; k < 7; k++) begin
      if (3'(k) < tail_count) begin
        combined_tag[k] = tail_tag[k];
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (tail_count == 3'(c)) begin
        for (int k = 0; k < 8; k++) begin
          if (c + k < 15) begin
            combined_tag[c + k] = staged_tag[k];
          end
        end
      end
    end
  end

  always_comb begin
    write_row = '0;
    write_row_mask = '0;
    for (int q = 0; q < 6; q++) begin
      if (tail_position == 3'(q)) begin
        for (int j = 0; j < 6; j++) begin
          if (j >= q && 3'(j - q) < write_count) begin
            write_row[7*j +: 7] = combined_tag[j - q];
            write_row_mask[7*j +: 7] = '1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      tail_next[k] = '0;
      for (int w = 0; w < 7; w++) begin
        if (write_count == 3'(w)) begin
          tail_next[k] = combined_tag[w + k];
        end
      end
    end
  end

  // gather freed or rebuilt tags
  // While filling, the first chunk of eight tags that still holds a free tag is found among the next
  // four, and the first eight free tags of it and the chunk above are taken and marked as used. A chunk
  // is scanned only when the tail buffer keeps room for eight more tags after the next write.
  logic        scan_go;
  logic        scan_found;
  logic [3:0]  scan_select;
  logic [4:0]  scan_next;
  logic [15:0] scan_bits;
  logic [4:0]  window_chunk [5];
  logic [3:0]  window_index [5];
  logic [7:0]  window_bits [5];

  assign scan_go = filling && tail_left <= 4'd5 && !scan_chunk[4];

  for (genvar w = 0; w < 5; w++) begin : g_window
    assign window_chunk[w] = scan_chunk + 5'(w);
    assign window_index[w] = window_chunk[w][3:0];
    assign window_bits[w] = window_chunk[w][4] ? 8'd0 : ~mapped[8*window_index[w] +: 8];
  end

  always_comb begin
    scan_found = 1'b0;
    scan_select = '0;
    scan_next = (scan_chunk >= 5'd12) ? 5'd16 : scan_chunk + 5'd4;
    scan_bits = '0;
    for (int w = 0; w < 4; w++) begin
      if (!scan_found && window_bits[w] != 8'd0) begin
        scan_found = 1'b1;
        scan_select = window_index[w];
        scan_next = window_chunk[w];
        scan_bits = {window_bits[w+1], window_bits[w]};
      end
    end
  end

  // rank the free tags of the two chunks, four at a time
  // Ranks are built from group counts rather than a running sum, to keep the fill path shallow.
  logic [2:0] group_count [4];
  logic [4:0] group_base [4];
  logic [4:0] scan_rank [16];
  logic [4:0] scan_total;
  logic [15:0] scan_taken;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] = 3'({2'd0, scan_bits[4*g]}) + 3'({2'd0, scan_bits[4*g+1]})
                     + 3'({2'd0, scan_bits[4*g+2]}) + 3'({2'd0, scan_bits[4*g+3]});
    end
    group_base[0] = '0;
    group_base[1] = 5'(group_count[0]);
    group_base[2] = 5'(group_count[0]) + 5'(group_count[1]);
    group_base[3] = 5'(group_count[0]) + 5'(group_count[1]) + 5'(group_count[2]);
    scan_total = group_base[3] + 5'(group_count[3]);
    for (int i = 0; i < 16; i++) begin
      logic [4:0] below;
      below = group_base[i / 4];
      for (int m = 0; m < 3; m++) begin
        if (m < i % 4) begin
          below = below + {4'd0, scan_bits[4*(i/4) + m]};
        end
      end
      scan_rank[i] = below;
      scan_taken[i] = scan_bits[i] && below < 5'd8;
    end
  end

  // rank the freed tags in lane order
  logic [1:0] free_rank [4];
  logic [2:0] free_total;

  always_comb begin
    logic [2:0] below;
    below = '0;
    for (int l = 0; l < 4; l++) begin
      free_rank[l] = 2'(below);
      below = below + {2'd0, free_valid[l]};
    end
    free_total = below;
  end

  // compact them into the staging register
  // A taken fill tag has the same rank among the taken tags as among the free ones, so one ranking serves.
  logic [6:0] compact_tag [8];
  logic [3:0] candidate_count;
  logic       candidate_any;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      compact_tag[k] = '0;
      for (int i = 0; i < 16; i++) begin
        if (filling) begin
          if (scan_go && scan_taken[i] && scan_rank[i] == 5'(k)) begin
            compact_tag[k] = compact_tag[k] | {scan_select + 4'(i / 8), 3'(i % 8)};
          end
        end else if (i < 4) begin
          if (running && free_valid[i] && 5'(free_rank[i]) == 5'(k)) begin
            compact_tag[k] = compact_tag[k] | free_tag[7*i +: 7];
          end
        end
      end
    end
    if (filling) begin
      candidate_count = !scan_go ? 4'd0 : (scan_total > 5'd8) ? 4'd8 : 4'(scan_total);
    end else begin
      candidate_count = running ? 4'(free_total) : 4'd0;
    end
    candidate_any = candidate_count != 4'd0;
  end

  // count the tags the next row write takes
  logic [2:0] tail_sum;
  logic [2:0] tail_position_next;
  logic [3:0] combined_next;
  logic [2:0] write_count_next;

  assign tail_sum = tail_position + write_count;
  assign tail_position_next = (tail_sum == 3'd6) ? 3'd0 : tail_sum;
  assign combined_next = tail_left + candidate_count;

  always_comb begin
    if (fill_done) begin
      write_count_next = '0;
    end else if (filling) begin
      write_count_next = (combined_next >= 4'd6) ? 3'd6 : 3'd0;
    end else if (combined_next < 4'(3'd6 - tail_position_next)) begin
      write_count_next = 3'(combined_next);
    end else begin
      write_count_next = 3'd6 - tail_position_next;
    end
  end

  // convert a restored head slot to row and position
  // Multiplying by 171/1024 gives the exact quotient by six for every slot below 192.
  logic [4:0]  restore_row;
  logic [2:0]  restore_position;

  assign restore_row = 5'((18'(restore_head) * 18'd171) >> 10);
  assign restore_position = 3'(restore_head - 8'(restore_row) * 8'd6);

  // fetch the next row, or take the written tags directly
  // A read covers only slots written in earlier cycles. When the fetch pointer has caught up with the
  // tail, the tags written this cycle go straight to the head buffer instead. A restore empties the
  // buffer and moves the fetch pointer to the restored head, and the first read follows in the next cycle
  // because the restored head arrives late from the checkpoint store.
  logic       fetch_empty;
  logic       fetch_enabled;
  logic [2:0] read_size;
  logic [4:0] fetch_demand;

  assign fetch_empty = fetch_row == tail_row && fetch_position == tail_position;
  assign fetch_enabled = running || filling;
  assign read_size = (fetch_row == tail_row) ? tail_position - fetch_position : 3'd6 - fetch_position;
  assign fetch_demand = merged_count + 5'd6 - 5'(fetch_position);

  // prepare every outcome of the pop
  // pop arrives late in the cycle, so each count it can take is worked out ahead and pop only selects.
  logic [4:0] outcome_read;
  logic [4:0] outcome_bypass;
  logic [2:0] outcome_step [5];
  logic [3:0] outcome_count [5];
  logic [4:1] outcome_available [5];
  logic [4:0] outcome_row [5];
  logic [2:0] outcome_position [5];
  logic [7:0] outcome_head [5];
  logic [3:0] outcome_held [5];
  logic [5:0] outcome_first [5][4];

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      logic       room;
      logic [4:0] supply;
      logic [2:0] position_sum;
      logic [8:0] head_sum;
      room = fetch_demand <= 5'(12 + p);
      outcome_read[p] = fetch_enabled && room && !fetch_empty;
      outcome_bypass[p] = fetch_enabled && room && fetch_empty && write_go;
      outcome_step[p] = outcome_read[p] ? read_size : (outcome_bypass[p] ? write_count : 3'd0);
      outcome_count[p] = 4'(merged_count - 5'(p));
      supply = 5'(outcome_count[p]) + 5'(outcome_step[p]);
      for (int k = 1; k < 5; k++) begin
        outcome_available[p][k] = supply >= 5'(k);
      end
      position_sum = fetch_position + outcome_step[p];
      if (position_sum == 3'd6) begin
        outcome_row[p] = fetch_row + 5'd1;
        outcome_position[p] = 3'd0;
      end else begin
        outcome_row[p] = fetch_row;
        outcome_position[p] = position_sum;
      end
      for (int i = 0; i < 4; i++) begin
        outcome_held[p][i] = 4'(i) < outcome_count[p];
        for (int j = 0; j < 6; j++) begin
          outcome_first[p][i][j] = !outcome_held[p][i] && 5'(i) < supply
                                   && 5'(fetch_position) + 5'(i) == 5'(outcome_count[p]) + 5'(j);
        end
      end
      head_sum = 9'(head_slot) + 9'(p);
      outcome_head[p] = (head_sum >= 9'd192) ? 8'(head_sum - 9'd192) : 8'(head_sum);
    end
  end

  // select the outcome of this cycle
  // The restore terms come last, because the restored head is late from the checkpoint store.
  logic       read_go;
  logic       bypass_go;
  logic [2:0] fetch_step;
  logic [3:0] count_next;
  logic [4:1] available_next;
  logic [4:0] fetch_row_next;
  logic [2:0] fetch_position_next;
  logic [7:0] head_slot_next;
  logic [3:0] first_held_next;
  logic [5:0] first_row_next [4];

  always_comb begin
    read_go = !restore && |(outcome_read & pop);
    bypass_go = !restore && |(outcome_bypass & pop);
    fetch_step = '0;
    count_next = '0;
    available_next = '0;
    fetch_row_next = '0;
    fetch_position_next = '0;
    head_slot_next = '0;
    for (int p = 0; p < 5; p++) begin
      fetch_step = fetch_step | ({3{pop[p]}} & outcome_step[p]);
      count_next = count_next | ({4{pop[p]}} & outcome_count[p]);
      available_next = available_next | ({4{pop[p]}} & outcome_available[p]);
      fetch_row_next = fetch_row_next | ({5{pop[p]}} & outcome_row[p]);
      fetch_position_next = fetch_position_next | ({3{pop[p]}} & outcome_position[p]);
      head_slot_next = head_slot_next | ({8{pop[p]}} & outcome_head[p]);
    end
    first_held_next = '0;
    for (int i = 0; i < 4; i++) begin
      first_row_next[i] = '0;
      for (int p = 0; p < 5; p++) begin
        first_held_next[i] = first_held_next[i] | (pop[p] & outcome_held[p][i]);
        first_row_next[i] = first_row_next[i] | ({6{pop[p]}} & outcome_first[p][i]);
      end
    end
    if (restore) begin
      first_held_next = '0;
      for (int i = 0; i < 4; i++) begin
        first_row_next[i] = '0;
      end
      count_next = '0;
      available_next = '0;
      fetch_row_next = restore_row;
      fetch_position_next = restore_position;
      head_slot_next = restore_head;
    end
  end

  urn_freelist_ram u_ram (
    .clk           (clk),
    .read_enable   (read_go),
    .read_address  (fetch_row),
    .read_data     (ram_read_data),
    .write_enable  (write_go),
    .write_address (tail_row),
    .write_data    ({4'd0, write_row}),
    .write_mask    ({4'd0, write_row_mask})
  );

  // update pointers and counts
  always_ff @(posedge clk) begin
    if (clear) begin
      mode <= MODE_MARK;
      marks_seen <= '0;
      scan_chunk <= '0;
      head_slot <= '0;
      head_count <= '0;
      first_held <= '0;
      for (int i = 0; i < 4; i++) begin
        first_row[i] <= '0;
      end
      available <= '0;
      fetch_row <= '0;
      fetch_position <= '0;
      tail_row <= '0;
      tail_position <= '0;
      tail_count <= '0;
      staged_count <= '0;
      write_count <= '0;
      fetch_pending <= 1'b0;
      fetch_bypass <= 1'b0;
      fetch_start <= '0;
      fetch_size <= '0;
    end else begin
      if (mode == MODE_MARK && mark_valid) begin
        marks_seen[mark_half] <= 1'b1;
        if (marks_seen[!mark_half]) begin
          mode <= MODE_FILL;
        end
      end
      if (scan_go) begin
        scan_chunk <= scan_next;
      end

      head_slot <= head_slot_next;
      head_count <= count_next;
      first_held <= first_held_next;
      for (int i = 0; i < 4; i++) begin
        first_row[i] <= first_row_next[i];
      end
      available <= available_next;
      fetch_row <= fetch_row_next;
      fetch_position <= fetch_position_next;

      fetch_pending <= read_go || bypass_go;
      fetch_bypass <= bypass_go;
      if (read_go || bypass_go) begin
        fetch_start <= fetch_position;
        fetch_size <= fetch_step;
      end

      if (tail_sum == 3'd6) begin
        tail_row <= tail_row + 5'd1;
      end
      tail_position <= tail_position_next;
      tail_count <= 3'(tail_left);
      staged_count <= candidate_count;
      write_count <= write_count_next;

      // The last of the 16 rows ends the fill. Tags beyond the 96th can only come from a corrupt map.
      if (fill_done) begin
        mode <= MODE_RUN;
        tail_count <= '0;
        staged_count <= '0;
      end
    end
  end

  // hold the tags in gated banks
  logic head_clk;
  logic tail_clk;
  logic staged_clk;
  logic bypass_clk;
  logic mapped_clk;

  urn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!pop[0] || fetch_pending),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    for (int i = 0; i < 12; i++) begin
      head_tag[i] <= head_next[i];
    end
  end

  urn_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (combined_count != 4'd0),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int k = 0; k < 7; k++) begin
      tail_tag[k] <= tail_next[k];
    end
  end

  urn_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (candidate_any),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    for (int k = 0; k < 8; k++) begin
      staged_tag[k] <= compact_tag[k];
    end
  end

  urn_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_go),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_row <= write_row;
  end

  // mark arriving quarters, and the tags taken by the fill
  logic [127:0] taken_mask;

  assign taken_mask = (scan_go && scan_found) ? 128'(scan_taken) << (8 * scan_select) : 128'd0;

  urn_clock_gate u_mapped_gate (
    .clk         (clk),
    .enable      (clear || (mode == MODE_MARK && mark_valid) || (scan_go && scan_found)),
    .test_enable (test_enable),
    .gated_clk   (mapped_clk)
  );

  always_ff @(posedge mapped_clk) begin
    if (clear) begin
      mapped <= '0;
    end else if (mode == MODE_MARK) begin
      mapped <= mapped | mark_mask;
    end else begin
      mapped <= mapped | taken_mask;
    end
  end

  // show the oldest four tags
  assign head_tags = {merged_tag[3], merged_tag[2], merged_tag[1], merged_tag[0]};

endmodule
