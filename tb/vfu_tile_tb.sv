`timescale 1ns/1ps

module vfu_tile_tb;

  localparam int DEPTH = 16384;
  localparam int WINDOWS = 16;
  localparam int REPORTED = 20;
  localparam int START = -16;

  localparam logic [3:0] KIND_COEF = 4'd1;
  localparam logic [3:0] KIND_OP = 4'd2;
  localparam logic [3:0] KIND_LOAD = 4'd3;
  localparam logic [3:0] KIND_RESET = 4'd4;
  localparam logic [3:0] KIND_EXPECT = 4'd5;
  localparam logic [3:0] KIND_WINDOW = 4'd6;
  localparam logic [3:0] KIND_REWRITE = 4'd7;
  localparam logic [3:0] KIND_END = 4'd15;

  logic clk;
  logic rst_n;
  logic op_valid;
  logic [47:0] op_data;
  logic [15:0] coef_data;
  logic smp_valid;
  logic [3:0] smp_entry;
  logic [127:0] smp_data;
  logic res_valid;
  logic [127:0] res_data;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  vfu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .coef_data(coef_data),
    .smp_valid(smp_valid),
    .smp_entry(smp_entry),
    .smp_data(smp_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [211:0] records [DEPTH];
  logic [15:0] coefficients [256];

  string test;
  string path;
  real period_ns;
  real high_ns;
  real low_ns;
  bit loaded;
  int count;
  int end_cycle;
  int errors = 0;

  // clock from +period_ns, split so that the two halves add up exactly
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  function automatic logic [3:0] kind_of(int index);
    return records[index][211:208];
  endfunction

  function automatic int cycle_of(int index);
    return int'(signed'(records[index][207:176]));
  endfunction

  function automatic int aux_of(int index);
    return int'(records[index][175:144]);
  endfunction

  function automatic int extra_of(int index);
    return int'(records[index][143:128]);
  endfunction

  // coefficient word of tap j, the top's address rule of the FIR section
  function automatic int word_of(logic [2:0] opcode, int cbase, int taps, int tap);
    int pairs;
    int partial;
    int pair;
    int offset;
    pairs = (taps + 7) / 8;
    partial = taps - 8 * (pairs - 1);
    if (tap < partial) begin
      pair = 0;
      offset = tap;
    end else begin
      pair = 1 + (tap - partial) / 8;
      offset = (tap - partial) % 8;
    end
    if (opcode == 3'b000) begin
      word_of = (cbase + tap) % 256;
    end else begin
      word_of = (cbase + 8 * (pairs - 1 - pair) + offset) % 256;
    end
  endfunction

  // run state
  int cycle;
  int stimulus;
  int awaited;
  int reset_low;
  int reset_high;
  bit tap_active;
  int tap_start;
  int tap_taps;
  int tap_cbase;
  logic [2:0] tap_opcode;
  int window_first [WINDOWS];
  int window_last [WINDOWS];
  int windows;
  longint window_macs [WINDOWS];
  int window_seen_first [WINDOWS];
  int window_seen_last [WINDOWS];
  longint pending_taps = 0;
  int latency_worst = -1000;
  int results_seen = 0;

  // taps of the chain that each drain closes, in result order
  longint chains [$];

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= REPORTED) begin
      $display("ERROR test=%s cycle %0d: %s", test, cycle, text);
    end
  endtask

  // the checks nest instead of returning early: Verilator lost a counter updated past an early return
  task automatic check_outputs();
    bit expected;
    bit missed;
    int index;
    longint chain;
    while (awaited < count && kind_of(awaited) != KIND_EXPECT && kind_of(awaited) != KIND_END) begin
      awaited++;
    end
    missed = awaited < count && kind_of(awaited) == KIND_EXPECT && cycle_of(awaited) < cycle;
    if (missed) begin
      report($sformatf("result of the op in cycle %0d was due in cycle %0d and never came", aux_of(awaited),
                       cycle_of(awaited)));
      awaited++;
    end
    expected = !missed && awaited < count && kind_of(awaited) == KIND_EXPECT && cycle_of(awaited) == cycle;

    if (!missed && res_valid !== expected) begin
      if (expected) begin
        report($sformatf("res_valid is %b, the result of the op in cycle %0d (T = %0d) is due", res_valid,
                         aux_of(awaited), extra_of(awaited)));
      end else begin
        report($sformatf("res_valid is %b with no result due (res_data %h)", res_valid, res_data));
      end
    end
    if (!missed && !expected && res_data !== '0) begin
      report($sformatf("res_data is %h with no result", res_data));
    end

    if (expected) begin
      index = awaited;
      awaited++;
      chain = 0;
      if (extra_of(index) != 0 && chains.size() > 0) begin
        chain = chains.pop_front();
      end
      if (res_data !== records[index][127:0]) begin
        report($sformatf("op in cycle %0d (T = %0d): res_data %h, expected %h", aux_of(index), extra_of(index),
                         res_data, records[index][127:0]));
      end
      if (res_valid === 1'b1) begin
        results_seen = results_seen + 1;
      end
      if (res_valid === 1'b1 && extra_of(index) != 0) begin
        if (cycle - aux_of(index) - extra_of(index) > latency_worst) begin
          latency_worst = cycle - aux_of(index) - extra_of(index);
        end
        for (int w = 0; w < windows; w++) begin
          if (cycle >= window_first[w] && cycle <= window_last[w]) begin
            if (window_seen_first[w] < 0) begin
              window_seen_first[w] = cycle;
            end else begin
              window_macs[w] += 8 * chain;
            end
            window_seen_last[w] = cycle;
          end
        end
      end
    end
  endtask

  task automatic drive_inputs();
    logic [47:0] word;
    int tap;
    rst_n = !(cycle < 0 || (cycle >= reset_low && cycle < reset_high));
    op_valid = 1'b0;
    op_data = 48'({$urandom, $urandom});
    smp_valid = 1'b0;
    smp_entry = 4'($urandom);
    smp_data = {$urandom, $urandom, $urandom, $urandom};
    coef_data = 16'($urandom);
    if (tap_active && cycle > tap_start && cycle <= tap_start + tap_taps) begin
      tap = cycle - tap_start - 1;
      coef_data = coefficients[word_of(tap_opcode, tap_cbase, tap_taps, tap)];
    end

    while (stimulus < count && cycle_of(stimulus) <= cycle) begin
      case (kind_of(stimulus))
        KIND_OP: begin
          word = records[stimulus][47:0];
          op_valid = 1'b1;
          op_data = word;
          if (word[47:46] == 2'b00) begin
            tap_active = 1'b1;
            tap_start = cycle;
            tap_taps = int'(word[44:37]) + 1;
            tap_cbase = int'(word[36:29]);
            tap_opcode = word[47:45];
            pending_taps += longint'(tap_taps);
            if (word[23]) begin
              chains.push_back(pending_taps);
              pending_taps = 0;
            end
          end
        end
        KIND_LOAD: begin
          smp_valid = 1'b1;
          smp_entry = records[stimulus][131:128];
          smp_data = records[stimulus][127:0];
        end
        KIND_RESET: begin
          reset_low = cycle;
          reset_high = cycle + aux_of(stimulus);
          rst_n = 1'b0;
          tap_active = 1'b0;
          pending_taps = 0;
          chains.delete();
        end
        KIND_REWRITE: begin
          coefficients[aux_of(stimulus)] = records[stimulus][15:0];
        end
        default: begin
        end
      endcase
      stimulus++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_data = '0;
    coef_data = '0;
    smp_valid = 1'b0;
    smp_entry = '0;
    smp_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int i = 0; i < DEPTH; i++) begin
      records[i] = '0;
    end
    path = {"tests/cases/tile/", test, ".hex"};
    $readmemh(path, records);

    // coefficient table, measured windows and the end of the run
    count = 0;
    end_cycle = -1;
    windows = 0;
    for (int i = 0; i < DEPTH && end_cycle < 0; i++) begin
      if (kind_of(i) == KIND_COEF) begin
        coefficients[cycle_of(i) % 256] = records[i][15:0];
      end else if (kind_of(i) == KIND_WINDOW && windows < WINDOWS) begin
        window_first[windows] = cycle_of(i);
        window_last[windows] = aux_of(i);
        window_macs[windows] = 0;
        window_seen_first[windows] = -1;
        window_seen_last[windows] = -1;
        windows++;
      end else if (kind_of(i) == KIND_END) begin
        end_cycle = cycle_of(i);
        count = i + 1;
      end
    end
    if (end_cycle < 0) begin
      $display("ERROR test=%s: no end record in %s", test, path);
      $display("BENCH FAIL");
      $finish;
    end
    loaded = 1'b1;

    stimulus = 0;
    awaited = 0;
    reset_low = 0;
    reset_high = 0;
    tap_active = 1'b0;
    while (stimulus < count && kind_of(stimulus) inside {KIND_COEF, KIND_WINDOW}) begin
      stimulus++;
    end
    awaited = stimulus;

    cycle = START;
    @(negedge clk);
    while (cycle < end_cycle) begin
      if (cycle >= 0) begin
        check_outputs();
      end
      drive_inputs();
      @(posedge clk);
      cycle++;
      @(negedge clk);
    end
    check_outputs();

    finish_run();
  end

  task automatic finish_run();
    real rate;
    real worst_rate;
    worst_rate = -1.0;
    while (awaited < count && kind_of(awaited) != KIND_EXPECT) begin
      awaited++;
    end
    if (awaited < count) begin
      report($sformatf("%0d expected results left at the end", count - awaited - 1));
    end
    for (int w = 0; w < windows; w++) begin
      if (window_seen_first[w] < 0 || window_seen_last[w] <= window_seen_first[w]) begin
        report($sformatf("measured window %0d (cycles %0d to %0d) saw fewer than two results", w, window_first[w],
                         window_last[w]));
        worst_rate = 0.0;
      end else begin
        rate = real'(window_macs[w]) / real'(window_seen_last[w] - window_seen_first[w]);
        $display("window %0d: cycles %0d to %0d, %0d MACs, %0.3f MACs per cycle", w, window_seen_first[w],
                 window_seen_last[w], window_macs[w], rate);
        if (worst_rate < 0.0 || rate < worst_rate) begin
          worst_rate = rate;
        end
      end
    end
    $display("test=%s: %0d cycles, %0d results checked, %0d errors", test, end_cycle, results_seen, errors);
    $display("FIGURE cycles %0d", end_cycle);
    if (windows > 0) begin
      $display("FIGURE macs_per_cycle %0.3f", worst_rate < 0.0 ? 0.0 : worst_rate);
      $display("FIGURE latency_over_taps %0d", latency_worst);
    end
    if (errors == 0 && results_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    wait (loaded);
    #((end_cycle - START + 2000) * period_ns);
    $display("ERROR test=%s: watchdog at cycle %0d", test, cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
