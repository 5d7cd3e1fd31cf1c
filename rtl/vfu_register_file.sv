module vfu_register_file
  import vfu_pkg::*;
#(
  parameter int ENTRIES = VFU_ENTRIES
) (
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic                     load_valid,
  input  logic [ENTRY_WIDTH-1:0]   load_entry,
  input  logic [VECTOR_WIDTH-1:0]  load_data,

  input  logic [ENTRIES-1:0]       writeback_select,
  input  logic [VECTOR_WIDTH-1:0]  writeback_data,

  input  logic [ENTRIES-1:0]       read_select_a,
  input  logic [ENTRIES-1:0]       read_select_b,
  input  logic [ENTRIES-1:0]       read_select_c,
  output logic [VECTOR_WIDTH-1:0]  read_data_a,
  output logic [VECTOR_WIDTH-1:0]  read_data_b,
  output logic [VECTOR_WIDTH-1:0]  read_data_c
);

  logic [ENTRIES-1:0][VECTOR_WIDTH-1:0] stored;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                    load_hit;
    logic                    write_enable;
    logic                    entry_clock;
    logic [VECTOR_WIDTH-1:0] write_data;
    logic [VECTOR_WIDTH-1:0] value;

    // write-back wins over a load to the same entry
    assign load_hit = load_valid & (load_entry == ENTRY_WIDTH'(e));
    assign write_enable = load_hit | writeback_select[e];
    assign write_data = writeback_select[e] ? writeback_data : load_data;

    vfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign stored[e] = value;
  end

  // one-hot read ports
  always_comb begin
    read_data_a = '0;
    read_data_b = '0;
    read_data_c = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data_a = read_data_a | (stored[e] & {VECTOR_WIDTH{read_select_a[e]}});
      read_data_b = read_data_b | (stored[e] & {VECTOR_WIDTH{read_select_b[e]}});
      read_data_c = read_data_c | (stored[e] & {VECTOR_WIDTH{read_select_c[e]}});
    end
  end

endmodule
