module vfu_op_buffer
  import vfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 enable,

  input  logic                 op_valid,
  input  logic [OP_WIDTH-1:0]  op_data,
  output logic                 op_ready,

  output logic                 head_valid,
  output logic [OP_WIDTH-1:0]  head_op,
  input  logic                 pop
);

  // two entries that stay in place, so the issue decision steers pointers and not the op
  logic [OP_WIDTH-1:0]  entry_data [2];
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 accept;
  logic                 taken;

  assign accept = op_valid & op_ready;
  assign taken = head_valid & pop;
  assign count_next = count + 2'(accept) - 2'(taken);
  assign head_op = entry_data[read_pointer];

  // op_ready and head_valid are registers of their own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      head_valid <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ taken;
      count <= count_next;
      head_valid <= count_next != '0;
      op_ready <= enable & (count_next != 2'd2);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic                 entry_clock;
    logic [OP_WIDTH-1:0]  data;

    vfu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer == 1'(slot))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= op_data;
    end

    assign entry_data[slot] = data;
  end

endmodule
