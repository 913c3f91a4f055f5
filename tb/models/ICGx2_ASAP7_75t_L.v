// ICGx2_ASAP7_75t_L simulation model

module ICGx2_ASAP7_75t_L (
  input   CLK,
  input   ENA,
  input   SE,
  output  GCLK
);

  reg enable_latch;

  // The enable latch is the function of the cell, so the lint latch warning is waived here.
  // verilator lint_off LATCH
  always @* begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
