// Urtica-REN testbench

`timescale 1ns / 1ps

module urtica_ren_tb;

  localparam int NUM_CHECKPOINTS = 24;
  localparam int FREE_SLOTS = 192;
  localparam int CASE_DEPTH = 4096;
  localparam int RESTORE_LIMIT = 5;
  localparam int RECOVERY_LIMIT = 38;
  localparam int RETIRE_DELAY = 6;
  localparam int FULL_PIPE_GROUPS = 8;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int STUCK_CYCLES = 600;
  localparam int REG_TIMEOUT = 200;

  localparam logic [31:0] CASE_MAGIC = 32'h5552454E;
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_GROUP = 8'h01;
  localparam logic [7:0] OP_EXPECT = 8'h02;
  localparam logic [7:0] OP_RETIRE = 8'h03;
  localparam logic [7:0] OP_RESOLVE = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_HOLD = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_HEADER = 8'hC5;

  localparam logic [3:0] ADDR_CTRL = 4'h0;
  localparam logic [3:0] ADDR_INJECT = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_MISMATCH = 4'h3;
  localparam logic [3:0] ADDR_SOURCE = 4'h4;
  localparam logic [3:0] ADDR_PARITY = 4'h5;

  localparam logic [2:0] TARGET_CHECKER_INPUT = 3'd0;
  localparam logic [2:0] TARGET_CHECKER_OUTPUT = 3'd1;
  localparam logic [2:0] TARGET_MAIN_RETIRE = 3'd2;
  localparam logic [2:0] TARGET_CHECKER_RETIRE = 3'd3;
  localparam logic [2:0] TARGET_MAIN_CKPT = 3'd4;
  localparam logic [2:0] TARGET_CHECKER_CKPT = 3'd5;

  // Decode group, in the bit order of the checker input vector
  typedef struct packed {
    logic [3:0]  move;
    logic [3:0]  branch;
    logic [3:0]  dst_valid;
    logic [23:0] dst_arch;
    logic [11:0] src_valid;
    logic [71:0] src_arch;
    logic [3:0]  lane_valid;
  } group_t;

  typedef struct packed {
    logic [3:0]  eliminated;
    logic [4:0]  ckpt_id;
    logic        ckpt_valid;
    logic [3:0]  dst_fp;
    logic [3:0]  dst_valid;
    logic [27:0] dst_tag;
    logic [11:0] src_fp;
    logic [11:0] src_valid;
    logic [83:0] src_tag;
    logic [3:0]  lane_valid;
  } dispatch_t;

  typedef struct packed {
    group_t      group;
    dispatch_t   expected;
    logic        has_expected;
    logic        wrong_path;
    logic        restore_probe;
    logic [31:0] number;
    logic [31:0] accepted_cycle;
  } sent_t;

  typedef struct packed {
    logic [5:0]  arch;
    logic [6:0]  tag;
    logic        has_dst;
    logic        is_branch;
    logic [4:0]  ckpt;
    logic        resolved;
    logic [31:0] cycle;
  } op_t;

  // Pins
  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         decode_valid;
  logic [3:0]   decode_lane_valid;
  logic [71:0]  decode_src_arch;
  logic [11:0]  decode_src_valid;
  logic [23:0]  decode_dst_arch;
  logic [3:0]   decode_dst_valid;
  logic [3:0]   decode_branch;
  logic [3:0]   decode_move;
  logic         decode_ready;
  logic         dispatch_valid;
  logic [3:0]   dispatch_lane_valid;
  logic [83:0]  dispatch_src_tag;
  logic [11:0]  dispatch_src_valid;
  logic [11:0]  dispatch_src_fp;
  logic [27:0]  dispatch_dst_tag;
  logic [3:0]   dispatch_dst_valid;
  logic [3:0]   dispatch_dst_fp;
  logic         dispatch_ckpt_valid;
  logic [4:0]   dispatch_ckpt_id;
  logic [3:0]   dispatch_eliminated;
  logic         dispatch_ready;
  logic [3:0]   retire_valid;
  logic [23:0]  retire_dst_arch;
  logic [27:0]  retire_dst_tag;
  logic         resolve_valid;
  logic         resolve_mispredict;
  logic [4:0]   resolve_ckpt_id;
  logic         flush_req;
  logic         fault_uncorrectable;
  logic         reg_req;
  logic         reg_write;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  urtica_ren dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .decode_valid        (decode_valid),
    .decode_lane_valid   (decode_lane_valid),
    .decode_src_arch     (decode_src_arch),
    .decode_src_valid    (decode_src_valid),
    .decode_dst_arch     (decode_dst_arch),
    .decode_dst_valid    (decode_dst_valid),
    .decode_branch       (decode_branch),
    .decode_move         (decode_move),
    .decode_ready        (decode_ready),
    .dispatch_valid      (dispatch_valid),
    .dispatch_lane_valid (dispatch_lane_valid),
    .dispatch_src_tag    (dispatch_src_tag),
    .dispatch_src_valid  (dispatch_src_valid),
    .dispatch_src_fp     (dispatch_src_fp),
    .dispatch_dst_tag    (dispatch_dst_tag),
    .dispatch_dst_valid  (dispatch_dst_valid),
    .dispatch_dst_fp     (dispatch_dst_fp),
    .dispatch_ckpt_valid (dispatch_ckpt_valid),
    .dispatch_ckpt_id    (dispatch_ckpt_id),
    .dispatch_eliminated (dispatch_eliminated),
    .dispatch_ready      (dispatch_ready),
    .retire_valid        (retire_valid),
    .retire_dst_arch     (retire_dst_arch),
    .retire_dst_tag      (retire_dst_tag),
    .resolve_valid       (resolve_valid),
    .resolve_mispredict  (resolve_mispredict),
    .resolve_ckpt_id     (resolve_ckpt_id),
    .flush_req           (flush_req),
    .fault_uncorrectable (fault_uncorrectable),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Run state
  string test_name;
  int    seed;
  real   core_half_ns;
  real   sample_delay_ns;
  real   settle_ns;
  int    cycle;
  int    error_count;
  bit    keep_going;
  bit    trace;
  event  cycle_done;

  // Scoreboard state
  logic [6:0] spec_map [64];
  logic [6:0] retire_map [64];
  logic [6:0] free_slot [2][FREE_SLOTS];
  int         free_head [2];
  int         free_tail [2];
  logic [6:0] ckpt_map [NUM_CHECKPOINTS][64];
  int         ckpt_head [NUM_CHECKPOINTS][2];
  bit         ckpt_allocated [NUM_CHECKPOINTS];
  bit         ckpt_released [NUM_CHECKPOINTS];
  int         ckpt_cycle [NUM_CHECKPOINTS];
  int         ckpt_alloc_ptr;
  int         ckpt_oldest_ptr;
  int         ckpt_count;
  op_t        inflight [$];
  sent_t      accepted_q [$];
  sent_t      send_fifo [$];

  // Decode offer
  bit         offer_valid;
  sent_t      offer;
  int         group_number;

  // Traffic knobs
  bit         traffic_random;
  int         decode_pct;
  int         lane_pct;
  int         dst_pct;
  int         dense_pct;
  int         branch_pct;
  int         fp_pct;
  logic [63:0] dst_exclude;
  int         ready_mode;
  int         ready_low_pct;
  int         hold_ready_cycles;
  int         ready_override;
  bit         ready_from_valid;
  bit         ready_coin;
  bit         dispatch_valid_seen;
  bit         ready_on_flush;
  bit         retire_enable;
  int         retire_pct;
  int         retire_max;
  bit         retire_sparse;
  bit         retire_full;
  bit         resolve_enable;
  int         resolve_pct;
  int         mispredict_pct;
  int         nested_pct;
  int         resolve_min_age;
  logic [5:0] recent_dst [6];

  // Resolves from the test thread
  bit         forced_resolve_valid;
  logic [4:0] forced_resolve_id;
  bit         forced_resolve_mispredict;
  bit         schedule_resolves;
  bit         schedule_mispredict;
  int         schedule_base;
  int         schedule_ids [3];

  // Mispredicts in consecutive cycles, and resolves while flush_req is high
  int         burst_ids [$];
  int         flush_resolve_ids [$];
  bit         flush_resolve_mispredict;
  int         flush_resolves_driven;
  int         flush_resolve_last_cycle;
  int         last_flush_fall_cycle;

  // Driven this cycle
  op_t        retiring [$];
  int         nested_pending;

  // Directed case player
  logic [255:0] case_mem [CASE_DEPTH];
  bit         case_active;
  int         case_pc;
  int         case_length;
  int         case_idle_left;
  int         case_held_phase;
  int         case_held_wait;
  string      case_name;
  bit         directed_retire_valid;
  op_t        directed_retire_ops [$];
  logic [3:0] directed_retire_lanes;
  bit         directed_resolve_valid;
  bit         directed_resolve_mispredict;
  logic [4:0] directed_resolve_id;
  int         ready_force_high;

  // Resets
  int         core_reset_request;
  bit         core_reset_active;
  int         core_reset_fall_cycle;
  int         core_reset_delay;
  bit         core_rebuilding;
  int         core_release_cycle;
  int         reset_rebuild_cycles;
  realtime    core_release_time;

  // Recovery
  int         recoveries_allowed;
  int         recoveries_seen;
  bit         flush_active;
  bit         flush_previous;
  int         flush_rise_cycle;
  bit         waiting_ready_after_flush;
  int         recovery_worst;
  int         recovery_last;
  bit         fault_allowed;
  bit         halted;

  // Figures
  bit         rate_counting;
  int         rate_offered;
  int         rate_accepted;
  int         rate_refusals_shown;
  bit         restore_armed;
  int         restore_cycle;
  int         previous_restore_cycle;
  bit         restore_tracking;
  int         restore_worst;
  int         restore_samples;

  // Progress
  int         last_dispatch_cycle;
  int         dispatched_groups;
  int         dispatched_at_reset;
  int         accepted_groups;
  int         discarded_groups;
  int         mispredicts_seen;
  int         resolves_seen;
  int         retired_ops;
  int         retires_in_flush;
  bit         latency_exact;
  bit         previous_hold_valid;
  dispatch_t  previous_dispatch;
  bit         previous_mispredict;

  // Dispatch handshake
  int         handshake_holds;
  int         handshake_pin_mispredicts;

  // Checkpoint IDs at dispatch
  bit         pin_ids_logging;
  int         pin_ids [$];

  // Retire age
  int         dispatched_cycle [2][128];

  // Flush with full queues
  bit         flush_probe;
  int         flush_probe_depth;
  bit         post_flush_probe;
  int         flush_fall_cycle;

  // Head buffer refill
  int         refill_first;
  int         refill_last;
  int         refill_accept_cycle;
  int         refill_low [2];

  // Register port
  bit         reg_busy;
  realtime    reg_ack_time;
  int         reg_ack_cycle;
  bit         reg_aborted;
  bit         reg_ack_previous;
  logic [31:0] reg_rdata_previous;
  int         reg_reset_cycles;

  // Retires and resolves across the reset rebuild, by cycle offset from the release of core_rst_n
  bit         rebuild_probe;
  logic [63:0] rebuild_retire_offsets;
  logic [63:0] rebuild_resolve_offsets;
  bit         rebuild_retire_at_rise;
  bit         rebuild_resolve_at_rise;
  bit         rebuild_resolve_unmodelled;
  int         rebuild_retires_driven;
  int         rebuild_resolves_driven;

  //--------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, message);
    if (!keep_going || error_count >= 20) begin
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (error_count == 0 || keep_going) begin
      $display("%s", message);
    end
  endfunction

  function automatic string group_text(group_t g);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (!g.lane_valid[lane]) begin
        text = {text, $sformatf(" L%0d:-", lane)};
        continue;
      end
      text = {text, $sformatf(" L%0d:", lane)};
      for (int source = 0; source < 3; source++) begin
        int k;
        k = 3 * lane + source;
        if (g.src_valid[k]) begin
          text = {text, $sformatf("%s%0d,", g.src_arch[6 * k + 5] ? "f" : "x", g.src_arch[6 * k +: 5])};
        end else begin
          text = {text, "_,"};
        end
      end
      if (g.dst_valid[lane]) begin
        text = {text, $sformatf(">%s%0d", g.dst_arch[6 * lane + 5] ? "f" : "x", g.dst_arch[6 * lane +: 5])};
      end
      if (g.branch[lane]) begin
        text = {text, " br"};
      end
    end
    return text;
  endfunction

  function automatic string lane_text(dispatch_t d);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (!d.lane_valid[lane]) begin
        text = {text, $sformatf(" L%0d:-", lane)};
        continue;
      end
      text = {text, $sformatf(" L%0d:", lane)};
      for (int source = 0; source < 3; source++) begin
        int k;
        k = 3 * lane + source;
        if (d.src_valid[k]) begin
          text = {text, $sformatf("%s%0d,", d.src_fp[k] ? "f" : "x", d.src_tag[7 * k +: 7])};
        end else begin
          text = {text, "_,"};
        end
      end
      if (d.dst_valid[lane]) begin
        text = {text, $sformatf(">%s%0d", d.dst_fp[lane] ? "f" : "x", d.dst_tag[7 * lane +: 7])};
      end
    end
    if (d.ckpt_valid) begin
      text = {text, $sformatf(" ckpt%0d", d.ckpt_id)};
    end
    if (d.eliminated != 0) begin
      text = {text, $sformatf(" elim%b", d.eliminated)};
    end
    return text;
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard model

  function automatic void check_ownership(string where);
    int seen [2][128];
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 128; t++) begin
        seen[c][t] = 0;
      end
    end
    for (int a = 0; a < 64; a++) begin
      seen[a / 32][retire_map[a]]++;
    end
    foreach (inflight[i]) begin
      if (inflight[i].has_dst) begin
        seen[inflight[i].arch[5]][inflight[i].tag]++;
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (free_tail[c] - free_head[c] < 0 || free_tail[c] - free_head[c] > 96) begin
        fail($sformatf("%s: class %0d free list holds %0d tags", where, c, free_tail[c] - free_head[c]));
      end
      for (int s = free_head[c]; s < free_tail[c]; s++) begin
        seen[c][free_slot[c][s % FREE_SLOTS]]++;
      end
      for (int t = 0; t < 128; t++) begin
        if (seen[c][t] != 1) begin
          fail($sformatf("%s: %s tag %0d is mapped, free or in flight %0d times", where, c != 0 ? "fp" : "int", t, seen[c][t]));
        end
      end
    end
  endfunction

  function automatic void model_rebuild();
    bit mapped [2][128];
    int count;
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 128; t++) begin
        mapped[c][t] = 0;
      end
    end
    for (int a = 0; a < 64; a++) begin
      spec_map[a] = retire_map[a];
      mapped[a / 32][retire_map[a]] = 1;
    end
    for (int c = 0; c < 2; c++) begin
      count = 0;
      for (int t = 0; t < 128; t++) begin
        if (!mapped[c][t]) begin
          free_slot[c][count] = t[6:0];
          count++;
        end
      end
      free_head[c] = 0;
      free_tail[c] = count;
    end
    for (int k = 0; k < NUM_CHECKPOINTS; k++) begin
      ckpt_allocated[k] = 0;
      ckpt_released[k] = 0;
    end
    ckpt_alloc_ptr = 0;
    ckpt_oldest_ptr = 0;
    ckpt_count = 0;
    inflight.delete();
    check_ownership("after rebuild");
  endfunction

  function automatic void model_reset();
    for (int a = 0; a < 64; a++) begin
      retire_map[a] = 7'(a % 32);
    end
    model_rebuild();
  endfunction

  function automatic dispatch_t model_rename(group_t g);
    dispatch_t d;
    int need [2];
    int branch_lane;
    d = '0;
    need[0] = 0;
    need[1] = 0;
    branch_lane = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (g.lane_valid[lane] && g.dst_valid[lane]) begin
        need[g.dst_arch[6 * lane + 5]]++;
      end
      if (g.lane_valid[lane] && g.branch[lane]) begin
        if (branch_lane >= 0) begin
          fail("bench sent a group with two branches");
        end
        branch_lane = lane;
      end
    end

    // Resources the unit must have had
    for (int c = 0; c < 2; c++) begin
      if (need[c] > free_tail[c] - free_head[c]) begin
        fail($sformatf("group renamed with %0d %s destinations while the free list holds %0d tags",
                       need[c], c != 0 ? "fp" : "int", free_tail[c] - free_head[c]));
      end
    end
    if (branch_lane >= 0 && ckpt_count >= NUM_CHECKPOINTS) begin
      fail($sformatf("branch group renamed while all %0d checkpoints are allocated", NUM_CHECKPOINTS));
    end

    // Rename lane by lane
    for (int lane = 0; lane < 4; lane++) begin
      if (!g.lane_valid[lane]) begin
        continue;
      end
      d.lane_valid[lane] = 1;
      for (int source = 0; source < 3; source++) begin
        int k;
        logic [5:0] arch;
        k = 3 * lane + source;
        arch = g.src_arch[6 * k +: 6];
        if (g.src_valid[k]) begin
          d.src_valid[k] = 1;
          d.src_fp[k] = arch[5];
          d.src_tag[7 * k +: 7] = spec_map[arch];
        end
      end
      if (g.dst_valid[lane]) begin
        logic [5:0] arch;
        int c;
        arch = g.dst_arch[6 * lane +: 6];
        c = int'(arch[5]);
        d.dst_valid[lane] = 1;
        d.dst_fp[lane] = arch[5];
        d.dst_tag[7 * lane +: 7] = free_slot[c][free_head[c] % FREE_SLOTS];
        free_head[c]++;
        spec_map[arch] = d.dst_tag[7 * lane +: 7];
      end
      if (lane == branch_lane) begin
        d.ckpt_valid = 1;
        d.ckpt_id = 5'(ckpt_alloc_ptr);
        for (int a = 0; a < 64; a++) begin
          ckpt_map[ckpt_alloc_ptr][a] = spec_map[a];
        end
        ckpt_head[ckpt_alloc_ptr][0] = free_head[0];
        ckpt_head[ckpt_alloc_ptr][1] = free_head[1];
        ckpt_allocated[ckpt_alloc_ptr] = 1;
        ckpt_released[ckpt_alloc_ptr] = 0;
        ckpt_cycle[ckpt_alloc_ptr] = cycle;
        ckpt_alloc_ptr = (ckpt_alloc_ptr + 1) % NUM_CHECKPOINTS;
        ckpt_count++;
      end
    end
    return d;
  endfunction

  function automatic void record_ops(group_t g, dispatch_t d);
    op_t op;
    for (int lane = 0; lane < 4; lane++) begin
      if (!d.lane_valid[lane]) begin
        continue;
      end
      if (d.dst_valid[lane] || (d.ckpt_valid && g.branch[lane])) begin
        op = '0;
        op.arch = g.dst_arch[6 * lane +: 6];
        op.tag = d.dst_tag[7 * lane +: 7];
        op.has_dst = d.dst_valid[lane];
        op.is_branch = d.ckpt_valid && g.branch[lane];
        op.ckpt = d.ckpt_id;
        op.cycle = cycle;
        inflight.push_back(op);
        if (op.has_dst) begin
          recent_dst[$urandom_range(5, 0)] = op.arch;
        end
      end
    end
  endfunction

  function automatic void model_retire(op_t op);
    logic [6:0] old_tag;
    int c;
    c = int'(op.arch[5]);
    old_tag = retire_map[op.arch];
    retire_map[op.arch] = op.tag;
    if (free_tail[c] - free_head[c] >= 96) begin
      fail($sformatf("scoreboard free list overflow on retire of %s%0d", c != 0 ? "f" : "x", op.arch[4:0]));
    end
    free_slot[c][free_tail[c] % FREE_SLOTS] = old_tag;
    free_tail[c]++;
    retired_ops++;
  endfunction

  function automatic int branch_op_index(logic [4:0] id);
    foreach (inflight[i]) begin
      if (inflight[i].is_branch && inflight[i].ckpt == id && !inflight[i].resolved) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit resolvable(int id);
    return ckpt_allocated[id] && !ckpt_released[id] && ckpt_cycle[id] < cycle - resolve_min_age + 1;
  endfunction

  function automatic void model_resolve(logic [4:0] id, bit mispredict);
    int index;
    int kept;
    if (!ckpt_allocated[id] || ckpt_released[id]) begin
      fail($sformatf("bench resolved checkpoint %0d, which the scoreboard does not hold", id));
      return;
    end
    index = branch_op_index(id);
    if (index < 0) begin
      fail($sformatf("bench resolved checkpoint %0d without an unresolved branch op", id));
      return;
    end
    inflight[index].resolved = 1;
    resolves_seen++;
    if (!mispredict) begin
      ckpt_released[id] = 1;
      while (ckpt_count > 0 && ckpt_released[ckpt_oldest_ptr]) begin
        ckpt_allocated[ckpt_oldest_ptr] = 0;
        ckpt_released[ckpt_oldest_ptr] = 0;
        ckpt_oldest_ptr = (ckpt_oldest_ptr + 1) % NUM_CHECKPOINTS;
        ckpt_count--;
      end
      return;
    end

    // Restore the map and heads, release this checkpoint and every younger one
    mispredicts_seen++;
    while (inflight.size() > index + 1) begin
      void'(inflight.pop_back());
    end
    for (int a = 0; a < 64; a++) begin
      spec_map[a] = ckpt_map[id][a];
    end
    free_head[0] = ckpt_head[id][0];
    free_head[1] = ckpt_head[id][1];
    kept = (int'(id) - ckpt_oldest_ptr + NUM_CHECKPOINTS) % NUM_CHECKPOINTS;
    for (int step = 0; step < ckpt_count - kept; step++) begin
      ckpt_allocated[(int'(id) + step) % NUM_CHECKPOINTS] = 0;
      ckpt_released[(int'(id) + step) % NUM_CHECKPOINTS] = 0;
    end
    ckpt_count = kept;
    ckpt_alloc_ptr = int'(id);
    check_ownership($sformatf("after restore of checkpoint %0d", id));
  endfunction

  function automatic int free_count(int c);
    return free_tail[c] - free_head[c];
  endfunction

  function automatic int refill_need(group_t g, int c);
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (g.lane_valid[lane] && g.dst_valid[lane] && g.dst_arch[6 * lane + 5] == c[0]) begin
        count++;
      end
    end
    return count;
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus

  function automatic logic [5:0] pick_arch(int want_fp, bit use_recent);
    logic [5:0] arch;
    for (int tries = 0; tries < 64; tries++) begin
      if (use_recent && $urandom_range(1, 0) == 1) begin
        arch = recent_dst[$urandom_range(5, 0)];
      end else begin
        arch = 6'($urandom_range(63, 0));
      end
      if (want_fp >= 0) begin
        arch[5] = want_fp[0];
      end
      if (!dst_exclude[arch]) begin
        return arch;
      end
    end
    return 6'd1;
  endfunction

  function automatic group_t random_group();
    group_t g;
    int dense_class;
    int dense_count;
    int lanes [$];
    g = group_t'({$urandom(), $urandom(), $urandom(), $urandom()});
    g.branch = '0;
    g.move = '0;
    dense_class = ($urandom_range(99, 0) < fp_pct) ? 1 : 0;
    dense_count = $urandom_range(4, 3);
    if ($urandom_range(99, 0) < dense_pct) begin
      g.lane_valid = 4'hF;
      g.dst_valid = 4'hF;
      for (int lane = 0; lane < 4; lane++) begin
        g.dst_arch[6 * lane +: 6] = pick_arch(lane < dense_count ? dense_class : 1 - dense_class, 0);
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        g.lane_valid[lane] = $urandom_range(99, 0) < lane_pct;
        g.dst_valid[lane] = $urandom_range(99, 0) < dst_pct;
        g.dst_arch[6 * lane +: 6] = pick_arch(($urandom_range(99, 0) < fp_pct) ? 1 : 0, 0);
      end
    end
    for (int k = 0; k < 12; k++) begin
      g.src_valid[k] = $urandom_range(99, 0) < 60;
      if (g.src_valid[k]) begin
        g.src_arch[6 * k +: 6] = pick_arch(-1, 1);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (g.lane_valid[lane]) begin
        lanes.push_back(lane);
      end
    end
    if (lanes.size() > 0 && $urandom_range(99, 0) < branch_pct) begin
      g.branch[lanes[$urandom_range(lanes.size() - 1, 0)]] = 1;
    end
    return g;
  endfunction

  function automatic sent_t make_sent(group_t g);
    sent_t s;
    s = '0;
    s.group = g;
    group_number++;
    s.number = group_number;
    return s;
  endfunction

  function automatic bit drained();
    foreach (send_fifo[i]) begin
      if (!send_fifo[i].wrong_path) begin
        return 0;
      end
    end
    if (offer_valid && !offer.wrong_path) begin
      return 0;
    end
    foreach (accepted_q[i]) begin
      if (!accepted_q[i].wrong_path) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Take retirable ops from the front of the in-flight list
  function automatic void take_retires(int lanes_wanted);
    while (inflight.size() > 0 && retiring.size() < lanes_wanted) begin
      if (inflight[0].is_branch && !inflight[0].resolved) begin
        break;
      end
      if (cycle - int'(inflight[0].cycle) < RETIRE_DELAY) begin
        break;
      end
      if (!inflight[0].has_dst) begin
        void'(inflight.pop_front());
        continue;
      end
      retiring.push_back(inflight.pop_front());
    end
  endfunction

  function automatic void drive_retires(logic [3:0] lanes);
    int next;
    retire_valid = '0;
    retire_dst_arch = 24'($urandom());
    retire_dst_tag = 28'($urandom());
    next = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && next < retiring.size()) begin
        retire_valid[lane] = 1;
        retire_dst_arch[6 * lane +: 6] = retiring[next].arch;
        retire_dst_tag[7 * lane +: 7] = retiring[next].tag;
        next++;
      end
    end
  endfunction

  function automatic logic [3:0] spread_lanes(int count, bit sparse);
    logic [3:0] lanes;
    lanes = '0;
    if (!sparse || count == 0 || count == 4) begin
      for (int lane = 0; lane < count; lane++) begin
        lanes[lane] = 1;
      end
      return lanes;
    end
    while ($countones(lanes) < count) begin
      lanes[$urandom_range(3, 0)] = 1;
    end
    return lanes;
  endfunction

  //--------------------------------------------------------------------------
  // Directed case player

  function automatic void player_step();
    logic [255:0] word;
    logic [7:0] opcode;
    logic [7:0] flags;
    logic [15:0] argument;
    while (case_active) begin
      if (case_pc >= case_length) begin
        fail($sformatf("case %s runs past its end", case_name));
        case_active = 0;
        return;
      end
      word = case_mem[case_pc];
      opcode = word[255:248];
      flags = word[247:240];
      argument = word[239:224];
      case (opcode)
        OP_GROUP: begin
          sent_t s;
          if (case_mem[case_pc + 1][255:248] != OP_EXPECT) begin
            fail($sformatf("case %s: group record %0d has no expected record", case_name, case_pc));
          end
          s = make_sent(group_t'(word[123:0]));
          s.expected = dispatch_t'(case_mem[case_pc + 1][157:0]);
          s.has_expected = 1;
          s.wrong_path = flags[0];
          send_fifo.push_back(s);
          case_pc += 2;
        end
        OP_RETIRE: begin
          if (flags[1] && !drained()) begin
            return;
          end
          if (!directed_retire_due(word[3:0])) begin
            return;
          end
          directed_retire(word[55:0]);
          case_pc++;
          return;
        end
        OP_RESOLVE: begin
          if (flags[1] && !drained()) begin
            return;
          end
          if (flags[2]) begin
            // Hold dispatch_ready low for the record's cycles and until a wrong-path group waits on the pins
            if (case_held_phase == 0) begin
              case_held_phase = 1;
              case_held_wait = 0;
              ready_override = 0;
            end
            case_held_wait++;
            if (!dispatch_valid || case_held_wait <= int'(argument)) begin
              if (case_held_wait > 40 + int'(argument)) begin
                fail($sformatf("case %s: no wrong-path group reached the pins with dispatch_ready low", case_name));
              end
              return;
            end
            case_held_phase = 0;
            ready_override = -1;
            ready_force_high = 1;
          end
          directed_resolve_valid = 1;
          directed_resolve_mispredict = word[5];
          directed_resolve_id = word[4:0];
          if (!resolvable(int'(word[4:0]))) begin
            fail($sformatf("case %s: resolve of checkpoint %0d, which the scoreboard cannot resolve now", case_name, word[4:0]));
          end
          case_pc++;
          return;
        end
        OP_IDLE: begin
          if (case_idle_left == 0) begin
            case_idle_left = int'(argument);
          end
          case_idle_left--;
          if (case_idle_left == 0) begin
            case_pc++;
          end
          return;
        end
        OP_HOLD: begin
          hold_ready_cycles = int'(argument);
          case_pc++;
        end
        OP_DRAIN: begin
          if (!drained()) begin
            return;
          end
          case_pc++;
        end
        OP_END: begin
          case_active = 0;
          return;
        end
        default: begin
          fail($sformatf("case %s: unknown record %h at %0d", case_name, opcode, case_pc));
          case_active = 0;
          return;
        end
      endcase
    end
  endfunction

  // Hold a retire record until every op it names has been at dispatch for RETIRE_DELAY cycles
  function automatic bit directed_retire_due(logic [3:0] lanes);
    int index;
    index = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      while (index < inflight.size() && !inflight[index].has_dst && inflight[index].resolved) begin
        index++;
      end
      if (index >= inflight.size()) begin
        return 1;
      end
      if (cycle - int'(inflight[index].cycle) < RETIRE_DELAY) begin
        return 0;
      end
      index++;
    end
    return 1;
  endfunction

  function automatic void directed_retire(logic [55:0] fields);
    logic [3:0] lanes;
    lanes = fields[3:0];
    for (int lane = 0; lane < 4; lane++) begin
      logic [5:0] arch;
      logic [6:0] tag;
      if (!lanes[lane]) begin
        continue;
      end
      arch = fields[4 + 6 * lane +: 6];
      tag = fields[28 + 7 * lane +: 7];
      while (inflight.size() > 0 && !inflight[0].has_dst && inflight[0].resolved) begin
        void'(inflight.pop_front());
      end
      if (inflight.size() == 0 || !inflight[0].has_dst || inflight[0].arch != arch || inflight[0].tag != tag ||
          (inflight[0].is_branch && !inflight[0].resolved) || cycle - int'(inflight[0].cycle) < RETIRE_DELAY) begin
        fail($sformatf("case %s: retire lane %0d (%s%0d on tag %0d) is not the oldest retirable op in the scoreboard (%s)",
                       case_name, lane, arch[5] ? "f" : "x", arch[4:0], tag,
                       inflight.size() == 0 ? "none in flight" :
                       $sformatf("oldest %s%0d on tag %0d, dispatched at %0d", inflight[0].arch[5] ? "f" : "x",
                                 inflight[0].arch[4:0], inflight[0].tag, inflight[0].cycle)));
        return;
      end
      retiring.push_back(inflight.pop_front());
    end
    directed_retire_valid = 1;
    directed_retire_lanes = lanes;
  endfunction

  //--------------------------------------------------------------------------
  // One core cycle: drive at the falling edge, sample before the rising edge

  function automatic void drive_cycle();
    bit allow_side;
    cycle++;
    retiring.delete();
    directed_retire_valid = 0;
    directed_resolve_valid = 0;
    rebuild_resolve_unmodelled = 0;

    // Resets requested by the test
    if (core_reset_request == 1) begin
      core_rst_n = 0;
      core_reset_request = 0;
    end else if (core_reset_request == -1) begin
      core_rst_n = 1;
      core_reset_request = 0;
    end

    if (case_active && core_rst_n) begin
      player_step();
    end

    // Retire and resolve stop from the second cycle after the flush rises, and during reset
    allow_side = core_rst_n && !core_reset_active && !halted &&
                 !(flush_active && cycle >= flush_rise_cycle + 2);

    // Decode offer
    if (!core_rst_n) begin
      offer_valid = 0;
    end else if (!offer_valid) begin
      if (send_fifo.size() > 0) begin
        offer = send_fifo.pop_front();
        offer_valid = 1;
      end else if (traffic_random && $urandom_range(99, 0) < decode_pct) begin
        offer = make_sent(random_group());
        offer_valid = 1;
      end
    end
    if (offer_valid) begin
      decode_valid = 1;
      {decode_move, decode_branch, decode_dst_valid, decode_dst_arch, decode_src_valid, decode_src_arch,
       decode_lane_valid} = offer.group;
    end else begin
      decode_valid = 0;
      {decode_branch, decode_dst_valid, decode_dst_arch, decode_src_valid, decode_src_arch, decode_lane_valid} =
        120'({$urandom(), $urandom(), $urandom(), $urandom()});
      decode_move = '0;
    end

    // Retire
    retire_valid = '0;
    retire_dst_arch = 24'($urandom());
    retire_dst_tag = 28'($urandom());
    if (allow_side) begin
      if (directed_retire_valid) begin
        drive_retires(directed_retire_lanes);
      end else if (retire_enable && $urandom_range(99, 0) < retire_pct) begin
        int wanted;
        wanted = retire_full ? retire_max : $urandom_range(retire_max, 1);
        take_retires(wanted);
        drive_retires(spread_lanes(retiring.size(), retire_sparse && $urandom_range(1, 0) == 1));
      end
    end else begin
      retiring.delete();
    end

    // Resolve
    resolve_valid = 0;
    resolve_mispredict = $urandom_range(1, 0) == 1;
    resolve_ckpt_id = 5'($urandom());
    if (allow_side) begin
      if (directed_resolve_valid) begin
        resolve_valid = 1;
        resolve_mispredict = directed_resolve_mispredict;
        resolve_ckpt_id = directed_resolve_id;
      end else if (schedule_resolves && cycle >= schedule_base && cycle < schedule_base + 3) begin
        resolve_valid = 1;
        resolve_mispredict = schedule_mispredict;
        resolve_ckpt_id = 5'(schedule_ids[cycle - schedule_base]);
      end else if (burst_ids.size() > 0) begin
        resolve_valid = 1;
        resolve_mispredict = 1;
        resolve_ckpt_id = 5'(burst_ids.pop_front());
      end else if (forced_resolve_valid) begin
        resolve_valid = 1;
        resolve_mispredict = forced_resolve_mispredict;
        resolve_ckpt_id = forced_resolve_id;
        forced_resolve_valid = 0;
      end else if (resolve_enable) begin
        random_resolve();
      end
    end else if (flush_resolve_ids.size() > 0 && flush_req && flush_active && cycle >= flush_rise_cycle + 2 && !halted &&
                 core_rst_n && !core_reset_active) begin
      // Resolves from m+2 until flush_req falls, which the unit must ignore
      resolve_valid = 1;
      resolve_mispredict = flush_resolve_mispredict;
      resolve_ckpt_id = 5'(flush_resolve_ids[flush_resolves_driven % flush_resolve_ids.size()]);
      flush_resolves_driven++;
      flush_resolve_last_cycle = cycle;
    end

    // Retires and resolves from the release of core_rst_n up to the cycle in which decode_ready rises
    if (rebuild_probe && core_rst_n && (core_reset_active || core_rebuilding)) begin
      drive_rebuild_probe();
    end

    // Dispatch ready
    ready_from_valid = 0;
    if (ready_on_flush && flush_req) begin
      ready_on_flush = 0;
      ready_override = -1;
    end
    if (ready_force_high > 0) begin
      dispatch_ready = 1;
      ready_force_high--;
    end else if (ready_override >= 0) begin
      dispatch_ready = ready_override[0];
    end else if (hold_ready_cycles > 0) begin
      dispatch_ready = 0;
      hold_ready_cycles--;
    end else begin
      case (ready_mode)
        1: dispatch_ready = $urandom_range(99, 0) >= ready_low_pct;
        2: dispatch_ready = !dispatch_ready ? 1'b1 : ($urandom_range(99, 0) >= ready_low_pct);
        3: begin
          // The cycle engine sets it once dispatch_valid has settled
          dispatch_ready = 0;
          ready_coin = $urandom_range(99, 0) >= ready_low_pct;
          ready_from_valid = 1;
        end
        4: dispatch_ready = dispatch_valid_seen && ($urandom_range(99, 0) >= ready_low_pct);
        default: dispatch_ready = 1;
      endcase
    end
  endfunction

  // Retire f5 on tag 100, which the FP free list still holds, and mispredict any ID. Only those in the
  // cycle in which decode_ready rises may act. The scoreboard models neither, because no op has been
  // handed out and no checkpoint written since the reset, and the test supplies what they leave.
  function automatic void drive_rebuild_probe();
    bit rise;
    int offset;
    bit retire_now;
    bit resolve_now;
    rise = core_rebuilding && decode_ready;
    offset = core_reset_active ? 0 : cycle - core_release_cycle;
    if (rise) begin
      retire_now = rebuild_retire_at_rise;
      resolve_now = rebuild_resolve_at_rise;
      rebuild_probe = 0;
    end else begin
      retire_now = offset < 64 && rebuild_retire_offsets[offset];
      resolve_now = offset < 64 && rebuild_resolve_offsets[offset];
    end
    if (retire_now) begin
      op_t op;
      op = '0;
      op.arch = 6'd37;
      op.tag = 7'd100;
      op.has_dst = 1;
      retiring.delete();
      retiring.push_back(op);
      drive_retires(4'b0001);
      retiring.delete();
      rebuild_retires_driven++;
    end
    if (resolve_now) begin
      resolve_valid = 1;
      resolve_mispredict = 1;
      resolve_ckpt_id = rise ? 5'd0 : 5'(offset % NUM_CHECKPOINTS);
      rebuild_resolve_unmodelled = rise;
      rebuild_resolves_driven++;
    end
  endfunction

  function automatic void random_resolve();
    int candidates [$];
    int pick;
    bit mispredict;
    for (int step = 0; step < ckpt_count; step++) begin
      int id;
      id = (ckpt_oldest_ptr + step) % NUM_CHECKPOINTS;
      if (resolvable(id)) begin
        candidates.push_back(id);
      end
    end
    if (candidates.size() == 0) begin
      nested_pending = 0;
      return;
    end

    // A second mispredict of an older checkpoint lands during the restore
    if (nested_pending > 0) begin
      nested_pending--;
      if (nested_pending == 0 && candidates.size() > 0) begin
        resolve_valid = 1;
        resolve_mispredict = 1;
        resolve_ckpt_id = 5'(candidates[$urandom_range(candidates.size() - 1, 0)]);
        return;
      end
    end
    if ($urandom_range(99, 0) >= resolve_pct) begin
      return;
    end
    if ($urandom_range(99, 0) < 70) begin
      pick = candidates[0];
    end else begin
      pick = candidates[$urandom_range(candidates.size() - 1, 0)];
    end
    mispredict = $urandom_range(99, 0) < mispredict_pct;
    resolve_valid = 1;
    resolve_mispredict = mispredict;
    resolve_ckpt_id = 5'(pick);
    if (mispredict && $urandom_range(99, 0) < nested_pct) begin
      nested_pending = $urandom_range(2, 1);
    end
  endfunction

  function automatic void check_quiet(string where);
    if (decode_ready) begin
      fail($sformatf("decode_ready high %s", where));
    end
    if (dispatch_valid) begin
      fail($sformatf("dispatch_valid high %s", where));
    end
    if (flush_req) begin
      fail($sformatf("flush_req high %s", where));
    end
    if (fault_uncorrectable) begin
      fail($sformatf("fault_uncorrectable high %s", where));
    end
  endfunction

  function automatic dispatch_t pins_dispatch();
    dispatch_t d;
    d.lane_valid = dispatch_lane_valid;
    d.src_tag = dispatch_src_tag;
    d.src_valid = dispatch_src_valid;
    d.src_fp = dispatch_src_fp;
    d.dst_tag = dispatch_dst_tag;
    d.dst_valid = dispatch_dst_valid;
    d.dst_fp = dispatch_dst_fp;
    d.ckpt_valid = dispatch_ckpt_valid;
    d.ckpt_id = dispatch_ckpt_id;
    d.eliminated = dispatch_eliminated;
    return d;
  endfunction

  function automatic void sample_cycle();
    dispatch_t seen;
    bit decode_fire;
    bit dispatch_fire;
    bit mispredict_now;
    bit quiet_window;
    seen = pins_dispatch();
    decode_fire = decode_valid && decode_ready;
    dispatch_fire = dispatch_valid && dispatch_ready;
    mispredict_now = resolve_valid && resolve_mispredict;
    dispatch_valid_seen = dispatch_valid;

    // Core reset bookkeeping
    if (!core_rst_n && !core_reset_active) begin
      core_reset_active = 1;
      core_reset_fall_cycle = cycle;

      // In scan_mode the pin bypasses the synchronizer, so the next edge already resets the unit
      core_reset_delay = scan_mode ? 1 : 4;
      note($sformatf("[%0d] core_rst_n asserted%s", cycle, scan_mode ? " in scan_mode" : ""));
    end
    if (core_rst_n && core_reset_active) begin
      core_reset_active = 0;
      core_rebuilding = 1;
      core_release_cycle = cycle;
      core_release_time = $realtime;
      accepted_q.delete();
      previous_hold_valid = 0;
      flush_active = 0;
      flush_previous = 0;
      waiting_ready_after_flush = 0;
      restore_armed = 0;
      restore_tracking = 0;
      halted = 0;
      nested_pending = 0;
      schedule_resolves = 0;
      forced_resolve_valid = 0;
      burst_ids.delete();
      flush_probe = 0;
      post_flush_probe = 0;
      model_reset();
      dispatched_at_reset = dispatched_groups;
      note($sformatf("[%0d] core_rst_n released", cycle));
    end

    // Groups handed out before the synchronizer acts are lost with the reset
    if (core_reset_active) begin
      if (cycle >= core_reset_fall_cycle + core_reset_delay) begin
        check_quiet("in core reset");
      end
      accepted_q.delete();
      if (decode_fire) begin
        offer_valid = 0;
      end
      -> cycle_done;
      return;
    end
    if (core_rebuilding) begin
      if (!decode_ready) begin
        check_quiet("in the reset rebuild");
        -> cycle_done;
        return;
      end
      // The rebuild writes 16 free-list rows per class through one write port, so it can't be
      // ready sooner than 16 cycles after the reset ends
      if (cycle - core_release_cycle < 16) begin
        fail($sformatf("decode_ready rose %0d cycles after core reset release, before the free lists can be rebuilt",
                       cycle - core_release_cycle));
      end
      core_rebuilding = 0;
      reset_rebuild_cycles = cycle - core_release_cycle;
      last_dispatch_cycle = cycle;
      note($sformatf("[%0d] decode_ready high %0d cycles after core reset release", cycle, reset_rebuild_cycles));
    end

    // Check the age of every op the bench retires
    for (int lane = 0; lane < 4; lane++) begin
      if (retire_valid[lane]) begin
        int retire_class;
        int retire_tag;
        retire_class = int'(retire_dst_arch[6 * lane + 5]);
        retire_tag = int'(retire_dst_tag[7 * lane +: 7]);
        if (cycle - dispatched_cycle[retire_class][retire_tag] < RETIRE_DELAY) begin
          fail($sformatf("retire lane %0d retires %s tag %0d, taken at dispatch in cycle %0d, %0d cycles early",
                         lane, retire_class != 0 ? "fp" : "int", retire_tag, dispatched_cycle[retire_class][retire_tag],
                         RETIRE_DELAY - (cycle - dispatched_cycle[retire_class][retire_tag])));
        end
      end
    end

    // Count held offers and mispredicts that clear a held group
    if (dispatch_valid && !dispatch_ready) begin
      handshake_holds++;
      if (mispredict_now) begin
        handshake_pin_mispredicts++;
      end
    end

    // A group held on the pins stays until taken, unless a mispredict or flush clears it
    if (previous_hold_valid && !previous_mispredict && !flush_req) begin
      if (!dispatch_valid) begin
        fail("dispatch_valid fell while the group was not taken");
      end else if (seen != previous_dispatch) begin
        fail($sformatf("held dispatch group changed:\n  was %s\n  now %s", lane_text(previous_dispatch), lane_text(seen)));
      end
    end
    previous_hold_valid = dispatch_valid && !dispatch_ready;
    previous_dispatch = seen;
    previous_mispredict = mispredict_now;

    if (flush_req && dispatch_valid) begin
      fail($sformatf("dispatch_valid high while flush_req is high (flush_req rose at %0d, dispatch_ready %0d)",
                     flush_active ? flush_rise_cycle : cycle, dispatch_ready));
    end
    if (flush_active && flush_req && cycle >= flush_rise_cycle + 2 && decode_ready) begin
      fail("decode_ready high during recovery");
    end
    if (fault_uncorrectable && !fault_allowed) begin
      fail("fault_uncorrectable raised");
    end
    if (fault_uncorrectable && !halted) begin
      halted = 1;
      note($sformatf("[%0d] fault_uncorrectable raised, unit halted", cycle));
    end
    if (halted && (decode_ready || dispatch_valid)) begin
      fail("unit not halted after fault_uncorrectable");
    end
    if (halted && !fault_uncorrectable) begin
      fail("fault_uncorrectable fell before a core reset");
    end

    // The first group offered after a probed flush must be one taken at decode after flush_req fell
    if (post_flush_probe && dispatch_valid) begin
      post_flush_probe = 0;
      if (accepted_q.size() == 0 || int'(accepted_q[0].accepted_cycle) < flush_fall_cycle) begin
        fail($sformatf("first group offered after flush_req fell at %0d is not a group taken at decode after it:%s",
                       flush_fall_cycle, lane_text(seen)));
      end else begin
        note($sformatf("[%0d] first group after the flush offered %0d cycles after flush_req fell, taken at decode in %0d",
                       cycle, cycle - flush_fall_cycle, accepted_q[0].accepted_cycle));
      end
    end

    // Dispatch
    if (dispatch_fire) begin
      if (accepted_q.size() == 0) begin
        fail($sformatf("dispatched a group that was never accepted or was discarded:%s", lane_text(seen)));
      end else begin
        sent_t s;
        dispatch_t expected;
        s = accepted_q.pop_front();
        expected = model_rename(s.group);
        if (s.has_expected && s.expected != expected) begin
          fail($sformatf("reference model and scoreboard disagree on group %0d of case %s:\n  model      %s\n  scoreboard %s",
                         s.number, case_name, lane_text(s.expected), lane_text(expected)));
        end
        if (seen != expected) begin
          fail($sformatf("group %0d dispatched wrong:\n  expected %s\n  seen     %s", s.number, lane_text(expected), lane_text(seen)));
        end
        if (latency_exact && cycle - int'(s.accepted_cycle) != 4) begin
          fail($sformatf("group %0d took %0d cycles from decode to dispatch with nothing stalled", s.number,
                         cycle - int'(s.accepted_cycle)));
        end
        record_ops(s.group, expected);
        if (pin_ids_logging && seen.ckpt_valid) begin
          pin_ids.push_back(int'(seen.ckpt_id));
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (seen.lane_valid[lane] && seen.dst_valid[lane]) begin
            dispatched_cycle[seen.dst_fp[lane]][seen.dst_tag[7 * lane +: 7]] = cycle;
          end
        end
        dispatched_groups++;
        last_dispatch_cycle = cycle;
        if (restore_tracking && s.restore_probe) begin
          int measured;
          measured = cycle - 2 - restore_cycle;
          restore_tracking = 0;
          restore_samples++;
          if (measured > restore_worst) begin
            restore_worst = measured;
          end
          if (measured > 4) begin
            note($sformatf("[%0d] restore took %0d cycles: mispredict at %0d (previous at %0d), group accepted at %0d",
                           cycle, measured, restore_cycle, previous_restore_cycle, s.accepted_cycle));
          end
          if (measured > RESTORE_LIMIT) begin
            fail($sformatf("restore took %0d cycles (mispredict at %0d, first correct-path group at the pins at %0d), limit %0d",
                           measured, restore_cycle, cycle, RESTORE_LIMIT));
          end
        end
      end
    end
    if (restore_tracking && !dispatch_ready) begin
      restore_tracking = 0;
    end

    // Retire
    foreach (retiring[i]) begin
      model_retire(retiring[i]);
    end
    if (flush_req && retiring.size() > 0) begin
      retires_in_flush++;
    end

    // Resolve, dropped from the first flush cycle
    begin
      bit new_mispredict;
      new_mispredict = 0;
      if (resolve_valid && !flush_req && !flush_active) begin
        if (!rebuild_resolve_unmodelled) begin
          model_resolve(resolve_ckpt_id, resolve_mispredict);
        end
        if (resolve_mispredict) begin
          new_mispredict = 1;
          discarded_groups += accepted_q.size();
          accepted_q.delete();
          while (send_fifo.size() > 0 && send_fifo[0].wrong_path) begin
            void'(send_fifo.pop_front());
          end
          if (offer_valid && offer.wrong_path) begin
            offer_valid = 0;
          end
        end
      end
      if (new_mispredict) begin
        previous_restore_cycle = restore_cycle;
        restore_armed = 1;
        restore_tracking = 0;
        restore_cycle = cycle;
      end else if (restore_armed) begin
        restore_armed = 0;
        if (cycle == restore_cycle + 1 && offer_valid && dispatch_ready) begin
          offer.restore_probe = 1;
          restore_tracking = 1;
        end
      end
    end

    // Flush
    if (flush_req && !flush_previous) begin
      flush_rise_cycle = cycle;
      flush_active = 1;
      recoveries_seen++;
      note($sformatf("[%0d] flush_req rose (recovery %0d)", cycle, recoveries_seen));
      if (recoveries_allowed <= 0) begin
        fail("flush_req rose without a fault to recover from");
      end
      recoveries_allowed--;
      if (flush_probe) begin
        flush_probe_depth = accepted_q.size();
        if (!dispatch_ready) begin
          fail("bench: dispatch_ready low in the first flush cycle of a full-queue probe");
        end
        if (flush_probe_depth < FULL_PIPE_GROUPS) begin
          fail($sformatf("bench: only %0d groups waited in the unit at the flush, the queues were not full", flush_probe_depth));
        end
      end
      discarded_groups += accepted_q.size();
      accepted_q.delete();
      restore_tracking = 0;
      restore_armed = 0;
      nested_pending = 0;
    end
    if (!flush_req && flush_previous) begin
      flush_active = 0;
      waiting_ready_after_flush = 1;
      accepted_q.delete();
      model_rebuild();
      last_flush_fall_cycle = cycle;
      note($sformatf("[%0d] flush_req fell after %0d cycles", cycle, cycle - flush_rise_cycle));
      if (flush_probe) begin
        flush_probe = 0;
        post_flush_probe = 1;
        flush_fall_cycle = cycle;
      end
    end
    if (waiting_ready_after_flush && decode_ready && !flush_req) begin
      waiting_ready_after_flush = 0;
      recovery_last = cycle - (flush_rise_cycle - 1);
      if (recovery_last > recovery_worst) begin
        recovery_worst = recovery_last;
      end
      note($sformatf("[%0d] decode_ready back, recovery took %0d cycles", cycle, recovery_last));
      if (recovery_last > RECOVERY_LIMIT) begin
        fail($sformatf("recovery took %0d cycles, limit %0d", recovery_last, RECOVERY_LIMIT));
      end
    end
    flush_previous = flush_req;

    // Decode
    if (rate_counting && decode_valid) begin
      rate_offered++;
      if (decode_fire) begin
        rate_accepted++;
      end else if (rate_refusals_shown < 12) begin
        rate_refusals_shown++;
        note($sformatf("[%0d] decode refused with %0d int and %0d fp tags free, %0d checkpoints, %0d accepted waiting, %0d ops in flight",
                       cycle, free_count(0), free_count(1), ckpt_count, accepted_q.size(), inflight.size()));
      end
    end
    if (trace && decode_fire) begin
      note($sformatf("[%0d] decode transfer of group %0d%s:%s", cycle, offer.number,
                     (mispredict_now || flush_req) ? " (dropped)" : "", group_text(offer.group)));
    end
    if (trace && dispatch_valid) begin
      note($sformatf("[%0d] dispatch valid, ready %0d:%s", cycle, dispatch_ready, lane_text(seen)));
    end
    if (trace && resolve_valid) begin
      note($sformatf("[%0d] resolve %0d%s", cycle, resolve_ckpt_id, resolve_mispredict ? " mispredict" : ""));
    end

    // Refill groups move in consecutive cycles
    if (decode_valid && int'(offer.number) >= refill_first && int'(offer.number) <= refill_last) begin
      for (int c = 0; c < 2; c++) begin
        if (free_count(c) < refill_low[c]) begin
          refill_low[c] = free_count(c);
        end
      end
      if (!decode_ready) begin
        fail($sformatf("decode_ready low for refill group %0d (%0d int and %0d fp destinations) with %0d int and %0d fp tags free",
                       offer.number, refill_need(offer.group, 0), refill_need(offer.group, 1), free_count(0), free_count(1)));
      end else if (int'(offer.number) > refill_first && cycle != refill_accept_cycle + 1) begin
        fail($sformatf("refill group %0d taken at decode in %0d, the group before it in %0d", offer.number, cycle,
                       refill_accept_cycle));
      end
      refill_accept_cycle = cycle;
    end

    if (decode_fire) begin
      if (!mispredict_now && !flush_req) begin
        offer.accepted_cycle = cycle;
        accepted_q.push_back(offer);
        accepted_groups++;
      end
      offer_valid = 0;
    end

    // Progress
    if (accepted_q.size() > 0 && (dispatch_ready || ready_mode >= 3) && cycle - last_dispatch_cycle > STUCK_CYCLES &&
        !flush_active && !halted) begin
      fail($sformatf("no group dispatched for %0d cycles with %0d accepted", STUCK_CYCLES, accepted_q.size()));
    end
    if (accepted_q.size() == 0) begin
      last_dispatch_cycle = cycle;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run too long");
      $finish;
    end
    -> cycle_done;
  endfunction

  //--------------------------------------------------------------------------
  // Register port master on reg_clk

  // With aligned set the caller is at a falling edge of reg_clk and the request starts there
  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data, input bit aligned,
                            output logic [31:0] read_data);
    int waited;
    if (reg_busy) begin
      fail("bench issued overlapping register accesses");
    end
    reg_busy = 1;
    reg_aborted = 0;
    read_data = '0;
    if (!aligned) begin
      @(negedge reg_clk);
    end
    if (!reg_rst_n) begin
      reg_aborted = 1;
      reg_busy = 0;
      return;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_req = 0;
        reg_aborted = 1;
        reg_busy = 0;
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for a %s of address %0d", write ? "write" : "read", address));
        reg_req = 0;
        reg_busy = 0;
        return;
      end
    end while (!reg_ack);
    reg_ack_time = $realtime;
    reg_ack_cycle = cycle;
    read_data = reg_rdata;
    reg_req = 0;
    reg_write = $urandom_range(1, 0) == 1;
    reg_addr = 4'($urandom());
    reg_wdata = $urandom();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_aborted = 1;
        reg_busy = 0;
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stayed high after reg_req fell");
        reg_busy = 0;
        return;
      end
    end while (reg_ack);
    reg_busy = 0;
  endtask

  task automatic reg_write_word(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, 0, ignored);
  endtask

  task automatic reg_read_word(input logic [3:0] address, output logic [31:0] data);
    reg_access(0, address, '0, 0, data);
  endtask

  task automatic reg_expect(input logic [3:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register %0d read %h, expected %h", what, address, data, value));
    end
  endtask

  function automatic logic [31:0] inject_word(logic [2:0] target, logic [7:0] index);
    return {1'b1, 20'b0, target, index};
  endfunction

  // Handshake rules seen from the master, checked between the edges of reg_clk
  always @(posedge reg_clk) begin
    #2.5;
    if (!reg_rst_n) begin
      reg_reset_cycles++;
      if (reg_reset_cycles > 3 && reg_ack) begin
        fail("reg_ack high during reg_rst_n");
      end
    end else begin
      reg_reset_cycles = 0;
      if (reg_ack && !reg_ack_previous && !reg_req) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack && reg_ack_previous && reg_rdata !== reg_rdata_previous) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_previous, reg_rdata));
      end
      if (!reg_ack && reg_ack_previous && reg_req) begin
        fail("reg_ack fell while reg_req was still high");
      end
    end
    reg_ack_previous = reg_ack && reg_rst_n;
    reg_rdata_previous = reg_rdata;
  end

  //--------------------------------------------------------------------------
  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_decode_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!(decode_ready && !core_rebuilding && !flush_active && !waiting_ready_after_flush)) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("decode_ready not back within %0d cycles (%s)", limit, what));
        return;
      end
    end
  endtask

  task automatic core_reset(int length);
    core_reset_request = 1;
    wait_cycles(length);
    core_reset_request = -1;
    wait_cycles(1);
  endtask

  task automatic set_quiet_traffic();
    traffic_random = 0;
    ready_mode = 0;
    ready_override = -1;
    retire_enable = 1;
    retire_pct = 100;
    retire_max = 4;
    retire_sparse = 0;
    resolve_enable = 1;
    resolve_pct = 100;
    mispredict_pct = 0;
    nested_pct = 0;
    resolve_min_age = 1;
  endtask

  task automatic set_random_traffic();
    traffic_random = 1;
    retire_full = 0;
    decode_pct = 85;
    lane_pct = 85;
    dst_pct = 70;
    dense_pct = 20;
    branch_pct = 25;
    fp_pct = 40;
    ready_mode = 0;
    ready_low_pct = 0;
    retire_enable = 1;
    retire_pct = 80;
    retire_max = 4;
    retire_sparse = 1;
    resolve_enable = 1;
    resolve_pct = 50;
    mispredict_pct = 0;
    nested_pct = 0;
    resolve_min_age = 1;
  endtask

  // Stop new groups and let every op in flight resolve and retire
  task automatic quiesce(string what);
    int waited;
    traffic_random = 0;
    mispredict_pct = 0;
    resolve_enable = 1;
    resolve_pct = 100;
    retire_enable = 1;
    retire_pct = 100;
    waited = 0;
    while (offer_valid || send_fifo.size() > 0 || accepted_q.size() > 0 || inflight.size() > 0 || case_active) begin
      @(cycle_done);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("could not drain (%s): %0d accepted, %0d in flight", what, accepted_q.size(), inflight.size()));
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic play_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_DEPTH; i++) begin
      case_mem[i] = '0;
    end
    $readmemh(path, case_mem);
    if (case_mem[0][255:248] != OP_HEADER || case_mem[0][31:0] != CASE_MAGIC || case_mem[0][247:240] != 8'd1) begin
      fail($sformatf("case file %s missing or not in format 1", path));
      return;
    end
    case_length = int'(case_mem[0][239:224]);
    if (case_mem[case_length - 1][255:248] != OP_END) begin
      fail($sformatf("case file %s is truncated", path));
      return;
    end
    // Start every case from the reset state of the reference model
    if (dispatched_groups != dispatched_at_reset) begin
      core_reset(4);
      wait_decode_ready(200, "before a case");
    end
    case_name = name;
    case_pc = 1;
    case_idle_left = 0;
    case_held_phase = 0;
    note($sformatf("[%0d] case %s: %0d records", cycle, name, case_length));
    traffic_random = 0;
    retire_enable = 0;
    resolve_enable = 0;
    ready_mode = 0;
    case_active = 1;
    for (int waited = 0; case_active; waited++) begin
      @(cycle_done);
      if (waited > 20000) begin
        fail($sformatf("case %s stuck at record %0d", name, case_pc));
        case_active = 0;
      end
    end
    quiesce({"case ", name});
    note($sformatf("[%0d] case %s done, %0d groups dispatched so far", cycle, name, dispatched_groups));
    case_name = "";
  endtask

  task automatic expect_recovery_done(int limit, string what);
    int waited;
    waited = 0;
    while (recoveries_allowed > 0 || flush_active || waiting_ready_after_flush) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("recovery did not complete (%s): allowed %0d, flush %0d", what, recoveries_allowed, flush_active));
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    play_case("dependency_chains");
    play_case("retire_same_register");

    set_random_traffic();
    decode_pct = 95;
    dense_pct = 50;
    retire_pct = 100;
    retire_full = 1;
    retire_sparse = 0;
    resolve_pct = 100;
    branch_pct = 25;
    rate_counting = 1;
    rate_offered = 0;
    rate_accepted = 0;
    wait_cycles(20);
    latency_exact = 1;
    for (int block = 0; block < 6; block++) begin
      wait_cycles(1000);
      note($sformatf("[%0d] workload: %0d of %0d offered groups accepted, %0d dispatched", cycle, rate_accepted, rate_offered,
               dispatched_groups));
    end
    rate_counting = 0;
    latency_exact = 0;
    quiesce("workload end");
    if (rate_offered == 0) begin
      fail("workload offered no groups");
    end else begin
      int percent;
      percent = (100 * rate_accepted) / rate_offered;
      $display("FIGURE rename_rate_pct %0d", percent);
      if (rate_accepted != rate_offered) begin
        fail($sformatf("rename rate below one group per cycle: %0d of %0d offered groups accepted", rate_accepted, rate_offered));
      end
    end
  endtask

  task automatic run_backpressure();
    run_dispatch_drops();
    set_random_traffic();
    decode_pct = 90;
    ready_mode = 1;
    ready_low_pct = 35;
    note($sformatf("[%0d] backpressure: random dispatch_ready", cycle));
    wait_cycles(1500);
    ready_mode = 2;
    ready_low_pct = 25;
    note($sformatf("[%0d] backpressure: single-cycle drops", cycle));
    wait_cycles(1500);
    ready_mode = 1;
    ready_low_pct = 80;
    note($sformatf("[%0d] backpressure: long drops", cycle));
    wait_cycles(800);
    ready_mode = 0;
    quiesce("backpressure end");
    if (discarded_groups != 0) begin
      fail($sformatf("%0d groups discarded without a mispredict", discarded_groups));
    end
    if (accepted_groups != dispatched_groups) begin
      fail($sformatf("%0d groups accepted but %0d dispatched", accepted_groups, dispatched_groups));
    end
    note($sformatf("[%0d] backpressure: %0d groups accepted and dispatched once each", cycle, dispatched_groups));
  endtask

  task automatic wait_stall(string what);
    for (int waited = 0; waited < 2000; waited++) begin
      @(cycle_done);
      if (accepted_q.size() > 0 && cycle - last_dispatch_cycle > 30) begin
        return;
      end
    end
    fail($sformatf("%s: the unit never stalled", what));
  endtask

  task automatic run_exhaust();
    int need [2];
    play_case("checkpoint_wrap");
    play_case("free_list_wrap");

    // Free-list exhaustion, each class
    for (int c = 0; c < 2; c++) begin
      set_random_traffic();
      decode_pct = 100;
      dense_pct = 100;
      fp_pct = c != 0 ? 100 : 0;
      branch_pct = 0;
      retire_enable = 0;
      note($sformatf("[%0d] exhaust: %s free list", cycle, c != 0 ? "fp" : "int"));
      wait_stall(c != 0 ? "fp free list" : "int free list");
      wait_cycles(20);
      need[0] = 0;
      need[1] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (accepted_q[0].group.lane_valid[lane] && accepted_q[0].group.dst_valid[lane]) begin
          need[accepted_q[0].group.dst_arch[6 * lane + 5]]++;
        end
      end
      note($sformatf("[%0d] exhaust: stalled with %0d int and %0d fp tags free, next group needs %0d and %0d", cycle,
               free_count(0), free_count(1), need[0], need[1]));
      if (need[0] <= free_count(0) && need[1] <= free_count(1)) begin
        fail("stalled although the free lists hold the tags of the next group");
      end
      traffic_random = 0;
      retire_enable = 1;
      retire_pct = 30;
      wait_cycles(60);
      if (cycle - last_dispatch_cycle > 50) begin
        fail("no group dispatched after retires resumed");
      end
      quiesce("free-list exhaustion");
    end

    // Checkpoint exhaustion, with the live IDs running across the wrap
    note($sformatf("[%0d] exhaust: checkpoints", cycle));
    advance_checkpoints(NUM_CHECKPOINTS - 3);
    set_random_traffic();
    decode_pct = 100;
    dense_pct = 0;
    dst_pct = 10;
    branch_pct = 100;
    resolve_enable = 0;
    pin_ids.delete();
    pin_ids_logging = 1;
    wait_stall("checkpoints");
    traffic_random = 0;
    expect_checkpoint_stall("first fill");
    expect_pin_ids(NUM_CHECKPOINTS - 3, NUM_CHECKPOINTS, 1, "first fill");
    begin
      int younger;
      int oldest;
      int dispatched_before;

      // Release a younger one, which frees nothing
      oldest = ckpt_oldest_ptr;
      younger = (ckpt_oldest_ptr + 5) % NUM_CHECKPOINTS;
      dispatched_before = dispatched_groups;
      force_resolve(younger, 0);
      wait_cycles(30);
      if (dispatched_groups != dispatched_before) begin
        fail($sformatf("%0d groups dispatched after a younger checkpoint was released with all %0d allocated",
                       dispatched_groups - dispatched_before, NUM_CHECKPOINTS));
      end

      // Release the oldest, so exactly one branch group takes its ID again
      pin_ids.delete();
      force_resolve(oldest, 0);
      wait_cycles(30);
      expect_checkpoint_stall("after the oldest was released");
      expect_pin_ids(oldest, 1, 0, "after the oldest was released");

      // Mispredict the last ID, which releases every younger one across the wrap
      note($sformatf("[%0d] exhaust: mispredict of checkpoint %0d with every ID live", cycle, NUM_CHECKPOINTS - 1));
      pin_ids.delete();
      force_resolve(NUM_CHECKPOINTS - 1, 1);
      traffic_random = 1;
      wait_stall("checkpoints after the mispredict");
      traffic_random = 0;
      expect_checkpoint_stall("refill after the mispredict");
      expect_pin_ids(NUM_CHECKPOINTS - 1, NUM_CHECKPOINTS - 1, 1, "refill after the mispredict");
    end
    pin_ids_logging = 0;
    resolve_enable = 1;
    resolve_pct = 60;
    wait_cycles(100);
    quiesce("checkpoint exhaustion");

    // Mispredict while stalled on the free list
    set_random_traffic();
    decode_pct = 100;
    dense_pct = 100;
    fp_pct = 0;
    branch_pct = 30;
    retire_enable = 0;
    resolve_enable = 0;
    note($sformatf("[%0d] exhaust: mispredict during a free-list stall", cycle));
    wait_stall("free list before a mispredict");
    traffic_random = 0;
    if (ckpt_count > 0) begin
      force_resolve(ckpt_oldest_ptr, 1);
    end else begin
      fail("no checkpoint to mispredict during the stall");
    end
    wait_cycles(40);
    retire_enable = 1;
    resolve_enable = 1;
    traffic_random = 1;
    wait_cycles(200);
    quiesce("mispredict during stall");
  endtask

  // Take and release branch groups one at a time until the next ID is the wanted one
  task automatic advance_checkpoints(int next_id);
    int id;
    traffic_random = 0;
    resolve_enable = 0;
    for (int step = 0; step < 2 * NUM_CHECKPOINTS && ckpt_alloc_ptr != next_id; step++) begin
      dispatch_branch_groups(1, id);
      force_resolve(id, 0);
    end
    wait_cycles(4);
    if (ckpt_alloc_ptr != next_id || ckpt_count != 0) begin
      fail($sformatf("bench: next checkpoint %0d with %0d allocated, wanted %0d with none", ckpt_alloc_ptr, ckpt_count, next_id));
    end
  endtask

  // The unit holds a branch group with tags to spare, so it is waiting for a checkpoint
  task automatic expect_checkpoint_stall(string what);
    int need [2];
    need[0] = 0;
    need[1] = 0;
    if (accepted_q.size() == 0 || (accepted_q[0].group.branch & accepted_q[0].group.lane_valid) == 0) begin
      fail($sformatf("%s: the group waiting at the head is not a branch group", what));
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (accepted_q[0].group.lane_valid[lane] && accepted_q[0].group.dst_valid[lane]) begin
        need[accepted_q[0].group.dst_arch[6 * lane + 5]]++;
      end
    end
    if (need[0] > free_count(0) || need[1] > free_count(1)) begin
      fail($sformatf("%s: the waiting branch group is also short of tags", what));
    end
    if (ckpt_count != NUM_CHECKPOINTS) begin
      fail($sformatf("%s: stalled with %0d checkpoints live, expected %0d", what, ckpt_count, NUM_CHECKPOINTS));
    end
    note($sformatf("[%0d] exhaust: %s, branch group waits with %0d checkpoints live and %0d int and %0d fp tags free",
                   cycle, what, ckpt_count, free_count(0), free_count(1)));
  endtask

  // Checkpoint IDs seen at dispatch since the log was cleared must count up from first, modulo the count
  task automatic expect_pin_ids(int first, int count, bit need_wrap, string what);
    int wraps;
    string text;
    wraps = 0;
    text = "";
    foreach (pin_ids[i]) begin
      text = {text, $sformatf(" %0d", pin_ids[i])};
      if (pin_ids[i] != (first + i) % NUM_CHECKPOINTS) begin
        fail($sformatf("%s: branch group %0d at dispatch took checkpoint %0d, expected %0d", what, i, pin_ids[i],
                       (first + i) % NUM_CHECKPOINTS));
        break;
      end
      if (i > 0 && pin_ids[i - 1] == NUM_CHECKPOINTS - 1 && pin_ids[i] == 0) begin
        wraps++;
      end
    end
    if (pin_ids.size() != count) begin
      fail($sformatf("%s: %0d branch groups dispatched before the stall, expected %0d", what, pin_ids.size(), count));
    end
    if (need_wrap && wraps == 0) begin
      fail($sformatf("%s: no branch group took checkpoint 0 right after checkpoint %0d", what, NUM_CHECKPOINTS - 1));
    end
    note($sformatf("[%0d] exhaust: %s, checkpoint IDs at dispatch:%s", cycle, what, text));
  endtask

  // Resolve one checkpoint from the test thread, through the next drive step
  task automatic force_resolve(int id, bit mispredict);
    int waited;
    waited = 0;
    while (!resolvable(id)) begin
      @(cycle_done);
      waited++;
      if (waited > 100) begin
        fail($sformatf("checkpoint %0d never became resolvable", id));
        return;
      end
    end
    forced_resolve_id = 5'(id);
    forced_resolve_mispredict = mispredict;
    forced_resolve_valid = 1;
    while (forced_resolve_valid) begin
      @(cycle_done);
    end
  endtask

  task automatic run_mispredict();
    play_case("branch_every_lane");
    play_case("nested_mispredicts");
    play_case("mispredict_held_dispatch");

    set_random_traffic();
    decode_pct = 90;
    branch_pct = 35;
    resolve_pct = 60;
    mispredict_pct = 30;
    nested_pct = 30;
    note($sformatf("[%0d] mispredict: random mispredicts, dispatch always ready", cycle));
    wait_cycles(1500);
    ready_mode = 1;
    ready_low_pct = 30;
    resolve_min_age = 4;
    note($sformatf("[%0d] mispredict: random mispredicts under back-pressure", cycle));
    wait_cycles(1500);
    ready_mode = 0;
    quiesce("mispredict end");
    if (restore_samples == 0) begin
      fail("no restore was measured");
    end
    note($sformatf("[%0d] mispredict: %0d mispredicts, %0d restores measured", cycle, mispredicts_seen, restore_samples));
    $display("FIGURE restore_cycles %0d", restore_worst);
  endtask

  //--------------------------------------------------------------------------
  // Recovery, parity, resets, register port and lockstep runs

  int calibrated_delay;

  task automatic inject(logic [2:0] target, logic [7:0] index);
    reg_write_word(ADDR_INJECT, inject_word(target, index));
    wait_cycles(10);
  endtask

  task automatic trigger_output_mismatch(string what);
    recoveries_allowed++;
    reg_write_word(ADDR_INJECT, inject_word(TARGET_CHECKER_OUTPUT, 8'd0));
    expect_recovery_done(400, what);
  endtask

  // Offer one group with four writing lanes and return its decode transfer cycle
  task automatic send_marker_group(output int transfer_cycle);
    group_t g;
    g = '0;
    g.lane_valid = 4'hF;
    g.dst_valid = 4'hF;
    g.dst_arch = {6'd20, 6'd36, 6'd21, 6'd22};
    g.src_valid = 12'hFFF;
    g.src_arch = {12{6'd21}};
    send_fifo.push_back(make_sent(g));
    transfer_cycle = -1;
    for (int waited = 0; waited < 200; waited++) begin
      @(cycle_done);
      if (!offer_valid && send_fifo.size() == 0) begin
        transfer_cycle = cycle;
        return;
      end
    end
    fail("marker group was never accepted");
  endtask

  // Send branch groups and wait until they are dispatched
  task automatic dispatch_branch_groups(int count, output int first_id);
    group_t g;
    int waited;
    first_id = ckpt_alloc_ptr;
    for (int i = 0; i < count; i++) begin
      g = '0;
      g.lane_valid = 4'b0011;
      g.dst_valid = 4'b0011;
      g.dst_arch = {12'd0, 6'(34 + i % 8), 6'(2 + i % 8)};
      g.branch = 4'b0010;
      send_fifo.push_back(make_sent(g));
    end
    waited = 0;
    while (send_fifo.size() > 0 || offer_valid || accepted_q.size() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > 500) begin
        fail("branch groups were not dispatched");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic send_group_writing(logic [5:0] arch);
    group_t g;
    g = '0;
    g.lane_valid = 4'b0001;
    g.dst_valid = 4'b0001;
    g.dst_arch = {18'd0, arch};
    send_fifo.push_back(make_sent(g));
  endtask

  task automatic run_recovery();
    int transfer;
    int first_id;
    logic [31:0] data;
    set_random_traffic();
    mispredict_pct = 10;
    resolve_pct = 100;
    retire_pct = 100;
    retire_full = 1;
    wait_cycles(300);

    // Output-bit mismatch with traffic running, retiring in every cycle
    note($sformatf("[%0d] recovery: checker output bit, traffic running", cycle));
    trigger_output_mismatch("output bit");
    wait_cycles(300);
    quiesce("after output-bit recovery");
    reg_expect(ADDR_MISMATCH, 32'd1, "MISMATCH_COUNT after one recovery");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a recovery");

    // Input-bit mismatch on an idle decode, which measures the mismatch delay
    note($sformatf("[%0d] recovery: checker input bit", cycle));
    inject(TARGET_CHECKER_INPUT, 8'd0);
    recoveries_allowed++;
    send_marker_group(transfer);
    expect_recovery_done(400, "input bit");
    calibrated_delay = flush_rise_cycle - transfer;
    note($sformatf("[%0d] recovery: flush rose %0d cycles after the decode transfer", cycle, calibrated_delay));
    quiesce("after input-bit recovery");
    reg_expect(ADDR_MISMATCH, 32'd2, "MISMATCH_COUNT after two recoveries");

    // Resolves at m-1, m and m+1 (mispredicts, then with a bad checkpoint row at m-1, then correct)
    for (int round = 0; round < 3; round++) begin
      int m_expected;
      int ids [3];
      note($sformatf("[%0d] recovery: resolves at m-1, m and m+1, round %0d", cycle, round));
      resolve_enable = 0;
      dispatch_branch_groups(5, first_id);
      if (round == 1) begin
        inject(TARGET_MAIN_CKPT, 8'd3);
      end
      dispatch_branch_groups(1, ids[0]);
      ids[1] = (ids[0] + NUM_CHECKPOINTS - 2) % NUM_CHECKPOINTS;
      ids[2] = (ids[0] + NUM_CHECKPOINTS - 4) % NUM_CHECKPOINTS;
      inject(TARGET_CHECKER_INPUT, 8'd0);
      recoveries_allowed++;
      schedule_ids = ids;
      schedule_mispredict = (round != 2);
      schedule_base = WATCHDOG_CYCLES;
      schedule_resolves = 1;
      flush_resolve_ids.delete();
      foreach (ids[i]) begin
        flush_resolve_ids.push_back(ids[i]);
      end
      flush_resolve_mispredict = (round != 2);
      flush_resolves_driven = 0;
      send_marker_group(transfer);
      m_expected = transfer + calibrated_delay;
      schedule_base = m_expected - 1;
      expect_recovery_done(400, "resolves around m");
      schedule_resolves = 0;
      flush_resolve_ids.delete();
      if (flush_rise_cycle != m_expected) begin
        fail($sformatf("flush rose at %0d, expected %0d, so the resolves missed m-1, m and m+1", flush_rise_cycle, m_expected));
      end

      // Resolves continue from m+2 until the last cycle with flush_req high
      note($sformatf("[%0d] recovery: %0d resolves while flush_req was high, the last at %0d, flush_req fell at %0d", cycle,
                     flush_resolves_driven, flush_resolve_last_cycle, last_flush_fall_cycle));
      if (flush_resolve_last_cycle != last_flush_fall_cycle - 1) begin
        fail("bench: no resolve in the last cycle with flush_req high");
      end
      resolve_enable = 1;
      traffic_random = 1;
      wait_cycles(300);
      quiesce("after resolves around m");
      reg_expect(ADDR_MISMATCH, 32'(3 + round), "MISMATCH_COUNT after resolves around m");
      reg_expect(ADDR_PARITY, 32'd0, "PARITY_COUNT after mismatch recoveries");
    end

    // Recoveries after long mixed traffic leave scattered free tags for the rebuild to gather
    for (int round = 0; round < 6; round++) begin
      note($sformatf("[%0d] recovery: rebuild of scattered free lists, round %0d", cycle, round));
      set_random_traffic();
      fp_pct = 15 * round + 10;
      dense_pct = 40;
      retire_sparse = 1;
      mispredict_pct = 10;
      wait_cycles(250 + 40 * round);
      trigger_output_mismatch("scattered free lists");
      dense_pct = 100;
      retire_pct = 100;
      retire_full = 1;
      wait_cycles(250);
      quiesce("after a scattered rebuild");
    end

    // A recovery under back-pressure with mispredicts in flight
    note($sformatf("[%0d] recovery: under back-pressure", cycle));
    set_random_traffic();
    ready_mode = 1;
    ready_low_pct = 40;
    mispredict_pct = 20;
    wait_cycles(200);
    trigger_output_mismatch("under back-pressure");
    wait_cycles(300);
    quiesce("after back-pressure recovery");
    reg_expect(ADDR_MISMATCH, 32'd12, "MISMATCH_COUNT after the back-pressure recovery");

    // Flush with the queues full and dispatch_ready rising in the first flush cycle
    for (int round = 0; round < 3; round++) begin
      note($sformatf("[%0d] recovery: flush with full queues and dispatch_ready high from m, round %0d", cycle, round));
      set_random_traffic();
      decode_pct = 100;
      fp_pct = 30 * round;
      ready_override = 0;
      wait_cycles(30 + 10 * round);
      ready_on_flush = 1;
      flush_probe = 1;
      trigger_output_mismatch("full queues at m");
      note($sformatf("[%0d] recovery: %0d groups were waiting in the unit at m", cycle, flush_probe_depth));
      wait_cycles(60);
      if (post_flush_probe) begin
        fail("no group offered at dispatch within 60 cycles after the flush");
        post_flush_probe = 0;
      end
      quiesce("after a full-queue flush");
    end
    reg_expect(ADDR_MISMATCH, 32'd15, "MISMATCH_COUNT at the end");
    note($sformatf("[%0d] recovery: retires in %0d cycles of flush_req before the stream", cycle, retires_in_flush));
    if (retires_in_flush == 0) begin
      fail("no retire reached the unit in the cycles m and m+1 of a recovery");
    end
    $display("FIGURE recovery_cycles %0d", recovery_worst);
  endtask

  // Poll INJECT until the pending bit clears, then check the word that it keeps
  task automatic expect_injection_applied(logic [2:0] target, logic [7:0] index);
    logic [31:0] data;
    for (int reads = 0; reads < 10; reads++) begin
      reg_read_word(ADDR_INJECT, data);
      if (!data[31]) begin
        break;
      end
    end
    if (data !== {21'd0, target, index}) begin
      fail($sformatf("INJECT read %h after an injection of target %0d index %0d, expected %h", data, target, index,
                     {21'd0, target, index}));
    end
  endtask

  task automatic expect_counters(int mismatches, int sources, int parities, string what);
    reg_expect(ADDR_MISMATCH, 32'(mismatches), {what, ": MISMATCH_COUNT"});
    reg_expect(ADDR_SOURCE, 32'(sources), {what, ": SOURCE_CHECKER_COUNT"});
    reg_expect(ADDR_PARITY, 32'(parities), {what, ": PARITY_COUNT"});
  endtask

  // A parity error in the checker meets the compare of the parity flags in the same cycle, so the
  // recovery counts as started by a parity error and may also count as a mismatch
  task automatic expect_checker_parity_recovery(int mismatches_before, int sources, int parities_before, string what);
    logic [31:0] mismatches;
    logic [31:0] parities;
    reg_read_word(ADDR_MISMATCH, mismatches);
    reg_read_word(ADDR_PARITY, parities);
    reg_expect(ADDR_SOURCE, 32'(sources), {what, ": SOURCE_CHECKER_COUNT"});
    note($sformatf("[%0d] %s: MISMATCH_COUNT %0d to %0d, PARITY_COUNT %0d to %0d", cycle, what, mismatches_before, mismatches,
                   parities_before, parities));
    if (parities != 32'(parities_before + 1)) begin
      fail($sformatf("%s: PARITY_COUNT %0d, expected %0d", what, parities, parities_before + 1));
    end
    if (mismatches != 32'(mismatches_before) && mismatches != 32'(mismatches_before + 1)) begin
      fail($sformatf("%s: MISMATCH_COUNT %0d, expected %0d or %0d", what, mismatches, mismatches_before, mismatches_before + 1));
    end
  endtask

  task automatic run_parity();
    int id;
    logic [31:0] data;
    set_random_traffic();
    mispredict_pct = 10;
    dst_exclude[13] = 1;
    wait_cycles(200);

    // Main entry bad, then a mismatch, so the checker supplies the entry
    note($sformatf("[%0d] parity: main retirement map entry 13, then a mismatch", cycle));
    inject(TARGET_MAIN_RETIRE, 8'd13);
    trigger_output_mismatch("main entry bad");
    quiesce("main entry bad");
    reg_expect(ADDR_STATUS, 32'h8, "STATUS after a rebuild from the checker");
    expect_counters(1, 1, 0, "main entry bad");

    // Checker entry bad, then a mismatch
    note($sformatf("[%0d] parity: checker retirement map entry 13, then a mismatch", cycle));
    set_random_traffic();
    wait_cycles(200);
    inject(TARGET_CHECKER_RETIRE, 8'd13);
    trigger_output_mismatch("checker entry bad");
    quiesce("checker entry bad");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a rebuild from the main copy");
    expect_counters(2, 1, 0, "checker entry bad");

    // Main entry bad, found when x13 retires
    note($sformatf("[%0d] parity: main entry 13 found by a retire", cycle));
    set_random_traffic();
    wait_cycles(100);
    inject(TARGET_MAIN_RETIRE, 8'd13);
    recoveries_allowed++;
    send_group_writing(6'd13);
    expect_recovery_done(600, "main entry found by retire");
    quiesce("main entry found by retire");
    expect_counters(2, 1, 1, "main entry found by retire");

    // Checker entry bad, found when x13 retires
    note($sformatf("[%0d] parity: checker entry 13 found by a retire", cycle));
    set_random_traffic();
    wait_cycles(100);
    inject(TARGET_CHECKER_RETIRE, 8'd13);
    recoveries_allowed++;
    send_group_writing(6'd13);
    expect_recovery_done(600, "checker entry found by retire");
    quiesce("checker entry found by retire");
    expect_checker_parity_recovery(2, 1, 1, "checker entry found by retire");

    // Checkpoint rows of each copy, found by a mispredict
    for (int copy = 0; copy < 2; copy++) begin
      logic [31:0] mismatches;
      logic [31:0] parities;
      reg_read_word(ADDR_MISMATCH, mismatches);
      reg_read_word(ADDR_PARITY, parities);
      note($sformatf("[%0d] parity: %s checkpoint row", cycle, copy != 0 ? "checker" : "main"));
      resolve_enable = 0;
      inject(copy != 0 ? TARGET_CHECKER_CKPT : TARGET_MAIN_CKPT, 8'(4 + 5 * copy));
      dispatch_branch_groups(1, id);
      recoveries_allowed++;
      fork
        force_resolve(id, 1);
        begin
          wait (flush_active);
          reg_read_word(ADDR_STATUS, data);
          if (data[1] !== 1'b1) begin
            fail($sformatf("STATUS %h during a recovery has no busy bit", data));
          end
        end
      join
      expect_recovery_done(600, "checkpoint parity");
      resolve_enable = 1;
      quiesce("checkpoint parity");
      if (copy == 0) begin
        expect_counters(int'(mismatches), 1, int'(parities) + 1, "main checkpoint row");
      end else begin
        expect_checker_parity_recovery(int'(mismatches), 1, int'(parities), "checker checkpoint row");
      end
    end

    // A bad row in each macro of each copy, read by a mispredict that an older one follows in the next cycle
    begin
      logic [31:0] mismatches_before;
      logic [31:0] parities_before;
      logic [31:0] mismatches;
      logic [31:0] parities;
      reg_read_word(ADDR_MISMATCH, mismatches_before);
      reg_read_word(ADDR_PARITY, parities_before);
      for (int copy = 0; copy < 2; copy++) begin
        note($sformatf("[%0d] parity: %s checkpoint rows under a second mispredict in the next cycle", cycle,
                       copy != 0 ? "checker" : "main"));
        for (int macro = 0; macro < 10; macro++) begin
          nested_parity_round(copy, macro);
        end
      end
      reg_read_word(ADDR_MISMATCH, mismatches);
      reg_read_word(ADDR_PARITY, parities);
      note($sformatf("[%0d] parity: 20 nested rounds took PARITY_COUNT from %0d to %0d and MISMATCH_COUNT from %0d to %0d",
                     cycle, parities_before, parities, mismatches_before, mismatches));
      if (parities != parities_before + 32'd20) begin
        fail($sformatf("PARITY_COUNT rose by %0d in 20 recoveries from bad checkpoint rows", parities - parities_before));
      end
      if (mismatches > mismatches_before + 32'd10) begin
        fail($sformatf("MISMATCH_COUNT rose by %0d in 20 parity recoveries, more than the 10 with the bad row in the checker",
                       mismatches - mismatches_before));
      end
    end

    // Same entry bad in both copies
    note($sformatf("[%0d] parity: entry 13 bad in both copies", cycle));
    set_random_traffic();
    wait_cycles(100);
    quiesce("before the double error");
    inject(TARGET_MAIN_RETIRE, 8'd13);
    inject(TARGET_CHECKER_RETIRE, 8'd13);
    fault_allowed = 1;
    recoveries_allowed++;
    reg_write_word(ADDR_INJECT, inject_word(TARGET_CHECKER_OUTPUT, 8'd0));
    for (int waited = 0; !fault_uncorrectable; waited++) begin
      @(cycle_done);
      if (waited > 300) begin
        fail("fault_uncorrectable not raised for an entry bad in both copies");
        break;
      end
    end
    offer_group_while_halted();
    wait_cycles(200);
    reg_read_word(ADDR_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS %h after an uncorrectable fault", data));
    end
    core_reset(6);
    fault_allowed = 0;
    send_fifo.delete();
    wait_decode_ready(200, "after the uncorrectable fault");
    expect_counters(0, 0, 0, "after core reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after core reset");
    dst_exclude = '0;
    set_random_traffic();
    wait_cycles(300);
    quiesce("after the uncorrectable fault");
  endtask

  // Mispredict a checkpoint whose row is bad in one macro, then an older one in the next cycle. The bad row is
  // read and checked although the second mispredict restarts the restore.
  task automatic nested_parity_round(int copy, int macro);
    int older;
    int younger;
    int waited;
    resolve_enable = 0;
    dispatch_branch_groups(1, older);
    inject(copy != 0 ? TARGET_CHECKER_CKPT : TARGET_MAIN_CKPT, 8'(macro));
    dispatch_branch_groups(1, younger);
    waited = 0;
    while (!resolvable(younger) || !resolvable(older)) begin
      @(cycle_done);
      waited++;
      if (waited > 100) begin
        fail($sformatf("checkpoints %0d and %0d never became resolvable", younger, older));
        return;
      end
    end
    recoveries_allowed++;
    burst_ids.push_back(younger);
    burst_ids.push_back(older);
    expect_recovery_done(600, $sformatf("%s macro %0d row under a nested mispredict", copy != 0 ? "checker" : "main", macro));
    resolve_enable = 1;
    quiesce("nested checkpoint parity");
  endtask

  task automatic offer_group_while_halted();
    group_t g;
    g = '0;
    g.lane_valid = 4'h1;
    send_fifo.push_back(make_sent(g));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int captured;
    int after_reset;
    int handshake_start;
    int handshake_cycles;
    int ack_offset;
    int served_offset;
    int synchronized_rebuild;
    string pattern;

    // Core reset alone in mid-traffic, a register request waiting through it and a decode offer at release
    note($sformatf("[%0d] resets: core_rst_n alone in mid-traffic", cycle));
    set_random_traffic();
    ready_mode = 1;
    ready_low_pct = 20;
    mispredict_pct = 10;
    reg_write_word(ADDR_CTRL, 32'd0);
    wait_cycles(300);
    fork
      begin
        core_reset_request = 1;
        wait_cycles(40);
        send_fifo.push_front(make_sent(random_group()));
        core_reset_request = -1;
        wait_cycles(1);
      end
      begin
        wait_cycles(8);
        reg_read_word(ADDR_CTRL, data);
        if (data !== 32'd1) begin
          fail($sformatf("CTRL read %h across a core reset, expected the reset value 1", data));
        end
        if (reg_ack_time < core_release_time) begin
          fail("reg_ack rose while the core domain was in reset");
        end
      end
    join
    wait_decode_ready(200, "after a core reset in traffic");
    wait_cycles(300);

    // Core reset with dispatch_ready low from before the reset until well after the compare unmasks
    note($sformatf("[%0d] resets: core reset with dispatch_ready held low", cycle));
    set_random_traffic();
    wait_cycles(100);
    traffic_random = 0;
    ready_override = 0;
    wait_cycles(6);
    core_reset(5);
    wait_decode_ready(200, "after a core reset with dispatch held");
    wait_cycles(40);
    ready_override = -1;
    set_random_traffic();
    wait_cycles(200);
    quiesce("after the reset with dispatch held");

    // Core reset, then a register request in the first reg_clk cycle after it ends
    note($sformatf("[%0d] resets: register request in the first cycle after a core reset", cycle));
    reg_write_word(ADDR_CTRL, 32'd0);
    core_reset_request = 1;
    wait_cycles(20);
    @(negedge reg_clk);
    core_reset_request = -1;
    wait_cycles(1);
    @(negedge reg_clk);
    reg_access(0, ADDR_CTRL, '0, 1, data);
    if (data !== 32'd1) begin
      fail($sformatf("CTRL read %h in the first cycle after a core reset", data));
    end
    wait_decode_ready(200, "after the second core reset");
    wait_cycles(200);

    // reg_rst_n alone in mid-traffic, during a handshake, then a request in the first cycle after it
    note($sformatf("[%0d] resets: reg_rst_n alone in mid-traffic", cycle));
    reg_write_word(ADDR_CTRL, 32'd0);
    for (int delay = 0; delay < 4; delay++) begin
      fork
        reg_read_word(ADDR_CTRL, data);
        begin
          repeat (1 + delay) @(negedge reg_clk);
          reg_rst_n = 0;
          repeat (4) @(negedge reg_clk);
        end
      join
      if (!reg_aborted) begin
        fail("reg_rst_n did not cut the register read");
      end
      reg_rst_n = 1;
      reg_access(0, ADDR_CTRL, '0, 1, data);
      if (data !== 32'd0) begin
        fail($sformatf("CTRL read %h in the first cycle after reg_rst_n, expected 0 as written", data));
      end
    end
    reg_write_word(ADDR_CTRL, 32'd1);
    wait_cycles(100);
    quiesce("after the resets in traffic");

    // Core reset at each core cycle of a register read handshake
    handshake_start = 0;
    fork
      reg_read_word(ADDR_CTRL, data);
      begin
        wait (reg_req);
        handshake_start = cycle;
      end
    join
    handshake_cycles = cycle - handshake_start;
    ack_offset = reg_ack_cycle - handshake_start;

    // An output-bit injection shows at flush_req when the core side serves a request
    recoveries_allowed++;
    fork
      reg_write_word(ADDR_INJECT, inject_word(TARGET_CHECKER_OUTPUT, 8'd0));
      begin
        wait (reg_req);
        handshake_start = cycle;
        wait (flush_active);
        served_offset = flush_rise_cycle - handshake_start;
      end
    join
    expect_recovery_done(400, "injection that times the serve");
    note($sformatf("[%0d] resets: core reset at each of the %0d core cycles of a register read (served by %0d, reg_ack at %0d)",
                   cycle, handshake_cycles + 3, served_offset, ack_offset));
    captured = 0;
    after_reset = 0;
    pattern = "";
    for (int offset = 0; offset < handshake_cycles + 3; offset++) begin
      reg_write_word(ADDR_CTRL, 32'd0);
      reg_write_word(ADDR_INJECT, inject_word(TARGET_CHECKER_OUTPUT, 8'h5A));
      fork
        reg_read_word(ADDR_INJECT, data);
        begin
          wait (reg_req);
          wait_cycles(offset);
          core_reset(3);
        end
      join
      // A reset that reaches the unit after the core side served the read must leave the captured
      // word, and the results may change only once along the sweep
      if (data === 32'h8000015A) begin
        captured++;
        pattern = {pattern, "C"};
      end else if (data === 32'h0) begin
        after_reset++;
        pattern = {pattern, "R"};
        if (captured > 0 || offset >= served_offset) begin
          fail($sformatf("INJECT read returned the reset value with a core reset %0d cycles into a handshake served by %0d",
                         offset, served_offset));
        end
      end else begin
        fail($sformatf("INJECT read %h with a core reset %0d cycles into the handshake", data, offset));
      end
      wait_decode_ready(200, "after a core reset in a handshake");
    end
    note($sformatf("[%0d] resets: %0d reads returned the captured word, %0d the reset value (%s)", cycle, captured, after_reset,
                   pattern));
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after the sweep");
    set_random_traffic();
    wait_cycles(200);
    quiesce("after the sweep");

    // scan_mode raised during a core reset, then the pin released
    note($sformatf("[%0d] resets: scan_mode with scan_en low, core_rst_n released", cycle));
    synchronized_rebuild = reset_rebuild_cycles;
    core_reset_request = 1;
    wait_cycles(8);
    scan_mode = 1;
    wait_cycles(8);
    core_reset_request = -1;
    wait_cycles(1);
    wait_decode_ready(200, "after a core reset released in scan_mode");

    // The pin bypasses the synchronizer, so the rebuild starts two cycles sooner after the release
    if (reset_rebuild_cycles != synchronized_rebuild - 2) begin
      fail($sformatf("decode_ready rose %0d cycles after a release in scan_mode, expected %0d (%0d through the synchronizer)",
                     reset_rebuild_cycles, synchronized_rebuild - 2, synchronized_rebuild));
    end
    for (int held = 0; held < 64; held++) begin
      wait_cycles(1);
      if (!decode_ready) begin
        fail($sformatf("decode_ready fell %0d cycles after the rebuild in scan_mode with core_rst_n high", held));
        break;
      end
    end
    set_random_traffic();
    wait_cycles(200);

    // core_rst_n pulse in scan_mode, in mid-traffic
    note($sformatf("[%0d] resets: core_rst_n pulse in scan_mode in mid-traffic", cycle));
    reg_write_word(ADDR_CTRL, 32'd0);
    wait_decode_ready(200, "before the pulse in scan_mode");
    core_reset_request = 1;
    wait_cycles(1);
    if (!decode_ready) begin
      fail("decode_ready already low in the cycle core_rst_n fell in scan_mode");
    end
    wait_cycles(3);
    core_reset_request = -1;
    wait_cycles(1);
    wait_decode_ready(200, "after a core_rst_n pulse in scan_mode");
    if (reset_rebuild_cycles != synchronized_rebuild - 2) begin
      fail($sformatf("decode_ready rose %0d cycles after a pulse in scan_mode, expected %0d", reset_rebuild_cycles,
                     synchronized_rebuild - 2));
    end
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after a core reset in scan_mode");
    wait_cycles(200);
    quiesce("after the pulse in scan_mode");

    // Back to the functional mode, with a core reset through the synchronizer
    note($sformatf("[%0d] resets: scan_mode low again", cycle));
    scan_mode = 0;
    set_random_traffic();
    wait_cycles(200);
    core_reset(4);
    wait_decode_ready(200, "after a core reset with scan_mode low again");
    if (reset_rebuild_cycles != synchronized_rebuild) begin
      fail($sformatf("decode_ready rose %0d cycles after a release with scan_mode low, expected %0d", reset_rebuild_cycles,
                     synchronized_rebuild));
    end
    set_random_traffic();
    wait_cycles(200);
    quiesce("after scan_mode");

    run_reset_rebuild();
  endtask

  task automatic run_regport();
    logic [31:0] data;
    int id;

    // Reset values and the unused addresses
    note($sformatf("[%0d] regport: reset values", cycle));
    reg_expect(ADDR_CTRL, 32'd1, "CTRL reset value");
    reg_expect(ADDR_INJECT, 32'd0, "INJECT reset value");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS reset value");
    expect_counters(0, 0, 0, "reset values");
    for (int address = 6; address < 16; address++) begin
      reg_write_word(4'(address), 32'hFFFF_FFFF);
      reg_expect(4'(address), 32'd0, "unused address");
    end

    // CTRL holds bit 0 only
    note($sformatf("[%0d] regport: CTRL", cycle));
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after writing FFFFFFFE");
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after writing FFFFFFFF");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a write");

    // INJECT held while masked, then fired by CTRL
    note($sformatf("[%0d] regport: INJECT", cycle));
    reg_write_word(ADDR_CTRL, 32'd0);
    reg_write_word(ADDR_INJECT, 32'hFFFF_F905);
    reg_expect(ADDR_INJECT, 32'h8000_0105, "INJECT while masked");
    reg_expect(ADDR_STATUS, 32'h4, "STATUS with an injection pending");
    recoveries_allowed++;
    reg_write_word(ADDR_CTRL, 32'd1);
    expect_recovery_done(600, "injection released by CTRL");
    reg_expect(ADDR_INJECT, 32'h0000_0105, "INJECT after it fired");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the injection fired");
    expect_counters(1, 0, 0, "after one injection");

    // Counters clear on any write
    note($sformatf("[%0d] regport: counters", cycle));
    reg_write_word(ADDR_MISMATCH, 32'hDEAD_BEEF);
    expect_counters(0, 0, 0, "MISMATCH_COUNT cleared");
    inject(TARGET_MAIN_RETIRE, 8'd40);
    trigger_output_mismatch("source counter");
    reg_expect(ADDR_STATUS, 32'h8, "STATUS after a rebuild from the checker");
    expect_counters(1, 1, 0, "source counter");
    reg_write_word(ADDR_SOURCE, 32'h0000_0001);
    expect_counters(1, 0, 0, "SOURCE_CHECKER_COUNT cleared");
    resolve_enable = 0;
    inject(TARGET_MAIN_CKPT, 8'd9);
    dispatch_branch_groups(1, id);
    recoveries_allowed++;
    force_resolve(id, 1);
    expect_recovery_done(600, "parity counter");
    expect_counters(1, 0, 1, "parity counter");
    reg_write_word(ADDR_PARITY, 32'h0);
    reg_write_word(ADDR_MISMATCH, 32'h0);
    expect_counters(0, 0, 0, "all counters cleared");
    resolve_enable = 1;

    // Injections outside a target's range, and targets 6 and 7, are applied with no effect
    note($sformatf("[%0d] regport: injections with no effect", cycle));
    set_random_traffic();
    mispredict_pct = 20;
    begin
      logic [2:0] targets [10];
      logic [7:0] indices [10];
      targets = '{3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd4, 3'd5, 3'd6, 3'd7, 3'd1};
      indices = '{8'd158, 8'd255, 8'd125, 8'd121, 8'd200, 8'd10, 8'd15, 8'd3, 8'd77, 8'd190};
      for (int i = 0; i < 10; i++) begin
        reg_write_word(ADDR_INJECT, inject_word(targets[i], indices[i]));
        expect_injection_applied(targets[i], indices[i]);
        wait_cycles(60);
      end
    end
    quiesce("injections with no effect");
    expect_counters(0, 0, 0, "injections with no effect");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after injections with no effect");

    // Register traffic during renaming
    note($sformatf("[%0d] regport: accesses during traffic", cycle));
    set_random_traffic();
    for (int i = 0; i < 6; i++) begin
      reg_write_word(ADDR_CTRL, 32'(i % 2));
      reg_expect(ADDR_CTRL, 32'(i % 2), "CTRL during traffic");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS during traffic");
    end
    reg_write_word(ADDR_CTRL, 32'd1);
    quiesce("regport end");
  endtask

  task automatic run_lockstep();
    logic [31:0] data;
    int id;
    int transfer;

    // Injection right after a core reset with decode idle
    note($sformatf("[%0d] lockstep: injection right after reset", cycle));
    core_reset_request = 1;
    wait_cycles(6);
    @(negedge reg_clk);
    core_reset_request = -1;
    wait_cycles(1);
    recoveries_allowed++;
    reg_write_word(ADDR_INJECT, inject_word(TARGET_CHECKER_OUTPUT, 8'd0));
    expect_recovery_done(600, "injection after reset");
    wait_cycles(200);
    reg_expect(ADDR_MISMATCH, 32'd1, "MISMATCH_COUNT after the injection after reset");

    // Injections right after a parity recovery with decode idle
    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("[%0d] lockstep: %s injection right after a recovery", cycle, kind != 0 ? "input-bit" : "output-bit"));
      resolve_enable = 0;
      inject(TARGET_MAIN_CKPT, 8'd2);
      dispatch_branch_groups(1, id);
      recoveries_allowed += 2;
      fork
        force_resolve(id, 1);
        begin
          wait (flush_active);
          reg_write_word(ADDR_INJECT, inject_word(kind != 0 ? TARGET_CHECKER_INPUT : TARGET_CHECKER_OUTPUT, 8'd0));
        end
      join
      resolve_enable = 1;
      if (kind == 1) begin
        wait_cycles(150);
        if (recoveries_allowed != 1) begin
          fail("input-bit injection fired with decode idle");
        end
        reg_expect(ADDR_STATUS, 32'h4, "STATUS with an input-bit injection waiting for a group");
        send_marker_group(transfer);
      end
      expect_recovery_done(800, "injection after a recovery");
      wait_cycles(100);
      reg_expect(ADDR_MISMATCH, 32'(2 + kind), "MISMATCH_COUNT after an injection after a recovery");
      reg_expect(ADDR_PARITY, 32'(1 + kind), "PARITY_COUNT after the checkpoint-row recovery");
    end

    // CTRL 0 holds an injection pending while traffic runs
    note($sformatf("[%0d] lockstep: compare masked by CTRL", cycle));
    set_random_traffic();
    mispredict_pct = 10;
    reg_write_word(ADDR_CTRL, 32'd0);
    reg_write_word(ADDR_INJECT, inject_word(TARGET_CHECKER_OUTPUT, 8'd0));
    wait_cycles(300);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS with the compare masked");
    reg_read_word(ADDR_INJECT, data);
    if (data[31] !== 1'b1) begin
      fail($sformatf("INJECT %h lost its pending bit while masked", data));
    end
    recoveries_allowed++;
    reg_write_word(ADDR_CTRL, 32'd1);
    expect_recovery_done(600, "injection released by CTRL");
    wait_cycles(200);
    reg_expect(ADDR_MISMATCH, 32'd4, "MISMATCH_COUNT after the masked injection");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the masked injection");
    quiesce("masked injection");

    // With CTRL 0 a checkpoint parity error still starts a recovery
    note($sformatf("[%0d] lockstep: parity recovery with the compare masked", cycle));
    resolve_enable = 0;
    inject(TARGET_MAIN_CKPT, 8'd6);
    dispatch_branch_groups(1, id);
    reg_write_word(ADDR_CTRL, 32'd0);
    recoveries_allowed++;
    force_resolve(id, 1);
    expect_recovery_done(600, "parity with CTRL 0");
    resolve_enable = 1;
    reg_expect(ADDR_PARITY, 32'd3, "PARITY_COUNT with the compare masked");

    // Enable changes in mid-traffic start nothing
    note($sformatf("[%0d] lockstep: CTRL changes in traffic", cycle));
    set_random_traffic();
    mispredict_pct = 15;
    ready_mode = 1;
    ready_low_pct = 20;
    for (int i = 0; i < 8; i++) begin
      reg_write_word(ADDR_CTRL, 32'((i + 1) % 2));
      wait_cycles(40 + 13 * i);
    end
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after toggling");
    reg_write_word(ADDR_CTRL, 32'd1);
    wait_cycles(200);
    quiesce("lockstep end");
    reg_expect(ADDR_MISMATCH, 32'd4, "MISMATCH_COUNT at the end");
  endtask

  //--------------------------------------------------------------------------
  // Dispatch handshake and head buffer refill runs

  task automatic run_dispatch_handshake();
    int accepted_start;
    int dispatched_start;
    int discarded_start;
    int holds_start;
    int pin_mispredicts_start;
    int mispredicts_start;
    int accepted_count;
    int dispatched_count;
    int discarded_count;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0) begin
        note($sformatf("[%0d] dispatch_handshake: dispatch_ready from dispatch_valid in the same cycle", cycle));
      end else begin
        note($sformatf("[%0d] dispatch_handshake: dispatch_ready one cycle after dispatch_valid", cycle));
      end
      set_random_traffic();
      decode_pct = 90;
      branch_pct = 35;
      resolve_pct = 60;
      mispredict_pct = 25;
      nested_pct = 20;
      ready_mode = 3 + phase;
      ready_low_pct = 40;

      // Start from a core reset with decode already offering
      core_reset(4);
      accepted_start = accepted_groups;
      dispatched_start = dispatched_groups;
      discarded_start = discarded_groups;
      holds_start = handshake_holds;
      pin_mispredicts_start = handshake_pin_mispredicts;
      mispredicts_start = mispredicts_seen;
      wait_decode_ready(200, "dispatch handshake after reset");
      wait_cycles(800);

      // Recovery in mid-traffic
      note($sformatf("[%0d] dispatch_handshake: recovery", cycle));
      trigger_output_mismatch("dispatch handshake");
      wait_cycles(800);
      quiesce("dispatch handshake");

      accepted_count = accepted_groups - accepted_start;
      dispatched_count = dispatched_groups - dispatched_start;
      discarded_count = discarded_groups - discarded_start;
      note($sformatf("[%0d] dispatch_handshake: %0d groups taken at decode, %0d dispatched, %0d discarded, %0d held cycles, %0d mispredicts (%0d with a group held)",
                     cycle, accepted_count, dispatched_count, discarded_count, handshake_holds - holds_start,
                     mispredicts_seen - mispredicts_start, handshake_pin_mispredicts - pin_mispredicts_start));
      if (accepted_count != dispatched_count + discarded_count) begin
        fail($sformatf("%0d groups taken at decode, but %0d dispatched and %0d discarded", accepted_count, dispatched_count,
                       discarded_count));
      end
      if (dispatched_count < 500) begin
        fail($sformatf("only %0d groups dispatched with dispatch_ready following dispatch_valid", dispatched_count));
      end
      if (handshake_holds == holds_start || handshake_pin_mispredicts == pin_mispredicts_start) begin
        fail("bench: no held offer, or no mispredict while a group was held");
      end
    end
    ready_mode = 0;
  endtask

  function automatic group_t refill_group(int int_count, int fp_count);
    group_t g;
    int lanes [4];
    g = random_group();
    g.branch = '0;
    g.dst_valid = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = lane;
    end
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = lanes[i];
      lanes[i] = lanes[j];
      lanes[j] = swap;
    end
    for (int i = 0; i < 4; i++) begin
      if (i < int_count + fp_count) begin
        g.lane_valid[lanes[i]] = 1;
        g.dst_valid[lanes[i]] = 1;
        g.dst_arch[6 * lanes[i] +: 6] = pick_arch(i < int_count ? 0 : 1, 0);
      end else begin
        g.lane_valid[lanes[i]] = $urandom_range(1, 0) == 1;
      end
    end
    return g;
  endfunction

  // Offer groups back to back, destination counts per class cycling through the digits of a pattern
  task automatic offer_refill_pattern(string int_pattern, string fp_pattern, int groups);
    string name;
    int waited;
    name = $sformatf("int %s fp %s", int_pattern, fp_pattern);
    traffic_random = 0;
    waited = 0;
    while (offer_valid || send_fifo.size() > 0 || accepted_q.size() > 0 || free_count(0) < 48 || free_count(1) < 48) begin
      @(cycle_done);
      waited++;
      if (waited > 500) begin
        fail($sformatf("bench: decode side not idle or tags short before pattern %s (%0d int, %0d fp free)", name,
                       free_count(0), free_count(1)));
        return;
      end
    end
    refill_low[0] = free_count(0);
    refill_low[1] = free_count(1);
    refill_first = group_number + 1;
    refill_last = group_number + groups;
    for (int i = 0; i < groups; i++) begin
      int int_count;
      int fp_count;
      int_count = int'(int_pattern[i % int_pattern.len()]) - 48;
      fp_count = int'(fp_pattern[i % fp_pattern.len()]) - 48;
      send_fifo.push_back(make_sent(refill_group(int_count, fp_count)));
    end
    latency_exact = 1;
    waited = 0;
    while (offer_valid || send_fifo.size() > 0 || accepted_q.size() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > 4 * groups + 100) begin
        fail($sformatf("pattern %s not dispatched", name));
        break;
      end
    end
    latency_exact = 0;
    refill_first = 0;
    refill_last = -1;
    note($sformatf("[%0d] head_refill: %s, %0d groups in consecutive cycles, at least %0d int and %0d fp tags free",
                   cycle, name, groups, refill_low[0], refill_low[1]));

    // Move the head to another row position before the next pattern
    traffic_random = 1;
    wait_cycles($urandom_range(40, 15));
  endtask

  task automatic run_head_refill();
    string int_patterns [8];
    string fp_patterns [8];
    set_random_traffic();
    decode_pct = 95;
    dense_pct = 50;
    retire_pct = 100;
    retire_full = 1;
    retire_sparse = 0;
    resolve_pct = 100;
    note($sformatf("[%0d] head_refill: mixed traffic", cycle));
    wait_cycles(300);

    // Integer, then FP, then both classes in one stream
    int_patterns = '{"1444", "344", "2444", "0", "0", "0", "1444", "30442"};
    fp_patterns = '{"0", "0", "0", "1444", "344", "2444", "3000", "14002"};
    for (int pattern = 0; pattern < 8; pattern++) begin
      offer_refill_pattern(int_patterns[pattern], fp_patterns[pattern], 96);
    end
    quiesce("head refill end");
  endtask

  //--------------------------------------------------------------------------
  // Reset rebuild and dispatch drop runs

  // One group of a run that takes the 96 FP reset tags. Lanes write f16 to f31 and the sources read
  // x0 to x31 and f0 to f15, which no lane writes, so every source shows the reset mapping.
  function automatic group_t rebuild_group(int number, int lanes);
    group_t g;
    g = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      g.lane_valid[lane] = 1;
      g.dst_valid[lane] = 1;
      g.dst_arch[6 * lane +: 6] = 6'(48 + (4 * number + lane) % 16);
    end
    for (int k = 0; k < 3 * lanes; k++) begin
      g.src_valid[k] = 1;
      g.src_arch[6 * k +: 6] = 6'((12 * number + k) % 48);
    end
    return g;
  endfunction

  // Two FP and two integer writes, reading f5 and registers at both ends of each class
  function automatic group_t rebuild_check_group();
    group_t g;
    g = '0;
    g.lane_valid = 4'hF;
    g.dst_valid = 4'hF;
    g.dst_arch = {6'd7, 6'd6, 6'd39, 6'd38};
    g.src_valid = 12'hFFF;
    g.src_arch = {6'd37, 6'd63, 6'd31, 6'd0, 6'd32, 6'd37, 6'd5, 6'd62, 6'd1, 6'd33, 6'd0, 6'd37};
    return g;
  endfunction

  task automatic wait_groups_dispatched(int count, int limit, string what);
    int target;
    int waited;
    target = dispatched_groups + count;
    waited = 0;
    while (dispatched_groups < target) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d groups dispatched within %0d cycles", what, count - (target - dispatched_groups),
                       count, limit));
        return;
      end
    end
  endtask

  // One core reset with the given retires and resolves, then the FP list, a recovery and the mapping after it
  task automatic rebuild_case(string name, logic [63:0] retire_offsets, logic [63:0] resolve_offsets, bit at_rise,
                              int retires_wanted, int resolves_wanted);
    int retires_before;
    int resolves_before;
    int dispatched_before;
    logic [6:0] fp_first [2];
    logic [6:0] f5_tag;
    note($sformatf("[%0d] reset_rebuild: %s", cycle, name));
    traffic_random = 0;
    retire_enable = 0;
    resolve_enable = 0;
    core_reset_request = 1;
    wait_cycles(4);

    // Queue the groups so that the first is taken in the cycle in which decode_ready rises
    if (at_rise) begin
      send_fifo.push_back(make_sent(rebuild_group(0, 4)));
    end else begin
      for (int i = 0; i < 25; i++) begin
        send_fifo.push_back(make_sent(rebuild_group(i, i < 24 ? 4 : 1)));
      end
    end
    rebuild_retire_offsets = retire_offsets;
    rebuild_resolve_offsets = resolve_offsets;
    rebuild_retire_at_rise = at_rise;
    rebuild_resolve_at_rise = at_rise;
    retires_before = rebuild_retires_driven;
    resolves_before = rebuild_resolves_driven;
    dispatched_before = dispatched_groups;
    rebuild_probe = 1;
    core_reset_request = -1;
    wait_cycles(1);
    wait_decode_ready(200, name);
    if (rebuild_probe) begin
      fail($sformatf("%s: decode_ready rose without the bench seeing it", name));
      rebuild_probe = 0;
    end

    // A negative count asks for one in every cycle of the rebuild
    if (retires_wanted < 0) begin
      retires_wanted = reset_rebuild_cycles;
    end
    if (resolves_wanted < 0) begin
      resolves_wanted = reset_rebuild_cycles;
    end
    if (rebuild_retires_driven - retires_before != retires_wanted ||
        rebuild_resolves_driven - resolves_before != resolves_wanted) begin
      fail($sformatf("bench: %s drove %0d retires and %0d resolves, expected %0d and %0d (rebuild of %0d cycles)", name,
                     rebuild_retires_driven - retires_before, rebuild_resolves_driven - resolves_before, retires_wanted,
                     resolves_wanted, reset_rebuild_cycles));
    end

    if (at_rise) begin
      // The retire commits f5 on tag 100. The mispredict drops the group taken with it, and the map and
      // heads that it restores are left to the recovery, which rebuilds both lists from the retirement map.
      retire_map[37] = 7'd100;
      wait_cycles(20);
      if (dispatched_groups != dispatched_before || offer_valid || send_fifo.size() > 0) begin
        fail($sformatf("%s: the group taken at decode with the mispredict was not dropped", name));
      end
      fp_first = '{7'd5, 7'd32};
      f5_tag = 7'd100;
    end else begin
      // The 96 FP reset tags go out in order, and the last group waits for a tag that never comes
      wait_groups_dispatched(24, 200, name);
      wait_cycles(30);
      if (dispatched_groups != dispatched_before + 24 || accepted_q.size() != 1 || free_count(1) != 0) begin
        fail($sformatf("%s: %0d groups dispatched with %0d waiting and %0d FP tags free, expected 24 with one waiting on an empty list",
                       name, dispatched_groups - dispatched_before, accepted_q.size(), free_count(1)));
      end
      fp_first = '{7'd32, 7'd33};
      f5_tag = 7'd5;
    end

    // After a recovery the maps and lists are those of the retirement map that the rebuild reads
    trigger_output_mismatch(name);
    if (free_slot[1][free_head[1] % FREE_SLOTS] != fp_first[0] || free_slot[1][(free_head[1] + 1) % FREE_SLOTS] != fp_first[1] ||
        free_slot[0][free_head[0] % FREE_SLOTS] != 7'd32 || spec_map[37] != f5_tag) begin
      fail($sformatf("%s: the scoreboard rebuilt FP tags %0d, %0d, integer tag %0d and f5 on %0d, expected %0d, %0d, 32 and %0d",
                     name, free_slot[1][free_head[1] % FREE_SLOTS], free_slot[1][(free_head[1] + 1) % FREE_SLOTS],
                     free_slot[0][free_head[0] % FREE_SLOTS], spec_map[37], fp_first[0], fp_first[1], f5_tag));
    end
    send_fifo.push_back(make_sent(rebuild_check_group()));
    wait_groups_dispatched(1, 100, {name, ", after the recovery"});
  endtask

  task automatic run_reset_rebuild();
    int window;
    int first_id;
    note($sformatf("[%0d] reset_rebuild: checkpoint 0 written before the resets", cycle));
    quiesce("before the reset rebuild cases");
    core_reset(4);
    wait_decode_ready(200, "before the reset rebuild cases");
    resolve_enable = 0;
    dispatch_branch_groups(1, first_id);
    if (first_id != 0) begin
      fail($sformatf("bench: the branch group after a reset took checkpoint %0d", first_id));
    end
    quiesce("after checkpoint 0");

    // Both in every cycle of the rebuild, which gives its length
    rebuild_case("retire and mispredict in every cycle of the rebuild", '1, '1, 0, -1, -1);
    window = reset_rebuild_cycles;
    note($sformatf("[%0d] reset_rebuild: %0d cycles from the release to decode_ready, retires and resolves in each ignored",
                   cycle, window));
    if (window < 1 || window > 64) begin
      fail($sformatf("reset rebuild of %0d cycles", window));
      return;
    end

    // Then each alone at each offset, and both in the cycle in which decode_ready rises
    for (int offset = 0; offset < window; offset++) begin
      rebuild_case($sformatf("retire at offset %0d", offset), 64'(1) << offset, '0, 0, 1, 0);
    end
    for (int offset = 0; offset < window; offset++) begin
      rebuild_case($sformatf("mispredict at offset %0d", offset), '0, 64'(1) << offset, 0, 0, 1);
    end
    rebuild_case($sformatf("retire and mispredict at offset %0d, with decode_ready high", window), '0, '0, 1, 1, 1);
    note($sformatf("[%0d] reset_rebuild: %0d retires and %0d mispredicts ignored in %0d rebuilds, both acted in the cycle decode_ready rose",
                   cycle, rebuild_retires_driven - 1, rebuild_resolves_driven - 1, 2 * window + 1));
    quiesce("after the reset rebuild cases");
  endtask

  // Bubbles around isolated one-cycle drops of dispatch_ready in the sustained workload
  task automatic run_dispatch_drops();
    int spacing [10];
    int drops [$];
    int next_drop;
    int last_cycle;
    int bubbles;
    int held;
    int ready_low;
    int ready_low_since_drop;
    int ready_low_worst;
    int ready_low_before;
    set_random_traffic();
    decode_pct = 100;
    dense_pct = 50;
    branch_pct = 0;
    retire_pct = 100;
    retire_full = 1;
    retire_sparse = 0;
    note($sformatf("[%0d] dispatch_drops: sustained workload", cycle));
    wait_cycles(100);

    // Drops at varied spacing, after 20 cycles that must already run at full rate
    spacing = '{13, 17, 14, 22, 19, 26, 15, 31, 18, 24};
    drops.delete();
    last_cycle = cycle + 20;
    foreach (spacing[i]) begin
      drops.push_back(last_cycle);
      last_cycle += spacing[i];
    end
    note($sformatf("[%0d] dispatch_drops: %0d drops from cycle %0d to %0d", cycle, drops.size(), drops[0],
                   drops[drops.size() - 1]));
    next_drop = 0;
    bubbles = 0;
    held = 0;
    ready_low = 0;
    ready_low_since_drop = 0;
    ready_low_worst = 0;
    ready_low_before = 0;
    while (cycle < last_cycle) begin
      if (next_drop < drops.size() && cycle + 1 == drops[next_drop]) begin
        hold_ready_cycles = 1;
      end
      @(cycle_done);
      if (next_drop < drops.size() && cycle == drops[next_drop]) begin
        if (dispatch_ready) begin
          fail("bench: dispatch_ready high in a drop cycle");
        end
        next_drop++;
        ready_low_since_drop = 0;
      end else if (!dispatch_ready) begin
        fail("bench: dispatch_ready low outside a drop cycle");
      end
      if (!dispatch_valid) begin
        bubbles++;
        note($sformatf("[%0d] dispatch_drops: dispatch_valid low, %0d cycles after the drop at %0d", cycle,
                       next_drop > 0 ? cycle - drops[next_drop - 1] : -1, next_drop > 0 ? drops[next_drop - 1] : -1));
      end else if (!dispatch_ready) begin
        held++;
      end
      if (!decode_ready) begin
        ready_low++;
        ready_low_since_drop++;
        if (next_drop == 0) begin
          ready_low_before++;
        end
        if (ready_low_since_drop > ready_low_worst) begin
          ready_low_worst = ready_low_since_drop;
        end
      end
    end
    note($sformatf("[%0d] dispatch_drops: %0d drops, %0d dispatch bubbles, %0d groups held, decode_ready low in %0d cycles (at most %0d after one drop, %0d before the first)",
                   cycle, drops.size(), bubbles, held, ready_low, ready_low_worst, ready_low_before));
    if (bubbles != 0 || held != drops.size()) begin
      fail($sformatf("%0d one-cycle drops of dispatch_ready cost %0d dispatch cycles, expected %0d", drops.size(),
                     bubbles + held, drops.size()));
    end
    if (ready_low_worst > 1 || ready_low_before != 0) begin
      fail($sformatf("decode_ready low in %0d cycles after one drop of dispatch_ready (%0d before the first drop), at most 1 allowed",
                     ready_low_worst, ready_low_before));
    end
    quiesce("after the dispatch drops");
  endtask

  //--------------------------------------------------------------------------
  // Start-up

  function automatic void init_state();
    cycle = 0;
    error_count = 0;
    group_number = 0;
    offer_valid = 0;
    offer = '0;
    traffic_random = 0;
    decode_pct = 0;
    lane_pct = 85;
    dst_pct = 70;
    dense_pct = 0;
    branch_pct = 0;
    fp_pct = 40;
    dst_exclude = '0;
    ready_mode = 0;
    ready_low_pct = 0;
    hold_ready_cycles = 0;
    ready_override = -1;
    ready_force_high = 0;
    retire_enable = 0;
    retire_pct = 0;
    retire_max = 4;
    retire_sparse = 0;
    retire_full = 0;
    resolve_enable = 0;
    resolve_pct = 0;
    mispredict_pct = 0;
    nested_pct = 0;
    resolve_min_age = 1;
    nested_pending = 0;
    for (int i = 0; i < 6; i++) begin
      recent_dst[i] = 6'(i + 1);
    end
    case_active = 0;
    case_pc = 0;
    case_length = 0;
    case_idle_left = 0;
    case_held_phase = 0;
    case_held_wait = 0;
    case_name = "";
    directed_retire_valid = 0;
    directed_resolve_valid = 0;
    directed_resolve_mispredict = 0;
    directed_resolve_id = '0;
    directed_retire_lanes = '0;
    core_reset_request = 0;
    core_reset_active = 1;
    core_reset_fall_cycle = 2;
    core_reset_delay = 4;
    core_release_time = 0;
    core_rebuilding = 0;
    core_release_cycle = 0;
    reset_rebuild_cycles = 0;
    recoveries_allowed = 0;
    recoveries_seen = 0;
    flush_active = 0;
    flush_previous = 0;
    flush_rise_cycle = 0;
    waiting_ready_after_flush = 0;
    recovery_worst = 0;
    recovery_last = 0;
    fault_allowed = 0;
    halted = 0;
    rate_counting = 0;
    rate_offered = 0;
    rate_accepted = 0;
    rate_refusals_shown = 0;
    restore_armed = 0;
    restore_cycle = 0;
    previous_restore_cycle = 0;
    restore_tracking = 0;
    restore_worst = 0;
    restore_samples = 0;
    last_dispatch_cycle = 0;
    dispatched_groups = 0;
    dispatched_at_reset = 0;
    accepted_groups = 0;
    discarded_groups = 0;
    mispredicts_seen = 0;
    resolves_seen = 0;
    retired_ops = 0;
    retires_in_flush = 0;
    latency_exact = 0;
    previous_hold_valid = 0;
    previous_dispatch = '0;
    previous_mispredict = 0;
    reg_busy = 0;
    reg_aborted = 0;
    reg_ack_previous = 0;
    reg_rdata_previous = '0;
    reg_reset_cycles = 0;
    reg_ack_time = 0;
    reg_ack_cycle = 0;
    forced_resolve_valid = 0;
    forced_resolve_id = '0;
    forced_resolve_mispredict = 0;
    schedule_resolves = 0;
    schedule_mispredict = 0;
    schedule_base = 0;
    burst_ids.delete();
    flush_resolve_ids.delete();
    flush_resolve_mispredict = 0;
    flush_resolves_driven = 0;
    flush_resolve_last_cycle = 0;
    last_flush_fall_cycle = 0;
    calibrated_delay = 0;
    ready_from_valid = 0;
    ready_coin = 0;
    dispatch_valid_seen = 0;
    ready_on_flush = 0;
    handshake_holds = 0;
    handshake_pin_mispredicts = 0;
    pin_ids_logging = 0;
    pin_ids.delete();
    for (int c = 0; c < 2; c++) begin
      for (int t = 0; t < 128; t++) begin
        dispatched_cycle[c][t] = -1000000;
      end
    end
    flush_probe = 0;
    flush_probe_depth = 0;
    post_flush_probe = 0;
    flush_fall_cycle = 0;
    refill_first = 0;
    refill_last = -1;
    refill_accept_cycle = 0;
    refill_low[0] = 0;
    refill_low[1] = 0;
    rebuild_probe = 0;
    rebuild_retire_offsets = '0;
    rebuild_resolve_offsets = '0;
    rebuild_retire_at_rise = 0;
    rebuild_resolve_at_rise = 0;
    rebuild_resolve_unmodelled = 0;
    rebuild_retires_driven = 0;
    rebuild_resolves_driven = 0;
    model_reset();
  endfunction

  initial begin
    real period_ns;
    core_clk = 0;
    reg_clk = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    decode_valid = 0;
    decode_lane_valid = '0;
    decode_src_arch = '0;
    decode_src_valid = '0;
    decode_dst_arch = '0;
    decode_dst_valid = '0;
    decode_branch = '0;
    decode_move = '0;
    dispatch_ready = 1;
    retire_valid = '0;
    retire_dst_arch = '0;
    retire_dst_tag = '0;
    resolve_valid = 0;
    resolve_mispredict = 0;
    resolve_ckpt_id = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    init_state();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    void'($urandom(seed));
    core_half_ns = period_ns / 2.0;
    sample_delay_ns = period_ns / 4.0;
    settle_ns = period_ns / 16.0;
    $display("urtica_ren_tb: test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
  end

  // Clocks: reg_clk at 10 ns with a phase that never meets a core edge
  initial begin
    #0.01;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Cycle engine
  initial begin
    #0.01;
    forever begin
      @(negedge core_clk);
      drive_cycle();

      // Answer dispatch_valid within the cycle
      #(settle_ns);
      if (ready_from_valid) begin
        dispatch_ready = dispatch_valid && ready_coin;
      end

      #(sample_delay_ns - settle_ns);
      sample_cycle();
    end
  end

  // Test sequence
  initial begin
    #0.02;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge core_clk);
    core_reset_request = -1;
    wait_decode_ready(200, "after power-on reset");
    note($sformatf("[%0d] reset rebuild done", cycle));
    set_quiet_traffic();

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "exhaust": run_exhaust();
      "mispredict": run_mispredict();
      "recovery": run_recovery();
      "parity": run_parity();
      "resets": run_resets();
      "regport": run_regport();
      "lockstep": run_lockstep();
      "dispatch_handshake": run_dispatch_handshake();
      "head_refill": run_head_refill();
      "reset_rebuild": run_reset_rebuild();
      "dispatch_drops": run_dispatch_drops();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check_ownership("end of run");
    note($sformatf("[%0d] %0d groups dispatched, %0d discarded by mispredicts, %0d resolves, %0d ops retired, %0d recoveries, %0.1f ns",
             cycle, dispatched_groups, discarded_groups, resolves_seen, retired_ops, recoveries_seen, $realtime));
    if (recoveries_allowed != 0) begin
      fail($sformatf("%0d expected recoveries never happened", recoveries_allowed));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
