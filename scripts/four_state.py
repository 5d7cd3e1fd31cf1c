#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import sys

# control outputs, each checked on the falling edge of its clock once the reset of its domain has acted
CONTROLS = {
    "vfu": {"op_ready": "clk", "smp_ready": "clk", "res_valid": "clk", "res_tag": "clk", "ring_out": "ring_clk"},
    "vfu_tile": {"res_valid": "clk"},
}
MODELS = {"vfu": ["models/fakeram_256x128.v"], "vfu_tile": []}

COMMON = """`timescale 1ns/1ps

module unknown_monitor #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clock,
  input logic             armed,
  input logic [WIDTH-1:0] value
);

  int cycles = 0;
  int unknown = 0;

  always @(negedge clock) begin
    if (armed) begin
      cycles = cycles + 1;
      if ($isunknown(value)) begin
        unknown = unknown + 1;
        if (unknown <= 3)
          $display("unknown %s = %b in cycle %0d", NAME, value, cycles);
      end
    end
  end

  final
    $display("output %s cycles %0d unknown %0d", NAME, cycles, unknown);

endmodule
"""

# op encoding of the interface specification; fields an op does not use are left unknown
OPS = """
  function automatic logic [47:0] fir(int taps, int base, int lcount, int lentry, int lvec);
    logic [47:0] op;
    op = {3'b000, 8'(taps - 1), 8'd0, 4'(base), 1'b1, 1'b1, 5'd3, 4'(lcount), 4'(lentry), 6'(lvec), 4'd15};
    if (lcount == 0)
      op[13:4] = 'x;
    return op;
  endfunction

  function automatic logic [47:0] move(int entry);
    return {3'b010, 16'bx, 4'(entry), 25'bx};
  endfunction
"""

TOP_BENCH = COMMON + """
module four_state_tb;

  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         op_valid = 0;
  logic [47:0]  op_data = 'x;
  logic         smp_valid = 0;
  logic [3:0]   smp_tag = 'x;
  logic [127:0] smp_data = 'x;
  logic         res_ready = 1;
  logic [7:0]   ring_in = 0;
  logic         core_armed = 0;
  logic         ring_armed = 0;
  wire          op_ready;
  wire          smp_ready;
  wire          res_valid;
  wire  [2:0]   res_tag;
  wire  [127:0] res_data;
  wire  [7:0]   ring_out;
  wire  [7:0]   scan_out;

  always #0.4715 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  vfu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .op_valid   (op_valid),
    .op_data    (op_data),
    .op_ready   (op_ready),
    .smp_valid  (smp_valid),
    .smp_tag    (smp_tag),
    .smp_data   (smp_data),
    .smp_ready  (smp_ready),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_in    (8'bx),
    .scan_out   (scan_out)
  );

  unknown_monitor #(.NAME("op_ready")) u_op_ready (.clock(clk), .armed(core_armed), .value(op_ready));
  unknown_monitor #(.NAME("smp_ready")) u_smp_ready (.clock(clk), .armed(core_armed), .value(smp_ready));
  unknown_monitor #(.NAME("res_valid")) u_res_valid (.clock(clk), .armed(core_armed), .value(res_valid));
  unknown_monitor #(.NAME("res_tag"), .WIDTH(3)) u_res_tag (.clock(clk), .armed(core_armed), .value(res_tag));
  unknown_monitor #(.NAME("ring_out"), .WIDTH(8)) u_ring_out (.clock(ring_clk), .armed(ring_armed), .value(ring_out));

  int accepted = 0;
  int beats = 0;

  always @(posedge clk) begin
    if (op_valid && op_ready === 1'b1)
      accepted = accepted + 1;
    if (res_valid === 1'b1 && res_ready)
      beats = beats + 1;
  end

  final
    $display("activity ops %0d beats %0d", accepted, beats);
""" + OPS + """
  task automatic send_op(logic [47:0] op);
    @(negedge clk);
    op_valid = 1;
    op_data = op;
    do @(posedge clk); while (!op_ready);
    @(negedge clk);
    op_valid = 0;
    op_data = 'x;
  endtask

  task automatic send_beat(logic [3:0] tag);
    @(negedge clk);
    smp_valid = 1;
    smp_tag = tag;
    do @(posedge clk); while (!smp_ready);
    @(negedge clk);
    smp_valid = 0;
    smp_tag = 'x;
  endtask

  task automatic send_frame(logic [7:0] header, logic [7:0] address, logic [7:0] data);
    @(negedge ring_clk);
    ring_in = header;
    @(negedge ring_clk);
    ring_in = address;
    @(negedge ring_clk);
    ring_in = data;
    @(negedge ring_clk);
    ring_in = 0;
  endtask

  // the ready outputs are defined from the fourth edge that samples the reset, ring_out from the third
  initial begin
    repeat (4) @(posedge clk);
    core_armed = 1;
  end

  initial begin
    repeat (3) @(posedge ring_clk);
    ring_armed = 1;
  end

  initial begin
    #60;
    rst_n = 1;
    ring_rst_n = 1;
    repeat (30) @(posedge clk);

    fork
      for (int vector = 0; vector < 2; vector++)
        for (int tile = 0; tile < 8; tile++)
          send_beat(4'(tile));
      send_frame(8'h80, 8'h00, 8'h00);
    join
    send_op({3'b011, 8'd7, 8'd0, 29'bx});
    repeat (8)
      send_beat(4'd8);

    send_op(fir(8, 0, 1, 0, 0));
    send_op(move(1));
    send_op(fir(8, 1, 1, 1, 1));
    send_op({3'b111, 45'bx});
    fork
      send_frame(8'hc0, 8'h02, 8'h02);
      begin
        @(negedge clk);
        res_ready = 0;
        repeat (40) @(negedge clk);
        res_ready = 1;
      end
    join
    send_op({3'b100, 45'bx});
    send_frame(8'h80, 8'h03, 8'h00);
    repeat (60) @(posedge clk);

    // core reset alone in mid-traffic, then the ring reset alone
    send_op(fir(16, 2, 0, 0, 0));
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (40) @(posedge clk);
    send_op(move(0));
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1;
    send_frame(8'h80, 8'h00, 8'h00);
    repeat (60) @(posedge clk);
    $display("four-state run done");
    $finish;
  end

  initial begin
    #20000;
    $display("four-state run timed out");
    $finish;
  end

endmodule
"""

