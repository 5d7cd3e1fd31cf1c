module vfu_snapshot
  import vfu_pkg::*;
  import vfu_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      op_accepted,
  input  logic                      beat_taken,
  input  logic                      op_error,
  input  logic                      tag_error,

  input  logic                      ring_pause,
  output logic                      pause,
  input  logic                      snap_request,
  output logic                      snap_acknowledge,
  output logic [SNAPSHOT_BITS-1:0]  snapshot
);

  // crossings from the ring
  logic request_synced;

  vfu_sync u_pause_sync (
    .clk (clk),
    .d   (ring_pause),
    .q   (pause)
  );

  vfu_sync u_request_sync (
    .clk (clk),
    .d   (snap_request),
    .q   (request_synced)
  );

  // counters since the core reset; events are registered first
  logic                      accepted_event;
  logic                      op_error_event;
  logic                      tag_error_event;
  logic [COUNTER_BITS-1:0]   ops;
  logic [COUNTER_BITS-1:0]   beats;
  logic [ERROR_BITS-1:0]     errors;
  logic [ERROR_BITS:0]       errors_sum;

  assign errors_sum = {1'b0, errors} + (ERROR_BITS + 1)'(op_error_event) + (ERROR_BITS + 1)'(tag_error_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_event <= 1'b0;
      op_error_event <= 1'b0;
      tag_error_event <= 1'b0;
      ops <= '0;
      beats <= '0;
      errors <= '0;
    end else begin
      accepted_event <= op_accepted;
      op_error_event <= op_error;
      tag_error_event <= tag_error;
      ops <= ops + COUNTER_BITS'(accepted_event);
      beats <= beats + COUNTER_BITS'(beat_taken);
      errors <= errors_sum[ERROR_BITS] ? '1 : errors_sum[ERROR_BITS-1:0];
    end
  end

  // holding register, stable from the acknowledge toggle until the next request
  logic copy;
  logic snapshot_clock;

  assign copy = request_synced != snap_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_acknowledge <= 1'b0;
    end else begin
      snap_acknowledge <= request_synced;
    end
  end

  vfu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (copy | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= {errors, beats, ops};
    end
  end

endmodule
