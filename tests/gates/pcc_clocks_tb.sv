// Directed test of the clock unit alone
`timescale 1ns / 1ps

module pcc_clocks_tb;

  localparam realtime FUNCTION_PERIOD = 9.09ns;
  localparam realtime SHIFT_PERIOD = 40ns;
  localparam int REPORT_LIMIT = 20;

  // idle smp cycles before each map write
  localparam int FUNCTION_GAPS [6] = '{2, 3, 1, 4, 5, 2};
  localparam int TEST_GAPS [6] = '{1, 2, 3, 1, 4, 2};

  logic smp_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic map_write = 1'b0;
  logic sym_clk;
  logic upd_clk;
  logic map_clk;
  logic rst_dp;
  logic [1:0] phase;
  logic symbol_phase;

  pcc_clocks dut (.*);

  realtime period = FUNCTION_PERIOD;

  always #(period / 2) smp_clk = ~smp_clk;

  // pulses since the last falling smp edge
  int sym_pulses = 0;
  int upd_pulses = 0;
  int map_pulses = 0;

  always @(posedge sym_clk) sym_pulses++;
  always @(posedge upd_clk) upd_pulses++;
  always @(posedge map_clk) map_pulses++;

  // Edge 0 is the first smp edge that samples smp_rst_n high. In function
  // mode sym then rises at edges 2, 4, 6 and upd at edges 4, 8, 12. Test
  // mode passes every smp edge to both, and scan_en opens the map gate.
  int edge_number = -1;
  bit sym_due;
  bit upd_due;
  bit map_due;
  bit written;
  bit in_test;
  bit in_shift;

  always @(posedge smp_clk) begin
    edge_number = smp_rst_n === 1'b1 ? edge_number + 1 : -1;
    in_test = test_mode === 1'b1;
    in_shift = scan_en === 1'b1;
    written = map_write === 1'b1;
    sym_due = in_test || edge_number % 2 == 0;
    upd_due = in_test || edge_number % 4 == 0;
    map_due = in_shift || (written && sym_due);
  end

  // tallies
  int failures = 0;
  int function_edges = 0;
  int test_edges = 0;
  int shift_edges = 0;
  int function_writes = 0;
  int test_writes = 0;
  int test_writes_odd = 0;

  function automatic string mode_name();
    if (in_shift) return "shift";
    if (in_test) return "test";
    return "function";
  endfunction

  function automatic void check(input string name, input int pulses, input bit due);
    if (pulses == int'(due)) return;
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("clock-unit: FAIL at %0.2f ns, smp edge %0d in %s mode with map_write %0d: %s pulse count %0d, %0d due",
             $realtime, edge_number, mode_name(), written, name, pulses, due);
  endfunction

  // A gated clock has risen by the falling smp edge. A pulse later in the
  // cycle counts against the next edge.
  always @(negedge smp_clk) begin
    if (edge_number > 0) begin
      check("sym_clk", sym_pulses, sym_due);
      check("upd_clk", upd_pulses, upd_due);
      check("map_clk", map_pulses, map_due);

      if (in_shift) shift_edges++;
      else if (in_test) test_edges++;
      else function_edges++;
      if (written && !in_shift && !in_test) function_writes++;
      if (written && !in_shift && in_test) test_writes++;
      if (written && !in_shift && in_test && edge_number % 2 == 1) test_writes_odd++;
    end
    sym_pulses = 0;
    upd_pulses = 0;
    map_pulses = 0;
  end

  // Inputs change 1 ns after the rising edge, as a register's output would.
  task automatic cycles(input int count);
    repeat (count) @(posedge smp_clk);
    #1ns;
  endtask

  initial begin
    string summary;

    // The phase counter starts at X and loads 0 only at edge 0, so the
    // divider's own assertion is held off until that edge has passed.
    $assertoff;
    cycles(16);
    smp_rst_n = 1'b1;
    cycles(1);
    $asserton;

    // function mode
    cycles(23);
    foreach (FUNCTION_GAPS[i]) begin
      cycles(FUNCTION_GAPS[i]);
      map_write = 1'b1;
      cycles(2);
      map_write = 1'b0;
    end
    cycles(8);

    // test mode at the shift period
    test_mode = 1'b1;
    period = SHIFT_PERIOD;
    cycles(12);
    foreach (TEST_GAPS[i]) begin
      cycles(TEST_GAPS[i]);
      map_write = 1'b1;
      cycles(1);
      map_write = 1'b0;
    end
    cycles(4);

    // shift
    scan_en = 1'b1;
    cycles(12);
    scan_en = 1'b0;
    cycles(4);

    summary = $sformatf("%0d smp edges checked (%0d in function mode, %0d in test mode, %0d in shift), map_write high at %0d of them in function mode and %0d in test mode (%0d odd)",
                        function_edges + test_edges + shift_edges, function_edges, test_edges, shift_edges,
                        function_writes, test_writes, test_writes_odd);
    if (failures > 0 || function_edges == 0 || test_edges == 0 || shift_edges == 0 || function_writes == 0 ||
        test_writes_odd == 0)
      $fatal(1, "clock-unit: FAIL, %s, %0d failed checks", summary, failures);
    $display("clock-unit: PASS, %s", summary);
    $finish;
  end

endmodule
