module vfu_skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit CLEAR_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             skid_valid
);

  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             head_open;
  logic             head_fill;
  logic             skid_fill;
  logic             skid_valid_next;
  logic             head_clock;
  logic             head_enable;
  logic             head_clear;
  logic             skid_clock;

  // in_ready is a register, so the source sees no logic of this side
  assign in_fire = in_valid & in_ready;
  assign head_open = ~out_valid | out_ready;
  assign head_fill = skid_valid | in_fire;
  assign skid_fill = in_fire & ~head_open;
  assign skid_valid_next = skid_fill | (skid_valid & ~head_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_open) begin
        out_valid <= head_fill;
      end
      skid_valid <= skid_valid_next;
      in_ready <= enable & ~skid_valid_next;
    end
  end

  // data registers
  // a port whose data must read 0 after reset opens its gate for the reset
  assign head_clear = CLEAR_DATA & ~rst_n;
  assign head_enable = head_fill | head_clear;

  vfu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_clear) begin
      out_data <= '0;
    end else if (head_open) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  vfu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_fire),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (!head_open) begin
      skid_data <= in_data;
    end
  end

endmodule
