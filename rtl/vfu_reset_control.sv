module vfu_reset_control
  import vfu_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic spine_done,
  output logic core_rst_n,
  output logic accept_enable,
  output logic core_active,
  output logic ring_reset_n
);

  localparam int HOLD_BITS = $clog2(RESET_HOLD_CYCLES);

  // synchronisers, kept out of the scan chains
  logic core_synced_n;

  vfu_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_synced_n)
  );

  vfu_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  // the core stays in reset for RESET_HOLD_CYCLES after the synchroniser releases it, longer than
  // the spine and the tile pipeline, so every tile has cleared its results before the top restarts
  logic [HOLD_BITS-1:0] hold_count;

  always_ff @(posedge clk) begin
    if (!core_synced_n) begin
      hold_count <= '0;
      core_rst_n <= 1'b0;
    end else if (!core_rst_n) begin
      hold_count <= hold_count + 1'b1;
      core_rst_n <= hold_count == HOLD_BITS'(RESET_HOLD_CYCLES - 1);
    end
  end

  // the ports open once the released reset has reached the last spine stage
  assign accept_enable = core_rst_n & spine_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= spine_done;
    end
  end

endmodule
