// Renamed group queue

module urn_output_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         flush,
  // renamed group
  input  logic         push,
  output logic         room,
  input  logic [3:0]   push_lane_valid,
  input  logic [83:0]  push_src_tag,
  input  logic [11:0]  push_src_valid,
  input  logic [11:0]  push_src_fp,
  input  logic [27:0]  push_dst_tag,
  input  logic [3:0]   push_dst_valid,
  input  logic [3:0]   push_dst_fp,
  input  logic         push_ckpt_valid,
  input  logic [4:0]   push_ckpt_id,
  // pin stage side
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
  output logic [4:0]   out_ckpt_id
);

  localparam int WIDTH = 4 + 84 + 12 + 12 + 28 + 4 + 4 + 1 + 5;

  // Two entries keep one group per cycle flowing, because one waits for the pin stage while the rename
  // stage writes the next. room comes from the count alone so that the stall decision does not wait for
  // the out_ready wire from the top.
  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic             read_pointer;
  logic             write_pointer;
  logic             pop;
  logic [WIDTH-1:0] head;

  assign room = count != 2'd2;
  assign out_valid = count != 2'd0 && !flush;
  assign pop = out_valid && out_ready;

  // write the renamed group
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    urn_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && !flush && write_pointer == 1'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_ckpt_id, push_ckpt_valid, push_dst_fp, push_dst_valid, push_dst_tag, push_src_fp,
                  push_src_valid, push_src_tag, push_lane_valid};
    end

    assign entry[e] = entry_q;
  end

  // track occupancy
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
    end
  end

  // show zeros while nothing is offered
  assign head = entry[read_pointer] & {WIDTH{out_valid}};
  assign {out_ckpt_id, out_ckpt_valid, out_dst_fp, out_dst_valid, out_dst_tag, out_src_fp, out_src_valid,
          out_src_tag, out_lane_valid} = head;

endmodule
