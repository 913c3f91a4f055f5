// Register port, reg_clk side

module urn_reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        write,
  output logic [3:0]  address,
  output logic [31:0] write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  logic       req_pin;
  logic       ack_seen;
  logic [1:0] settle;
  logic       launch;
  logic       done;
  logic       command_clk;
  logic       read_clk;

  // capture the request pin
  always_ff @(posedge clk) begin
    if (rst) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  // Follow the command pins while the port is idle and freeze them from the launch until the
  // master has seen its acknowledge, so the core side samples a stable word.
  urn_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (~request & ~reg_ack),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // synchronize the core acknowledge
  // Like the request synchronizer, it is not reset, so that a port reset still sees an
  // acknowledge that the core side has not yet dropped.
  urn_sync u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // Hold off two cycles after a reset, because an acknowledge raised just before it may still
  // be in the synchronizer.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // four-phase handshake
  assign launch = req_pin & ~request & ~reg_ack & ~ack_seen & settle[1];
  assign done = request & ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= launch | (request & ~ack_seen);
      reg_ack <= done | (reg_ack & req_pin);
    end
  end

  // capture the read data with the acknowledge
  urn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= core_read_data;
  end

endmodule
