// Dispatch pin stage

module urn_pin_stage #(
  parameter int WIDTH = 154
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             clear,
  input  logic             kill,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             held_valid;
  logic [WIDTH-1:0] held_data;
  logic             pop;
  logic             push;
  logic             out_load;
  logic             held_load;
  logic             out_valid_next;
  logic             held_valid_next;
  logic             out_clk;
  logic             held_clk;

  // A group leaves on the live ready. The copy is offered a group only while the stage would
  // still have room for it with the pins stalled, because in_ready comes from a flop.
  assign pop = out_valid & advance;
  assign push = in_valid & in_ready;

  assign out_load = (~out_valid & push) | (pop & (held_valid | push));
  assign held_load = out_valid & ~pop & push;

  assign out_valid_next = ~clear & ~kill & ((out_valid & ~pop) | held_valid | push);
  assign held_valid_next = ~clear & ~kill & ((held_valid & ~pop) | held_load);

  // entry valids and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      held_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      held_valid <= held_valid_next;
      in_ready <= ~held_valid_next;
    end
  end

  // entry on the pins
  urn_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= held_valid ? held_data : in_data;
  end

  // second entry
  urn_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= in_data;
  end

endmodule