TILE_BENCH = COMMON + """
module four_state_tb;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         op_valid = 0;
  logic [47:0]  op_data = 'x;
  logic         smp_valid = 0;
  logic [3:0]   smp_entry = 'x;
  logic         armed = 0;
  wire          res_valid;
  wire  [127:0] res_data;
  wire  [3:0]   scan_out;

  always #0.4715 clk = ~clk;

  vfu_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_data   (op_data),
    .coef_data (16'bx),
    .smp_valid (smp_valid),
    .smp_entry (smp_entry),
    .smp_data  (128'bx),
    .res_valid (res_valid),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .scan_in   (4'bx),
    .scan_out  (scan_out)
  );

  unknown_monitor #(.NAME("res_valid")) u_res_valid (.clock(clk), .armed(armed), .value(res_valid));

  int beats = 0;

  always @(posedge clk)
    if (res_valid === 1'b1)
      beats = beats + 1;

  final
    $display("activity beats %0d", beats);
""" + OPS + """
  task automatic send_op(logic [47:0] op, int gap);
    @(negedge clk);
    op_valid = 1;
    op_data = op;
    @(negedge clk);
    op_valid = 0;
    op_data = 'x;
    repeat (gap - 1) @(negedge clk);
  endtask

  // the tile's reset is synchronous: res_valid is defined from the first edge that samples it
  initial begin
    @(posedge clk);
    @(negedge clk);
    armed = 1;
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1;
    for (int entry = 0; entry < 4; entry++) begin
      @(negedge clk);
      smp_valid = 1;
      smp_entry = 4'(entry);
    end
    @(negedge clk);
    smp_valid = 0;
    smp_entry = 'x;

    // the top's spine also passes the ops that the tile ignores
    send_op({3'b011, 45'bx}, 1);
    send_op(fir(8, 0, 0, 0, 0), 8);
    send_op(move(2), 1);
    send_op(fir(16, 1, 0, 0, 0), 16);
    send_op({3'b100, 45'bx}, 1);
    send_op(fir(9, 2, 0, 0, 0), 9);
    repeat (20) @(negedge clk);

    // reset in mid-operation, held as long as the top holds it
    send_op(fir(24, 0, 0, 0, 0), 6);
    rst_n = 0;
    repeat (13) @(negedge clk);
    rst_n = 1;
    send_op(fir(8, 3, 0, 0, 0), 8);
    repeat (30) @(negedge clk);
    $display("four-state run done");
    $finish;
  end

endmodule
"""


def prepare(arguments):
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    files = json.load(open(arguments.design))["files"]
    bench = os.path.join(arguments.out, "four_state_tb.sv")
    with open(bench, "w") as text:
        text.write(TOP_BENCH if arguments.level == "vfu" else TILE_BENCH)
    with open(os.path.join(arguments.out, "sources.f"), "w") as sources:
        sources.write("\n".join(files + [arguments.icg_model] + MODELS[arguments.level] + [bench]) + "\n")
    print(f"four_state {arguments.level}: bench and file list in {arguments.out}")
    return 0


def judge(arguments):
    text = open(arguments.log).read()
    failed = 0
    for name, clock in CONTROLS[arguments.level].items():
        match = re.search(rf"^output {name} cycles (\d+) unknown (\d+)$", text, re.M)
        if not match:
            print(f"FAIL  {name:10s} no result in {arguments.log}")
            failed += 1
            continue
        cycles, unknown = int(match.group(1)), int(match.group(2))
        good = cycles > 0 and unknown == 0
        first = re.search(rf"^unknown {name} = \S+ in cycle (\d+)", text, re.M)
        print(f"{'pass' if good else 'FAIL'}  {name:10s} unknown in {unknown} of {cycles} {clock} cycles after reset"
              + (f", first in cycle {first.group(1)}" if first else ""))
        failed += not good
    activity = re.search(r"^activity (.*beats (\d+))$", text, re.M)
    good = bool(activity) and int(activity.group(2)) > 0
    print(f"{'pass' if good else 'FAIL'}  activity   {activity.group(1) if activity else 'none reported'}, some results due")
    failed += not good
    if "four-state run done" not in text:
        print("FAIL  run        the stimulus did not finish")
        failed += 1
    print(f"four_state {arguments.level}: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of a level's RTL: no control output unknown after reset")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", required=True, choices=sorted(CONTROLS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", help="designs/LEVEL.json")
    parser.add_argument("--icg-model", default="tb/models/ICGx1_ASAP7_75t_L.v")
    parser.add_argument("--log", help="simulation log, for judge")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else judge(arguments)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  input      {type(error).__name__}: {error}")
        print(f"four_state {arguments.level}: failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
