// Urtica-REN lockstep rename unit

module urtica_ren #(
  parameter int NUM_CHECKPOINTS = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         decode_valid,
  input  logic [3:0]   decode_lane_valid,
  input  logic [71:0]  decode_src_arch,
  input  logic [11:0]  decode_src_valid,
  input  logic [23:0]  decode_dst_arch,
  input  logic [3:0]   decode_dst_valid,
  input  logic [3:0]   decode_branch,
  input  logic [3:0]   decode_move,
  output logic         decode_ready,

  output logic         dispatch_valid,
  output logic [3:0]   dispatch_lane_valid,
  output logic [83:0]  dispatch_src_tag,
  output logic [11:0]  dispatch_src_valid,
  output logic [11:0]  dispatch_src_fp,
  output logic [27:0]  dispatch_dst_tag,
  output logic [3:0]   dispatch_dst_valid,
  output logic [3:0]   dispatch_dst_fp,
  output logic         dispatch_ckpt_valid,
  output logic [4:0]   dispatch_ckpt_id,
  output logic [3:0]   dispatch_eliminated,
  input  logic         dispatch_ready,

  input  logic [3:0]   retire_valid,
  input  logic [23:0]  retire_dst_arch,
  input  logic [27:0]  retire_dst_tag,

  input  logic         resolve_valid,
  input  logic         resolve_mispredict,
  input  logic [4:0]   resolve_ckpt_id,

  output logic         flush_req,
  output logic         fault_uncorrectable,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int GROUP_WIDTH = 120;
  localparam int DISPATCH_WIDTH = 154;
  localparam int COMPARE_WIDTH = DISPATCH_WIDTH + 4;

  logic core_rst;
  logic reg_rst;

  // Scan chains are stitched after synthesis, and move elimination is not in the base revision.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] unused_scan_in;
  logic [3:0] unused_decode_move;
  logic [3:0] main_eliminated;
  logic [3:0] checker_eliminated;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_scan_in = scan_in;
  assign unused_decode_move = decode_move;
  assign scan_out = 8'd0;
  assign dispatch_eliminated = 4'd0;

  // synchronize the resets
  urn_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  urn_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (reg_rst)
  );

  // Sequencer outputs
  logic         flush_next;
  logic         fault;
  logic         checker_ready;
  logic         compare_mask;
  logic         recovery_active;
  logic         rebuild_start;
  logic [1:0]   stream_index;
  logic         rebuild_valid;
  logic [1:0]   rebuild_index;
  logic [127:0] rebuild_entry;
  logic         start_mismatch;
  logic         start_parity;
  logic         rebuild_from_checker;
  logic         last_from_checker;
  logic         mismatch;

  // Register and injection controls
  logic         lockstep_enable;
  logic         inject_input;
  logic         inject_output;
  logic [7:0]   inject_index;
  logic         inject_main_retire;
  logic         inject_checker_retire;
  logic         inject_main_ckpt;
  logic         inject_checker_ckpt;

  // input flops
  logic [GROUP_WIDTH-1:0] decode_group;
  logic                   main_group_valid;
  logic [GROUP_WIDTH-1:0] main_group;
  logic [3:0]             main_retire_valid;
  logic [23:0]            main_retire_arch;
  logic [27:0]            main_retire_tag;
  logic                   main_resolve_valid;
  logic                   main_resolve_mispredict;
  logic [4:0]             main_resolve_id;
  logic                   dispatch_ready_q;

  // The sequencer is active with flush_req low only in the rebuild after a core reset, which ends in the cycle
  // before decode_ready rises.
  logic reset_rebuild;

  assign reset_rebuild = recovery_active & ~flush_req;

  assign decode_group = {decode_branch, decode_dst_valid, decode_dst_arch, decode_src_valid, decode_src_arch, decode_lane_valid};

  urn_io_stage u_io_stage (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .drop                 (flush_req),
    .reset_rebuild        (reset_rebuild),
    .decode_valid         (decode_valid),
    .decode_ready         (decode_ready),
    .decode_group         (decode_group),
    .retire_valid         (retire_valid),
    .retire_dst_arch      (retire_dst_arch),
    .retire_dst_tag       (retire_dst_tag),
    .resolve_valid        (resolve_valid),
    .resolve_mispredict   (resolve_mispredict),
    .resolve_ckpt_id      (resolve_ckpt_id),
    .dispatch_ready       (dispatch_ready),
    .group_valid_q        (main_group_valid),
    .group_q              (main_group),
    .retire_valid_q       (main_retire_valid),
    .retire_dst_arch_q    (main_retire_arch),
    .retire_dst_tag_q     (main_retire_tag),
    .resolve_valid_q      (main_resolve_valid),
    .resolve_mispredict_q (main_resolve_mispredict),
    .resolve_ckpt_id_q    (main_resolve_id),
    .dispatch_ready_q     (dispatch_ready_q)
  );

  // checker delay line
  logic                   checker_resolve_valid_mid;
  logic                   checker_resolve_mispredict_mid;
  logic                   checker_dispatch_ready;
  logic                   checker_group_valid;
  logic [GROUP_WIDTH-1:0] checker_group;
  logic [3:0]             checker_retire_valid;
  logic [23:0]            checker_retire_arch;
  logic [27:0]            checker_retire_tag;
  logic                   checker_resolve_valid;
  logic                   checker_resolve_mispredict;
  logic [4:0]             checker_resolve_id;

  urn_delay_line u_delay_line (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .drop                   (flush_req),
    .group_valid            (main_group_valid),
    .group                  (main_group),
    .retire_valid           (main_retire_valid),
    .retire_dst_arch        (main_retire_arch),
    .retire_dst_tag         (main_retire_tag),
    .resolve_valid          (main_resolve_valid),
    .resolve_mispredict     (main_resolve_mispredict),
    .resolve_ckpt_id        (main_resolve_id),
    .dispatch_ready         (dispatch_ready_q),
    .inject                 (inject_input),
    .inject_index           (inject_index),
    .resolve_valid_mid      (checker_resolve_valid_mid),
    .resolve_mispredict_mid (checker_resolve_mispredict_mid),
    .dispatch_ready_mid     (checker_dispatch_ready),
    .group_valid_q          (checker_group_valid),
    .group_q                (checker_group),
    .retire_valid_q         (checker_retire_valid),
    .retire_dst_arch_q      (checker_retire_arch),
    .retire_dst_tag_q       (checker_retire_tag),
    .resolve_valid_q        (checker_resolve_valid),
    .resolve_mispredict_q   (checker_resolve_mispredict),
    .resolve_ckpt_id_q      (checker_resolve_id)
  );

  // main copy
  logic                      main_in_ready;
  logic                      main_out_valid;
  logic                      main_out_ready;
  logic [DISPATCH_WIDTH-1:0] main_out_data;
  logic [127:0]              main_stream_entry;
  logic                      main_busy;
  logic                      main_ckpt_parity_error;
  logic                      main_retire_parity_error;

  urn_renamer #(
    .NUM_CHECKPOINTS (NUM_CHECKPOINTS)
  ) u_main (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_enable          (scan_en),
    .in_valid             (main_group_valid),
    .in_lane_valid        (main_group[3:0]),
    .in_src_arch          (main_group[75:4]),
    .in_src_valid         (main_group[87:76]),
    .in_dst_arch          (main_group[111:88]),
    .in_dst_valid         (main_group[115:112]),
    .in_branch            (main_group[119:116]),
    .in_move              (4'd0),
    .in_ready             (main_in_ready),
    .out_valid            (main_out_valid),
    .out_ready            (main_out_ready),
    .out_lane_valid       (main_out_data[3:0]),
    .out_src_tag          (main_out_data[87:4]),
    .out_src_valid        (main_out_data[99:88]),
    .out_src_fp           (main_out_data[111:100]),
    .out_dst_tag          (main_out_data[139:112]),
    .out_dst_valid        (main_out_data[143:140]),
    .out_dst_fp           (main_out_data[147:144]),
    .out_ckpt_valid       (main_out_data[148]),
    .out_ckpt_id          (main_out_data[153:149]),
    .out_eliminated       (main_eliminated),
    .retire_valid         (main_retire_valid),
    .retire_dst_arch      (main_retire_arch),
    .retire_dst_tag       (main_retire_tag),
    .resolve_valid        (main_resolve_valid),
    .resolve_mispredict   (main_resolve_mispredict),
    .resolve_ckpt_id      (main_resolve_id),
    .rebuild_start        (rebuild_start),
    .stream_index         (stream_index),
    .stream_entry         (main_stream_entry),
    .rebuild_valid        (rebuild_valid),
    .rebuild_index        (rebuild_index),
    .rebuild_entry        (rebuild_entry),
    .rebuild_busy         (main_busy),
    .ckpt_parity_error    (main_ckpt_parity_error),
    .retire_parity_error  (main_retire_parity_error),
    .inject_retire_parity (inject_main_retire),
    .inject_ckpt_parity   (inject_main_ckpt),
    .inject_index         (inject_index[5:0])
  );

  // checker copy
  logic                      checker_in_ready;
  logic                      checker_out_valid;
  logic                      checker_out_ready;
  logic [DISPATCH_WIDTH-1:0] checker_out_data;
  logic [127:0]              checker_stream_entry;
  logic                      checker_busy;
  logic                      checker_ckpt_parity_error;
  logic                      checker_retire_parity_error;

  urn_renamer #(
    .NUM_CHECKPOINTS (NUM_CHECKPOINTS)
  ) u_checker (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_enable          (scan_en),
    .in_valid             (checker_group_valid),
    .in_lane_valid        (checker_group[3:0]),
    .in_src_arch          (checker_group[75:4]),
    .in_src_valid         (checker_group[87:76]),
    .in_dst_arch          (checker_group[111:88]),
    .in_dst_valid         (checker_group[115:112]),
    .in_branch            (checker_group[119:116]),
    .in_move              (4'd0),
    .in_ready             (checker_in_ready),
    .out_valid            (checker_out_valid),
    .out_ready            (checker_out_ready),
    .out_lane_valid       (checker_out_data[3:0]),
    .out_src_tag          (checker_out_data[87:4]),
    .out_src_valid        (checker_out_data[99:88]),
    .out_src_fp           (checker_out_data[111:100]),
    .out_dst_tag          (checker_out_data[139:112]),
    .out_dst_valid        (checker_out_data[143:140]),
    .out_dst_fp           (checker_out_data[147:144]),
    .out_ckpt_valid       (checker_out_data[148]),
    .out_ckpt_id          (checker_out_data[153:149]),
    .out_eliminated       (checker_eliminated),
    .retire_valid         (checker_retire_valid),
    .retire_dst_arch      (checker_retire_arch),
    .retire_dst_tag       (checker_retire_tag),
    .resolve_valid        (checker_resolve_valid),
    .resolve_mispredict   (checker_resolve_mispredict),
    .resolve_ckpt_id      (checker_resolve_id),
    .rebuild_start        (rebuild_start),
    .stream_index         (stream_index),
    .stream_entry         (checker_stream_entry),
    .rebuild_valid        (rebuild_valid),
    .rebuild_index        (rebuild_index),
    .rebuild_entry        (rebuild_entry),
    .rebuild_busy         (checker_busy),
    .ckpt_parity_error    (checker_ckpt_parity_error),
    .retire_parity_error  (checker_retire_parity_error),
    .inject_retire_parity (inject_checker_retire),
    .inject_ckpt_parity   (inject_checker_ckpt),
    .inject_index         (inject_index[5:0])
  );

  // dispatch pin stages
  logic [DISPATCH_WIDTH-1:0] dispatch_data;
  logic                      checker_pin_valid;
  logic [DISPATCH_WIDTH-1:0] checker_pin_data;

  urn_pin_stage #(
    .WIDTH (DISPATCH_WIDTH)
  ) u_main_pins (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .clear       (flush_next),
    .kill        (resolve_valid & resolve_mispredict),
    .advance     (dispatch_ready),
    .in_valid    (main_out_valid),
    .in_data     (main_out_data),
    .in_ready    (main_out_ready),
    .out_valid   (dispatch_valid),
    .out_data    (dispatch_data)
  );

  assign dispatch_lane_valid = dispatch_data[3:0];
  assign dispatch_src_tag = dispatch_data[87:4];
  assign dispatch_src_valid = dispatch_data[99:88];
  assign dispatch_src_fp = dispatch_data[111:100];
  assign dispatch_dst_tag = dispatch_data[139:112];
  assign dispatch_dst_valid = dispatch_data[143:140];
  assign dispatch_dst_fp = dispatch_data[147:144];
  assign dispatch_ckpt_valid = dispatch_data[148];
  assign dispatch_ckpt_id = dispatch_data[153:149];

  urn_pin_stage #(
    .WIDTH (DISPATCH_WIDTH)
  ) u_checker_pins (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .clear       (flush_next),
    .kill        (checker_resolve_valid_mid & checker_resolve_mispredict_mid),
    .advance     (checker_dispatch_ready),
    .in_valid    (checker_out_valid),
    .in_data     (checker_out_data),
    .in_ready    (checker_out_ready),
    .out_valid   (checker_pin_valid),
    .out_data    (checker_pin_data)
  );

  // compare
  urn_compare #(
    .WIDTH (COMPARE_WIDTH)
  ) u_compare (
    .clk            (core_clk),
    .rst            (core_rst),
    .mask           (compare_mask | ~lockstep_enable),
    .main_vector    ({main_retire_parity_error, main_ckpt_parity_error, decode_ready, dispatch_data, dispatch_valid}),
    .checker_vector ({checker_retire_parity_error, checker_ckpt_parity_error, checker_ready, checker_pin_data, checker_pin_valid}),
    .inject         (inject_output),
    .inject_index   (inject_index),
    .mismatch       (mismatch)
  );

  // recovery sequencer
  urn_recovery u_recovery (
    .clk                         (core_clk),
    .rst                         (core_rst),
    .mismatch                    (mismatch),
    .main_ckpt_parity_error      (main_ckpt_parity_error),
    .main_retire_parity_error    (main_retire_parity_error),
    .checker_ckpt_parity_error   (checker_ckpt_parity_error),
    .checker_retire_parity_error (checker_retire_parity_error),
    .main_busy                   (main_busy),
    .checker_busy                (checker_busy),
    .main_in_ready               (main_in_ready),
    .checker_in_ready            (checker_in_ready),
    .main_stream_entry           (main_stream_entry),
    .checker_stream_entry        (checker_stream_entry),
    .flush_req                   (flush_req),
    .flush_next                  (flush_next),
    .fault                       (fault),
    .decode_ready                (decode_ready),
    .checker_ready               (checker_ready),
    .compare_mask                (compare_mask),
    .active                      (recovery_active),
    .rebuild_start               (rebuild_start),
    .stream_index                (stream_index),
    .rebuild_valid               (rebuild_valid),
    .rebuild_index               (rebuild_index),
    .rebuild_entry               (rebuild_entry),
    .start_mismatch              (start_mismatch),
    .start_parity                (start_parity),
    .rebuild_from_checker        (rebuild_from_checker),
    .last_from_checker           (last_from_checker)
  );

  assign fault_uncorrectable = fault;

  // register port
  logic        port_request;
  logic        port_write;
  logic [3:0]  port_address;
  logic [31:0] port_write_data;
  logic        core_ack;
  logic [31:0] core_read_data;

  urn_reg_port u_reg_port (
    .clk            (reg_clk),
    .rst            (reg_rst),
    .test_enable    (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (port_request),
    .write          (port_write),
    .address        (port_address),
    .write_data     (port_write_data),
    .core_ack       (core_ack),
    .core_read_data (core_read_data)
  );

  urn_registers u_registers (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .test_enable           (scan_en),
    .request               (port_request),
    .write                 (port_write),
    .address               (port_address),
    .write_data            (port_write_data),
    .ack                   (core_ack),
    .read_data             (core_read_data),
    .fault                 (fault),
    .recovery_busy         (recovery_active),
    .last_from_checker     (last_from_checker),
    .start_mismatch        (start_mismatch),
    .start_parity          (start_parity),
    .rebuild_from_checker  (rebuild_from_checker),
    .compare_mask          (compare_mask),
    .group_moving          (main_group_valid),
    .lockstep_enable       (lockstep_enable),
    .inject_input          (inject_input),
    .inject_output         (inject_output),
    .inject_index          (inject_index),
    .inject_main_retire    (inject_main_retire),
    .inject_checker_retire (inject_checker_retire),
    .inject_main_ckpt      (inject_main_ckpt),
    .inject_checker_ckpt   (inject_checker_ckpt)
  );

endmodule
