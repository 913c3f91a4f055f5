// Reset synchronizer

module urn_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic synced_n;

  // sample the pin on two flops
  always_ff @(posedge clk) begin
    meta <= rst_n_pin;
    synced_n <= meta;
  end

  // bypass in scan mode so the tester controls reset
  assign rst = scan_mode ? ~rst_n_pin : ~synced_n;

endmodule
