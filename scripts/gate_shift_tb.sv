// Netlist scan shift
`timescale 1ns/1ps

module gate_shift_tb;

  localparam real HALF_NS = 5.0;
  localparam int CHAINS = 8;
  localparam int SAMPLE = 256;
  localparam int LIMIT = 8192;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         decode_valid = 1'b0;
  logic [3:0]   decode_lane_valid = '0;
  logic [71:0]  decode_src_arch = '0;
  logic [11:0]  decode_src_valid = '0;
  logic [23:0]  decode_dst_arch = '0;
  logic [3:0]   decode_dst_valid = '0;
  logic [3:0]   decode_branch = '0;
  logic [3:0]   decode_move = '0;
  logic         dispatch_ready = 1'b0;
  logic [3:0]   retire_valid = '0;
  logic [23:0]  retire_dst_arch = '0;
  logic [27:0]  retire_dst_tag = '0;
  logic         resolve_valid = 1'b0;
  logic         resolve_mispredict = 1'b0;
  logic [4:0]   resolve_ckpt_id = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;

  wire          decode_ready;
  wire          dispatch_valid;
  wire [3:0]    dispatch_lane_valid;
  wire [83:0]   dispatch_src_tag;
  wire [11:0]   dispatch_src_valid;
  wire [11:0]   dispatch_src_fp;
  wire [27:0]   dispatch_dst_tag;
  wire [3:0]    dispatch_dst_valid;
  wire [3:0]    dispatch_dst_fp;
  wire          dispatch_ckpt_valid;
  wire [4:0]    dispatch_ckpt_id;
  wire [3:0]    dispatch_eliminated;
  wire          flush_req;
  wire          fault_uncorrectable;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [7:0]    scan_out;

  urtica_ren dut (.*);

  // Both clocks shift together, so the reg_clk chain moves in step with the others
  always #(HALF_NS) core_clk = ~core_clk;
  always @(core_clk) reg_clk = core_clk;

  logic [CHAINS-1:0] pattern [0:LIMIT+SAMPLE-1];
  logic [CHAINS-1:0] observed [0:LIMIT+SAMPLE-1];
  int max_length = 2048;
  int total = 0;
  int failures = 0;

  initial begin
    int length;
    int flops;
    bit inverted;
    bit found;
    bit match;
    int expected_length;
    int expected_inverted;
    string measured_polarity;
    string listed_polarity;

    void'($value$plusargs("max_length=%d", max_length));
    if (max_length > LIMIT)
      max_length = LIMIT;
    $display("scan shift: scan_mode and scan_en high, resets inactive, chains up to %0d flops", max_length);

    // Flush every chain with zeros
    repeat (max_length + 2) begin
      @(negedge core_clk);
      scan_in = '0;
    end
    @(negedge core_clk);
    if ($isunknown(scan_out)) begin
      failures++;
      $display("FAIL scan_out is %b after a flush of %0d cycles", scan_out, max_length + 2);
    end else begin
      $display("flush done, scan_out %b", scan_out);
    end

    // Shift a random pattern and record what leaves
    for (int k = 0; k < max_length + SAMPLE; k++) begin
      pattern[k] = $urandom;
      scan_in = pattern[k];
      #(HALF_NS - 1.0);
      observed[k] = scan_out;
      @(negedge core_clk);
    end

    // Find each chain's length from the delay of the pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 1'b0;
      for (length = 1; length < max_length && !found; length++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          match = 1'b1;
          for (int k = 0; k < SAMPLE && match; k++)
            if (observed[k + length][chain] !== (pattern[k][chain] ^ polarity[0]))
              match = 1'b0;
          if (match) begin
            found = 1'b1;
            flops = length;
            inverted = polarity[0];
          end
        end
      end
      if (found) begin
        total += flops;
        if (inverted)
          $display("chain %0d: %0d flops, inverting", chain, flops);
        else
          $display("chain %0d: %0d flops, non-inverting", chain, flops);
        // Compare with the length and polarity that scan stitching lists for the chain
        if (!$value$plusargs($sformatf("expect_%0d=%%d", chain), expected_length)
            || !$value$plusargs($sformatf("expect_inverted_%0d=%%d", chain), expected_inverted)) begin
          failures++;
          $display("FAIL chain %0d: no listed length or polarity (+expect_%0d, +expect_inverted_%0d)",
                   chain, chain, chain);
        end else if (flops != expected_length || inverted != expected_inverted[0]) begin
          failures++;
          measured_polarity = inverted ? "inverting" : "non-inverting";
          listed_polarity = expected_inverted[0] ? "inverting" : "non-inverting";
          $display("FAIL chain %0d: %0d flops, %0s measured; %0d flops, %0s listed", chain, flops,
                   measured_polarity, expected_length, listed_polarity);
        end
      end else begin
        failures++;
        $display("FAIL chain %0d: the pattern never reached scan_out[%0d] within %0d cycles", chain, chain, max_length);
      end
    end

    $display("FIGURE scan_flops %0d", total);
    $display("scan shift: %0d passed, %0d failed", CHAINS + 1 - failures, failures);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
