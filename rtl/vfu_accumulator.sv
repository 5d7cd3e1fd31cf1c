module vfu_accumulator
  import vfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [1:0]                    bank_write,
  input  logic [1:0]                    bank_hold,
  input  logic [2*SAMPLE_WIDTH-1:0]     product,
  input  logic                          drain_bank,
  output logic [ACCUMULATOR_WIDTH-1:0]  drained
);

  logic [ACCUMULATOR_WIDTH-1:0] bank_value [2];
  logic [ACCUMULATOR_WIDTH-1:0] addend;
  logic [ACCUMULATOR_WIDTH-1:0] sum;

  // bank select and clear in one and-or: a restart holds neither bank
  assign addend = ({ACCUMULATOR_WIDTH{bank_hold[0]}} & bank_value[0])
                | ({ACCUMULATOR_WIDTH{bank_hold[1]}} & bank_value[1]);
  assign sum = addend + ACCUMULATOR_WIDTH'($signed(product));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                         bank_clock;
    logic [ACCUMULATOR_WIDTH-1:0] value;

    vfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gated_clock (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      value <= sum;
    end

    assign bank_value[b] = value;
  end

  assign drained = drain_bank ? bank_value[1] : bank_value[0];

endmodule
