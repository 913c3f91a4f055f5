// Lockstep compare

module urn_compare #(
  parameter int WIDTH = 158
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             mask,
  input  logic [WIDTH-1:0] main_vector,
  input  logic [WIDTH-1:0] checker_vector,
  input  logic             inject,
  input  logic [7:0]       inject_index,
  output logic             mismatch
);

  // Bit 0 is dispatch valid, the top three bits are decode_ready and the two parity flags, and
  // the group fields in between are compared only while either side shows a group, because an
  // empty entry keeps stale data that a recovery can leave different in the two copies.
  localparam int FIELDS = WIDTH - 4;

  logic [WIDTH-1:0] main_early;
  logic [WIDTH-1:0] main_late;
  logic             group_shown;
  logic [WIDTH-1:0] unequal;
  logic [WIDTH-1:0] difference;
  logic [WIDTH-1:0] flip;

  // delay the main copy by two cycles
  always_ff @(posedge clk) begin
    main_early[FIELDS:1] <= main_vector[FIELDS:1];
    main_late[FIELDS:1] <= main_early[FIELDS:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_early[0] <= 1'b0;
      main_early[WIDTH-1:FIELDS+1] <= '0;
      main_late[0] <= 1'b0;
      main_late[WIDTH-1:FIELDS+1] <= '0;
    end else begin
      main_early[0] <= main_vector[0];
      main_early[WIDTH-1:FIELDS+1] <= main_vector[WIDTH-1:FIELDS+1];
      main_late[0] <= main_early[0];
      main_late[WIDTH-1:FIELDS+1] <= main_early[WIDTH-1:FIELDS+1];
    end
  end

  // compare beside the checker
  assign group_shown = main_late[0] | checker_vector[0];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      flip[i] = inject && (inject_index == 8'(i));
    end
  end

  assign unequal = main_late ^ checker_vector;
  assign difference[0] = unequal[0] ^ flip[0];
  assign difference[FIELDS:1] = (unequal[FIELDS:1] & {FIELDS{group_shown}}) ^ flip[FIELDS:1];
  assign difference[WIDTH-1:FIELDS+1] = unequal[WIDTH-1:FIELDS+1] ^ flip[WIDTH-1:FIELDS+1];

  // register the reduction
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= ~mask & (|difference);
    end
  end

endmodule
