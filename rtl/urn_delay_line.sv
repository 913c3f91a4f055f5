// Checker input delay line

module urn_delay_line (
  input  logic         clk,
  input  logic         rst,
  input  logic         drop,
  input  logic         group_valid,
  input  logic [119:0] group,
  input  logic [3:0]   retire_valid,
  input  logic [23:0]  retire_dst_arch,
  input  logic [27:0]  retire_dst_tag,
  input  logic         resolve_valid,
  input  logic         resolve_mispredict,
  input  logic [4:0]   resolve_ckpt_id,
  input  logic         dispatch_ready,
  input  logic         inject,
  input  logic [7:0]   inject_index,
  output logic         resolve_valid_mid,
  output logic         resolve_mispredict_mid,
  output logic         dispatch_ready_mid,
  output logic         group_valid_q,
  output logic [119:0] group_q,
  output logic [3:0]   retire_valid_q,
  output logic [23:0]  retire_dst_arch_q,
  output logic [27:0]  retire_dst_tag_q,
  output logic         resolve_valid_q,
  output logic         resolve_mispredict_q,
  output logic [4:0]   resolve_ckpt_id_q
);

  logic [119:0] flip;
  logic         flip_valid;
  logic         group_valid_mid;
  logic [119:0] group_mid;
  logic [3:0]   retire_valid_mid;
  logic [23:0]  retire_dst_arch_mid;
  logic [27:0]  retire_dst_tag_mid;
  logic [4:0]   resolve_ckpt_id_mid;

  // decode the injected bit
  always_comb begin
    for (int i = 0; i < 120; i++) begin
      flip[i] = inject && (inject_index == 8'(i));
    end
  end

  // Index 124 is the group's valid bit, so an injection there drops the group in the checker.
  // Indices 120 to 123 name decode_move, which the base revision does not carry.
  assign flip_valid = inject && (inject_index == 8'd124);

  // first stage
  always_ff @(posedge clk) begin
    group_mid <= group ^ flip;
    retire_dst_arch_mid <= retire_dst_arch;
    retire_dst_tag_mid <= retire_dst_tag;
    resolve_mispredict_mid <= resolve_mispredict;
    resolve_ckpt_id_mid <= resolve_ckpt_id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid_mid <= 1'b0;
      retire_valid_mid <= 4'b0;
      resolve_valid_mid <= 1'b0;
      dispatch_ready_mid <= 1'b0;
    end else begin
      group_valid_mid <= group_valid & ~flip_valid & ~drop;
      retire_valid_mid <= retire_valid;
      resolve_valid_mid <= resolve_valid & ~drop;
      dispatch_ready_mid <= dispatch_ready;
    end
  end

  // second stage
  always_ff @(posedge clk) begin
    group_q <= group_mid;
    retire_dst_arch_q <= retire_dst_arch_mid;
    retire_dst_tag_q <= retire_dst_tag_mid;
    resolve_mispredict_q <= resolve_mispredict_mid;
    resolve_ckpt_id_q <= resolve_ckpt_id_mid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid_q <= 1'b0;
      retire_valid_q <= 4'b0;
      resolve_valid_q <= 1'b0;
    end else begin
      group_valid_q <= group_valid_mid & ~drop;
      retire_valid_q <= retire_valid_mid;
      resolve_valid_q <= resolve_valid_mid & ~drop;
    end
  end

endmodule
