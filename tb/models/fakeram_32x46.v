// fakeram_32x46 simulation model

module fakeram_32x46 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [4:0]       addr_in,
  input  [45:0]      wd_in,
  output reg [45:0]  rd_out
);

  reg [45:0] mem [0:31];

  // write replaces the row
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // read the old row, hold while disabled
  always @(posedge clk) begin
    if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
