module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];

  integer word;

  // a write replaces the word; the content starts unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (^addr_in === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= 128'bx;
        end
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // unknown enables may have written any word
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= 128'bx;
      end
    end
  end

  // read data is unknown after a cycle without a read
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
