// Retirement map

module urn_retire_map (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [3:0]   retire_valid,
  input  logic [23:0]  retire_dst_arch,
  input  logic [27:0]  retire_dst_tag,
  output logic [3:0]   free_valid,
  output logic [27:0]  free_tag,
  output logic [3:0]   free_fp,
  output logic         parity_error,
  input  logic [1:0]   stream_index,
  output logic [127:0] stream_entry,
  input  logic         rebuild_valid,
  input  logic [1:0]   rebuild_index,
  input  logic [127:0] rebuild_entry,
  input  logic         inject_parity,
  input  logic [5:0]   inject_index
);

  logic [7:0] entry [64];
  logic [5:0] lane_arch [4];
  logic [6:0] lane_tag [4];

  // split the lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_arch[l] = retire_dst_arch[6*l +: 6];
    assign lane_tag[l] = retire_dst_tag[7*l +: 7];
  end

  // compare each lane with the earlier lanes
  logic same_0_1;
  logic same_0_2;
  logic same_1_2;
  logic same_0_3;
  logic same_1_3;
  logic same_2_3;

  assign same_0_1 = retire_valid[0] && lane_arch[0] == lane_arch[1];
  assign same_0_2 = retire_valid[0] && lane_arch[0] == lane_arch[2];
  assign same_1_2 = retire_valid[1] && lane_arch[1] == lane_arch[2];
  assign same_0_3 = retire_valid[0] && lane_arch[0] == lane_arch[3];
  assign same_1_3 = retire_valid[1] && lane_arch[1] == lane_arch[3];
  assign same_2_3 = retire_valid[2] && lane_arch[2] == lane_arch[3];

  // read the stored entries
  logic [7:0] stored [4];

  for (genvar l = 0; l < 4; l++) begin : g_read
    assign stored[l] = entry[lane_arch[l]];
  end

  // take the previous tag from the youngest earlier lane on the same register
  logic [6:0] previous_tag [4];
  logic [3:0] read_from_map;

  assign previous_tag[0] = stored[0][6:0];
  assign previous_tag[1] = same_0_1 ? lane_tag[0] : stored[1][6:0];
  assign previous_tag[2] = same_1_2 ? lane_tag[1] : same_0_2 ? lane_tag[0] : stored[2][6:0];
  assign previous_tag[3] = same_2_3 ? lane_tag[2] : same_1_3 ? lane_tag[1] : same_0_3 ? lane_tag[0] : stored[3][6:0];

  assign read_from_map[0] = 1'b1;
  assign read_from_map[1] = !same_0_1;
  assign read_from_map[2] = !(same_0_2 || same_1_2);
  assign read_from_map[3] = !(same_0_3 || same_1_3 || same_2_3);

  // check parity of the entries read for freeing
  logic [3:0] lane_bad;

  for (genvar l = 0; l < 4; l++) begin : g_check
    assign lane_bad[l] = retire_valid[l] && read_from_map[l] && (^stored[l]);
  end

  // check parity of arriving rebuild entries
  logic [15:0] rebuild_bad;

  for (genvar j = 0; j < 16; j++) begin : g_rebuild_check
    assign rebuild_bad[j] = ^rebuild_entry[8*j +: 8];
  end

  // update the entries
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic       entry_clk;
    logic [3:0] lane_hit;
    logic       retire_hit;
    logic       rebuild_hit;
    logic       inject_hit;
    logic [6:0] retire_tag;
    logic [7:0] entry_written;
    logic [7:0] entry_next;
    logic [7:0] entry_q;

    // take the last lane that writes this register
    for (genvar l = 0; l < 4; l++) begin : g_hit
      assign lane_hit[l] = retire_valid[l] && lane_arch[l] == 6'(i);
    end

    assign retire_hit = |lane_hit;
    assign retire_tag = lane_hit[3] ? lane_tag[3] : lane_hit[2] ? lane_tag[2] : lane_hit[1] ? lane_tag[1] : lane_tag[0];
    assign rebuild_hit = rebuild_valid && rebuild_index == 2'(i / 16);
    assign inject_hit = inject_parity && inject_index == 6'(i);

    assign entry_written = rebuild_hit ? rebuild_entry[8*(i%16) +: 8] : retire_hit ? {^retire_tag, retire_tag} : entry_q;
    assign entry_next = entry_written ^ {inject_hit, 7'd0};

    // Reset goes through the gate enable because the bank has no other clock.
    urn_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst || retire_hit || rebuild_hit || inject_hit),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // Reset the parity bit through a gate that synthesis keeps apart. The injected flip puts the bit's own state
    // into its next state in both polarities, and a reset merged into that logic reads as unknown in four-state
    // simulation.
    localparam logic [7:0] RESET_VALUE = {^7'(i % 32), 7'(i % 32)};
    logic parity_d;

    if (RESET_VALUE[7]) begin : g_parity_set
      urn_reset_set u_parity_reset (
        .rst (rst),
        .d   (entry_next[7]),
        .q   (parity_d)
      );
    end else begin : g_parity_clear
      urn_reset_clear u_parity_reset (
        .rst (rst),
        .d   (entry_next[7]),
        .q   (parity_d)
      );
    end

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q[6:0] <= RESET_VALUE[6:0];
      end else begin
        entry_q[6:0] <= entry_next[6:0];
      end
      entry_q[7] <= parity_d;
    end

    assign entry[i] = entry_q;
  end

  // register the freed tags
  logic free_clk;

  urn_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (|retire_valid),
    .test_enable (test_enable),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    for (int l = 0; l < 4; l++) begin
      free_tag[7*l +: 7] <= previous_tag[l];
      free_fp[l] <= lane_arch[l][5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 4'd0;
      parity_error <= 1'b0;
    end else begin
      free_valid <= retire_valid;
      parity_error <= (|lane_bad) || (rebuild_valid && (|rebuild_bad));
    end
  end

  // select one quarter for the stream
  for (genvar j = 0; j < 16; j++) begin : g_stream
    assign stream_entry[8*j +: 8] = entry[{stream_index, 4'(j)}];
  end

endmodule
