// Core-side registers

module urn_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        request,
  input  logic        write,
  input  logic [3:0]  address,
  input  logic [31:0] write_data,
  output logic        ack,
  output logic [31:0] read_data,
  input  logic        fault,
  input  logic        recovery_busy,
  input  logic        last_from_checker,
  input  logic        start_mismatch,
  input  logic        start_parity,
  input  logic        rebuild_from_checker,
  input  logic        compare_mask,
  input  logic        group_moving,
  output logic        lockstep_enable,
  output logic        inject_input,
  output logic        inject_output,
  output logic [7:0]  inject_index,
  output logic        inject_main_retire,
  output logic        inject_checker_retire,
  output logic        inject_main_ckpt,
  output logic        inject_checker_ckpt
);

  localparam logic [3:0] ADDR_CTRL = 4'h0;
  localparam logic [3:0] ADDR_INJECT = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_MISMATCH = 4'h3;
  localparam logic [3:0] ADDR_SOURCE = 4'h4;
  localparam logic [3:0] ADDR_PARITY = 4'h5;

  logic        request_seen;
  logic        serve;
  logic        write_ctrl;
  logic        write_inject;
  logic [31:0] register_value;
  logic        inject_pending;
  logic [2:0]  inject_target;
  logic        compare_live;
  logic        apply;
  logic        inject_clk;
  logic [15:0] mismatch_count;
  logic [15:0] source_count;
  logic [15:0] parity_count;
  logic        read_clk;

  // Bits 30:11 of a write are not defined in any register.
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] unused_write_data;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_write_data = write_data[30:11];

  // synchronize the request
  // The synchronizer stays out of the core reset, so that a core reset can't fake a falling
  // request and clear an acknowledge that is still crossing to reg_clk.
  urn_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // serve one access per request
  assign serve = request_seen & ~ack & ~rst;
  assign write_ctrl = serve & write & (address == ADDR_CTRL);
  assign write_inject = serve & write & (address == ADDR_INJECT);

  // The acknowledge and read data have no reset. They clear or change only after the request
  // falls, so a core reset in mid-handshake leaves the captured word intact.
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      ack <= 1'b0;
    end else if (serve) begin
      ack <= 1'b1;
    end
  end

  urn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (serve),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= register_value;
  end

  // lockstep enable
  always_ff @(posedge clk) begin
    if (rst) begin
      lockstep_enable <= 1'b1;
    end else if (write_ctrl) begin
      lockstep_enable <= write_data[0];
    end
  end

  // injection target and index
  urn_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (write_inject | rst),
    .test_enable (test_enable),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (rst) begin
      inject_target <= 3'd0;
      inject_index <= 8'd0;
    end else begin
      inject_target <= write_data[10:8];
      inject_index <= write_data[7:0];
    end
  end

  // Bit and output injections wait for a live compare. Parity injections wait only for the end
  // of a recovery or reset, so that they also work with lockstep disabled.
  assign compare_live = ~compare_mask & lockstep_enable;

  always_comb begin
    case (inject_target)
      3'd0: apply = inject_pending & compare_live & group_moving;
      3'd1: apply = inject_pending & compare_live;
      default: apply = inject_pending & ~compare_mask;
    endcase
  end

  assign inject_input = apply & (inject_target == 3'd0);
  assign inject_output = apply & (inject_target == 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_pending <= 1'b0;
      inject_main_retire <= 1'b0;
      inject_checker_retire <= 1'b0;
      inject_main_ckpt <= 1'b0;
      inject_checker_ckpt <= 1'b0;
    end else begin
      inject_pending <= write_inject ? write_data[31] : (inject_pending & ~apply);
      inject_main_retire <= apply & (inject_target == 3'd2);
      inject_checker_retire <= apply & (inject_target == 3'd3);
      inject_main_ckpt <= apply & (inject_target == 3'd4);
      inject_checker_ckpt <= apply & (inject_target == 3'd5);
    end
  end

  // divergence counters
  urn_event_counter u_mismatch_count (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .clear       (serve & write & (address == ADDR_MISMATCH)),
    .increment   (start_mismatch),
    .count       (mismatch_count)
  );

  urn_event_counter u_source_count (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .clear       (serve & write & (address == ADDR_SOURCE)),
    .increment   (rebuild_from_checker),
    .count       (source_count)
  );

  urn_event_counter u_parity_count (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .clear       (serve & write & (address == ADDR_PARITY)),
    .increment   (start_parity),
    .count       (parity_count)
  );

  // read mux
  always_comb begin
    case (address)
      ADDR_CTRL: register_value = {31'd0, lockstep_enable};
      ADDR_INJECT: register_value = {inject_pending, 20'd0, inject_target, inject_index};
      ADDR_STATUS: register_value = {28'd0, last_from_checker, inject_pending, recovery_busy, fault};
      ADDR_MISMATCH: register_value = {16'd0, mismatch_count};
      ADDR_SOURCE: register_value = {16'd0, source_count};
      ADDR_PARITY: register_value = {16'd0, parity_count};
      default: register_value = 32'd0;
    endcase
  end

endmodule
