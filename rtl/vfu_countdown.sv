module vfu_countdown #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output logic             busy
);

  // load comes in the cycle after the issue and sets the count of that cycle, which must be at
  // least 1, so the issue decision itself drives none of these registers
  logic [WIDTH-1:0] count;
  logic             counting;
  logic [WIDTH-1:0] current;

  assign current = load ? value : count;
  assign busy = load | counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      counting <= 1'b0;
    end else if (busy) begin
      count <= current - 1'b1;
      counting <= current != WIDTH'(1);
    end
  end

endmodule
