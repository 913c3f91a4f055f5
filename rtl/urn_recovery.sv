// Recovery sequencer and rebuild select

module urn_recovery (
  input  logic         clk,
  input  logic         rst,
  input  logic         mismatch,
  input  logic         main_ckpt_parity_error,
  input  logic         main_retire_parity_error,
  input  logic         checker_ckpt_parity_error,
  input  logic         checker_retire_parity_error,
  input  logic         main_busy,
  input  logic         checker_busy,
  input  logic         main_in_ready,
  input  logic         checker_in_ready,
  input  logic [127:0] main_stream_entry,
  input  logic [127:0] checker_stream_entry,
  output logic         flush_req,
  output logic         flush_next,
  output logic         fault,
  output logic         decode_ready,
  output logic         checker_ready,
  output logic         compare_mask,
  output logic         active,
  output logic         rebuild_start,
  output logic [1:0]   stream_index,
  output logic         rebuild_valid,
  output logic [1:0]   rebuild_index,
  output logic [127:0] rebuild_entry,
  output logic         start_mismatch,
  output logic         start_parity,
  output logic         rebuild_from_checker,
  output logic         last_from_checker
);

  // Steps count from the first flush cycle. The copies stream in steps 5 to 8, and the picked
  // entries reach them in steps 6 to 9.
  localparam logic [3:0] STREAM_FIRST = 4'd5;
  localparam logic [3:0] STREAM_LAST = 4'd8;
  localparam logic [3:0] REPORT_STEP = 4'd9;

  // A parity error from step 7 on can only come from an arriving rebuild entry, and one from an
  // earlier step is a restore or a free of the old state that the stream replaces anyway.
  localparam logic [3:0] ARRIVAL_STEP = 4'd7;

  // Leave room for the error of the last arriving entry before the copies' ready is trusted.
  localparam logic [3:0] FINISH_STEP = 4'd12;

  logic [3:0]  step;
  logic [3:0]  step_next;
  logic        parity_error;
  logic        start;
  logic        restart;
  logic        finish;
  logic        streaming;
  logic        active_next;
  logic        fault_next;
  logic        ready_seen;
  logic        took_checker;
  logic [15:0] main_good;
  logic [15:0] checker_good;
  logic [15:0] use_checker;
  logic [15:0] bad_both;
  logic [127:0] picked;

  // register the copies' parity flags
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= main_ckpt_parity_error | main_retire_parity_error | checker_ckpt_parity_error | checker_retire_parity_error;
    end
  end

  // start, restart and finish
  assign start = ~active & ~fault & (mismatch | parity_error);
  assign restart = active & ~fault & parity_error & (step >= ARRIVAL_STEP);
  assign finish = active & ~fault & ~restart & (step >= FINISH_STEP) & ~main_busy & ~checker_busy;

  assign start_mismatch = start & mismatch;
  assign start_parity = start & parity_error;

  always_comb begin
    if (start) begin
      step_next = 4'd0;
    end else if (restart) begin
      step_next = STREAM_FIRST - 4'd1;
    end else if (active && step != 4'd15) begin
      step_next = step + 4'd1;
    end else begin
      step_next = step;
    end
  end

  assign streaming = active & (step >= STREAM_FIRST) & (step <= STREAM_LAST);
  assign stream_index = step[1:0] - 2'd1;

  // pick each entry by its parity
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      main_good[j] = ~(^main_stream_entry[8*j +: 8]);
      checker_good[j] = ~(^checker_stream_entry[8*j +: 8]);
      use_checker[j] = ~main_good[j] & checker_good[j];
      bad_both[j] = ~main_good[j] & ~checker_good[j];
      picked[8*j +: 8] = main_good[j] ? main_stream_entry[8*j +: 8] : checker_stream_entry[8*j +: 8];
    end
  end

  assign active_next = start | (active & ~finish);
  assign flush_next = start | (flush_req & ~finish);
  assign fault_next = fault | (streaming & (|bad_both));

  // sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b1;
      step <= STREAM_FIRST - 4'd1;
      flush_req <= 1'b0;
      fault <= 1'b0;
      rebuild_start <= 1'b0;
    end else begin
      active <= active_next;
      step <= step_next;
      flush_req <= flush_next;
      fault <= fault_next;
      rebuild_start <= active_next & (step_next == STREAM_FIRST);
    end
  end

  // send the picked quarter one cycle later
  always_ff @(posedge clk) begin
    rebuild_entry <= picked;
    rebuild_index <= stream_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rebuild_valid <= 1'b0;
    end else begin
      rebuild_valid <= streaming;
    end
  end

  // note entries taken from the checker
  always_ff @(posedge clk) begin
    if (rst) begin
      took_checker <= 1'b0;
      last_from_checker <= 1'b0;
    end else begin
      if (streaming) begin
        took_checker <= (|use_checker) | (took_checker & (step != STREAM_FIRST));
      end
      if (active && step == REPORT_STEP) begin
        last_from_checker <= took_checker;
      end
    end
  end

  assign rebuild_from_checker = active & (step == REPORT_STEP) & took_checker;

  // ready toward decode and the compare
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_ready <= 1'b0;
      checker_ready <= 1'b0;
    end else begin
      decode_ready <= main_in_ready & ~active_next & ~fault_next;
      checker_ready <= checker_in_ready & ~active_next & ~fault_next;
    end
  end

  // Keep the compare masked until two cycles after decode_ready rises, because the main side of
  // the compare sees that rise two cycles after the checker side.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_mask <= 1'b1;
      ready_seen <= 1'b0;
    end else begin
      compare_mask <= active_next | fault_next | (compare_mask & ~ready_seen);
      ready_seen <= compare_mask & decode_ready & ~active_next;
    end
  end

endmodule
