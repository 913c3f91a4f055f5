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

  // tail buffer
  logic [6:0] tail_tag [7];
  logic [2:0] tail_count;

  // rebuild state
  logic [127:0] mapped;
  logic [1:0]   marks_seen;
  logic [4:0]   scan_chunk;

  // merge the arriving row behind the held tags
  // The arriving row is used in the cycle it leaves the macro, so allocation sees it at once. The row
  // selects depend on flops only and the macro data passes one AND-OR level. The fetch that brought the
  // row was only issued when the buffer had room for it after the pop of that cycle, so the merged list
  // never holds more than twelve tags.
  logic [41:0] arriving_row;
  logic [2:0]  arriving_count;
  logic [6:0]  merged_tag [12];
  logic [4:0]  merged_count;
  logic [11:0] held_select;
  logic [5:0]  row_select [12];

  assign arriving_row = fetch_bypass ? bypass_row : ram_read_data[41:0];
  assign arriving_count = fetch_pending ? fetch_size : 3'd0;
  assign merged_count = 5'(head_count) + 5'(arriving_count);

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      held_select[i] = 4'(i) < head_count;
      for (int j = 0; j < 6; j++) begin
        row_select[i][j] = !held_select[i] && 5'(i) < merged_count
                           && 5'(fetch_start) + 5'(i) == 5'(head_count) + 5'(j);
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
  // pop is late in the cycle, so each count it can take is prepared and pop only selects.
  logic [6:0] head_next [12];
  logic [3:0] count_next;
  logic [4:0] fetch_demand;
  logic       fetch_room;

  assign fetch_demand = merged_count + 5'd6 - 5'(fetch_position);

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      head_next[i] = '0;
      for (int p = 0; p < 5; p++) begin
        if (pop[p] && i + p < 12) begin
          head_next[i] = head_next[i] | merged_tag[i + p];
        end
      end
    end
    count_next = '0;
    fetch_room = 1'b0;
    for (int p = 0; p < 5; p++) begin
      if (pop[p]) begin
        count_next = count_next | 4'(merged_count - 5'(p));
        fetch_room = fetch_room | (fetch_demand <= 5'(12 + p));
      end
    end
  end

  // gather freed or rebuilt tags
  // While filling, chunks of eight tags are scanned in ascending order, skipping up to three chunks
  // without a free tag, so that a cluster of mapped tags costs few cycles.
  logic [6:0] candidate_tag [8];
  logic [7:0] candidate_valid;
  logic       scan_go;
  logic [3:0] scan_select;
  logic [4:0] scan_next;
  logic [7:0] scan_bits;

  assign scan_go = filling && tail_count <= 3'd5 && !scan_chunk[4];

  logic [4:0] window_chunk [4];
  logic [3:0] window_index [4];
  logic [7:0] window_bits [4];

  for (genvar w = 0; w < 4; w++) begin : g_window
    assign window_chunk[w] = scan_chunk + 5'(w);
    assign window_index[w] = window_chunk[w][3:0];
    assign window_bits[w] = window_chunk[w][4] ? 8'd0 : ~mapped[8*window_index[w] +: 8];
  end

  always_comb begin
    logic found;
    found = 1'b0;
    scan_select = '0;
    scan_next = (scan_chunk >= 5'd12) ? 5'd16 : scan_chunk + 5'd4;
    scan_bits = '0;
    for (int w = 0; w < 4; w++) begin
      if (!found && window_bits[w] != 8'd0) begin
        found = 1'b1;
        scan_select = window_index[w];
        scan_next = window_chunk[w] + 5'd1;
        scan_bits = window_bits[w];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (filling) begin
        candidate_tag[i] = {scan_select, 3'(i)};
        candidate_valid[i] = scan_go & scan_bits[i];
      end else if (i < 4) begin
        candidate_tag[i] = free_tag[7*i +: 7];
        candidate_valid[i] = running & free_valid[i];
      end else begin
        candidate_tag[i] = '0;
        candidate_valid[i] = 1'b0;
      end
    end
  end

  // compact them behind the tail buffer
  logic [6:0] compact_tag [8];
  logic [3:0] candidate_count;
  logic [6:0] combined_tag [14];
  logic [3:0] combined_count;

  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int k = 0; k < 8; k++) begin
      compact_tag[k] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        if (k <= i && candidate_valid[i] && rank == 4'(k)) begin
          compact_tag[k] = candidate_tag[i];
        end
      end
      rank = rank + 4'(candidate_valid[i]);
    end
    candidate_count = rank;
  end

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      combined_tag[k] = (k < 7 && 3'(k) < tail_count) ? tail_tag[k % 7] : 7'd0;
    end
    for (int c = 0; c < 8; c++) begin
      if (tail_count == 3'(c)) begin
        for (int k = 0; k < 8; k++) begin
          if (c + k < 14) begin
            combined_tag[c + k] = compact_tag[k];
          end
        end
      end
    end
    combined_count = 4'(tail_count) + candidate_count;
  end

  // write what fits in the tail row
  // Running, the row takes as many tags as it has slots left. Filling writes whole rows only, so the
  // 96 tags land as 16 full rows.
  logic [2:0]  write_count;
  logic [2:0]  tail_space;
  logic [41:0] write_row;
  logic [41:0] write_row_mask;
  logic [6:0]  tail_next [7];

  assign tail_space = 3'd6 - tail_position;

  always_comb begin
    if (filling) begin
      write_count = (combined_count >= 4'd6) ? 3'd6 : 3'd0;
    end else if (combined_count < 4'(tail_space)) begin
      write_count = 3'(combined_count);
    end else begin
      write_count = tail_space;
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

  // convert a restored head slot to row and position
  // Multiplying by 171/1024 gives the exact quotient by six for every slot below 192.
  logic [4:0]  restore_row;
  logic [2:0]  restore_position;

  assign restore_row = 5'((18'(restore_head) * 18'd171) >> 10);
  assign restore_position = 3'(restore_head - 8'(restore_row) * 8'd6);

  // fetch the next row, or take the written tags directly
  // A read covers only slots written in earlier cycles. When the fetch pointer has caught up with the
  // tail, the tags written this cycle go straight to the head buffer instead. A restore empties the
  // buffer and reads from the restored head in the same cycle, so the first row arrives one cycle later.
  logic [4:0] from_row;
  logic [2:0] from_position;
  logic       fetch_empty;
  logic       fetch_allowed;
  logic       read_go;
  logic       bypass_go;
  logic [2:0] read_size;
  logic [2:0] fetch_step;
  logic [2:0] fetch_sum;
  logic [2:0] tail_sum;
  logic       write_go;

  assign from_row = restore ? restore_row : fetch_row;
  assign from_position = restore ? restore_position : fetch_position;
  assign fetch_empty = from_row == tail_row && from_position == tail_position;
  assign fetch_allowed = (running || filling) && (restore || fetch_room);
  assign read_size = (from_row == tail_row) ? tail_position - from_position : 3'd6 - from_position;
  assign read_go = fetch_allowed && !fetch_empty;
  assign write_go = write_count != 3'd0;
  assign bypass_go = fetch_allowed && !restore && fetch_empty && write_go;
  assign fetch_step = read_go ? read_size : (bypass_go ? write_count : 3'd0);
  assign fetch_sum = from_position + fetch_step;

  // count the tags allocation can take next cycle, held and arriving
  logic [4:0] supply;
  logic [4:1] available_next;

  assign supply = restore ? 5'(fetch_step) : 5'(count_next) + 5'(fetch_step);

  always_comb begin
    for (int k = 1; k < 5; k++) begin
      available_next[k] = supply >= 5'(k);
    end
  end

  assign tail_sum = tail_position + write_count;

  urn_freelist_ram u_ram (
    .clk           (clk),
    .read_enable   (read_go),
    .read_address  (from_row),
    .read_data     (ram_read_data),
    .write_enable  (write_go),
    .write_address (tail_row),
    .write_data    ({4'd0, write_row}),
    .write_mask    ({4'd0, write_row_mask})
  );

  // step the head slot modulo 192
  logic [8:0] head_sum;
  logic [2:0] pop_count;

  always_comb begin
    pop_count = '0;
    for (int p = 1; p < 5; p++) begin
      pop_count = pop_count | (pop[p] ? 3'(p) : 3'd0);
    end
  end

  assign head_sum = 9'(head_slot) + 9'(pop_count);

  // update pointers and counts
  always_ff @(posedge clk) begin
    if (clear) begin
      mode <= MODE_MARK;
      marks_seen <= '0;
      scan_chunk <= '0;
      head_slot <= '0;
      head_count <= '0;
      available <= '0;
      fetch_row <= '0;
      fetch_position <= '0;
      tail_row <= '0;
      tail_position <= '0;
      tail_count <= '0;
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

      if (restore) begin
        head_slot <= restore_head;
        head_count <= '0;
      end else begin
        head_slot <= (head_sum >= 9'd192) ? 8'(head_sum - 9'd192) : head_sum[7:0];
        head_count <= count_next;
      end
      available <= available_next;
      if (fetch_sum == 3'd6) begin
        fetch_row <= from_row + 5'd1;
        fetch_position <= '0;
      end else begin
        fetch_row <= from_row;
        fetch_position <= fetch_sum;
      end

      fetch_pending <= read_go || bypass_go;
      fetch_bypass <= bypass_go;
      if (read_go || bypass_go) begin
        fetch_start <= from_position;
        fetch_size <= fetch_step;
      end

      if (tail_sum == 3'd6) begin
        tail_row <= tail_row + 5'd1;
        tail_position <= '0;
      end else begin
        tail_position <= tail_sum;
      end
      tail_count <= 3'(combined_count - 4'(write_count));

      // The last of the 16 rows ends the fill. Tags beyond the 96th can only come from a corrupt map.
      if (filling && write_go && tail_row == 5'd15) begin
        mode <= MODE_RUN;
        tail_count <= '0;
      end
    end
  end

  // hold the tags in gated banks
  logic head_clk;
  logic tail_clk;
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
    .enable      (tail_count != 3'd0 || candidate_valid != 8'd0),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int k = 0; k < 7; k++) begin
      tail_tag[k] <= tail_next[k];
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

  urn_clock_gate u_mapped_gate (
    .clk         (clk),
    .enable      (clear || (mode == MODE_MARK && mark_valid)),
    .test_enable (test_enable),
    .gated_clk   (mapped_clk)
  );

  always_ff @(posedge mapped_clk) begin
    mapped <= clear ? 128'd0 : (mapped | mark_mask);
  end

  // show the oldest four tags
  assign head_tags = {merged_tag[3], merged_tag[2], merged_tag[1], merged_tag[0]};

endmodule
