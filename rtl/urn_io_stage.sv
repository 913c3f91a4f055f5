// Input flops under the pins

module urn_io_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         drop,
  input  logic         reset_rebuild,
  input  logic         decode_valid,
  input  logic         decode_ready,
  input  logic [119:0] decode_group,
  input  logic [3:0]   retire_valid,
  input  logic [23:0]  retire_dst_arch,
  input  logic [27:0]  retire_dst_tag,
  input  logic         resolve_valid,
  input  logic         resolve_mispredict,
  input  logic [4:0]   resolve_ckpt_id,
  input  logic         dispatch_ready,
  output logic         group_valid_q,
  output logic [119:0] group_q,
  output logic [3:0]   retire_valid_q,
  output logic [23:0]  retire_dst_arch_q,
  output logic [27:0]  retire_dst_tag_q,
  output logic         resolve_valid_q,
  output logic         resolve_mispredict_q,
  output logic [4:0]   resolve_ckpt_id_q,
  output logic         dispatch_ready_q
);

  // capture the fields every cycle
  always_ff @(posedge clk) begin
    group_q <= decode_group;
    retire_dst_arch_q <= retire_dst_arch;
    retire_dst_tag_q <= retire_dst_tag;
    resolve_mispredict_q <= resolve_mispredict;
    resolve_ckpt_id_q <= resolve_ckpt_id;
  end

  // qualify the valids, dropping transfers and resolves during a flush, and retires and resolves during the
  // reset rebuild
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid_q <= 1'b0;
      retire_valid_q <= 4'b0;
      resolve_valid_q <= 1'b0;
      dispatch_ready_q <= 1'b0;
    end else begin
      group_valid_q <= decode_valid & decode_ready & ~drop;
      retire_valid_q <= retire_valid & {4{~reset_rebuild}};
      resolve_valid_q <= resolve_valid & ~drop & ~reset_rebuild;
      dispatch_ready_q <= dispatch_ready;
    end
  end

endmodule
