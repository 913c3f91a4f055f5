// Synchronous reset gates

// reset to 1
module urn_reset_set (
  input  logic rst,
  input  logic d,
  output logic q
);

  assign q = rst | d;

endmodule

// reset to 0
module urn_reset_clear (
  input  logic rst,
  input  logic d,
  output logic q
);

  assign q = d & ~rst;

endmodule
