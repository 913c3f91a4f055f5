// Saturating event counter

module urn_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  logic        count_clk;
  logic [15:0] base;
  logic        full;

  // An event in the cycle of a clearing write is counted after the clear, so none is lost.
  assign base = clear ? 16'd0 : count;
  assign full = &base;

  urn_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | increment | rst),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= 16'd0;
    end else begin
      count <= base + {15'd0, increment & ~full};
    end
  end

endmodule
