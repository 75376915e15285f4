// Clock gate check: each gated clock pulses at exactly the sym edges that use it
`timescale 1ns / 1ps

module pcc_gate_check (
  input logic       sym_clk,
  input logic       test_mode,
  input logic       scan_en,
  input logic       rst_dp,
  input logic       map_write,
  input logic [7:0] map_address
);

  localparam int BANKS = 8;
  localparam int REPORT_LIMIT = 20;

  // pulses since the last check
  int map_pulses = 0;
  int write_pulses [BANKS];
  int read_pulses [BANKS];

  // history chip selects, active high
  logic [BANKS-1:0] write_select;
  logic [BANKS-1:0] read_select;

  // The map entries share one gated clock.
  always @(posedge u_symbol_map.map_clk) map_pulses++;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign write_select[bank] = !u_history.ram[bank].u_ram.u_macro.csb0;
    assign read_select[bank] = !u_history.ram[bank].u_ram.u_macro.csb1;

    always @(posedge u_history.ram[bank].u_ram.u_macro.clk0) write_pulses[bank]++;
    always @(posedge u_history.ram[bank].u_ram.u_macro.clk1) read_pulses[bank]++;
  end

  // what the last sym edge asked for
  bit armed = 1'b0;
  bit test_taken;
  bit map_written;
  logic [7:0] map_address_taken;
  bit in_reset;
  logic [BANKS-1:0] writes_asked;
  logic [BANKS-1:0] reads_asked;

  longint edges = 0;
  longint map_writes = 0;
  longint bank_writes = 0;
  longint reset_edges = 0;
  longint test_edges = 0;
  longint test_map_writes = 0;
  int failures = 0;

  // With test_mode high the sym gate passes every smp edge, and the map and
  // history gates must still follow their enables. scan_en high opens every
  // gate, so those edges are left to the scan shift check.
  function automatic bit checked();
    return scan_en === 1'b0 && !$isunknown(test_mode);
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("gate-check: FAIL at %0.2f ns, sym edge %0d: %s", $realtime, edges, message);
  endfunction

  function automatic string clocked(input int pulses);
    if (pulses == 0) return "not clocked";
    if (pulses == 1) return "clocked";
    return $sformatf("clocked %0d times", pulses);
  endfunction

  function automatic string select_state(input logic active);
    string state = active ? "active" : "idle";
    return state;
  endfunction

  // The gates latch their enables while sym_clk is low, so the values seen
  // at the rising edge, before the edge's own updates, are the ones that
  // decide whether a gated clock pulses.
  always @(posedge sym_clk) begin
    armed = checked();
    test_taken = test_mode === 1'b1;
    map_written = map_write === 1'b1;
    map_address_taken = map_address;
    in_reset = rst_dp === 1'b1;
    writes_asked = write_select;
    reads_asked = read_select;
  end

  // A correct gated clock has risen by the falling edge and stays low until
  // the next rising edge. A pulse anywhere else counts against the next edge.
  // An edge during which test_mode changed is skipped.
  always @(negedge sym_clk) begin
    if (armed && checked() && (test_mode === 1'b1) == test_taken) begin
      edges++;
      if (test_taken) test_edges++;
      check_map();
      check_history();
    end
    armed = 1'b0;
    map_pulses = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      write_pulses[bank] = 0;
      read_pulses[bank] = 0;
    end
  end

  // map entries
  function automatic void check_map();
    if (map_written) map_writes++;
    if (map_written && test_taken) test_map_writes++;
    if (map_pulses != int'(map_written))
      fail($sformatf("map entries %s, %s", clocked(map_pulses),
                     map_written ? $sformatf("map write to entry %0d", map_address_taken) : "no map write"));
  endfunction

  // history ports
  function automatic void check_history();
    logic [BANKS-1:0] write_clocked = '0;
    logic [BANKS-1:0] read_clocked = '0;

    if (in_reset) reset_edges++;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_pulses[bank] != int'(writes_asked[bank]))
        fail($sformatf("history bank %0d write port %s with its chip select %s", bank,
                       clocked(write_pulses[bank]), select_state(writes_asked[bank])));
      if (read_pulses[bank] != int'(reads_asked[bank]))
        fail($sformatf("history bank %0d read port %s with its chip select %s", bank,
                       clocked(read_pulses[bank]), select_state(reads_asked[bank])));
      write_clocked[bank] = write_pulses[bank] != 0;
      read_clocked[bank] = read_pulses[bank] != 0;
    end

    // Every edge outside a datapath reset writes one bank. The two reads are
    // entries rp and rp + 1, which lie in neighbouring banks (7 wraps to 0).
    // Bank vectors print with bank 7 on the left.
    if ($countones(write_clocked) > 1 || (!in_reset && $countones(write_clocked) == 0))
      fail($sformatf("write ports clocked in banks %b, one bank due", write_clocked));
    else if ($countones(write_clocked) == 1)
      bank_writes++;
    if ($countones(read_clocked) != 2 || (read_clocked & {read_clocked[0], read_clocked[BANKS-1:1]}) == '0)
      fail($sformatf("read ports clocked in banks %b, two neighbours due", read_clocked));
  endfunction

  final begin
    string summary = $sformatf("%0d sym edges checked (%0d in a datapath reset, %0d in test mode), %0d map writes (%0d in test mode), %0d history writes",
                               edges, reset_edges, test_edges, map_writes, test_map_writes, bank_writes);
    if (edges == 0 || failures > 0)
      $error("gate-check: FAIL, %s, %0d failed checks", summary, failures);
    else
      $display("gate-check: PASS, %s", summary);
  end

endmodule

bind pcc pcc_gate_check gate_check (
  .sym_clk     (sym_clk),
  .test_mode   (test_mode),
  .scan_en     (scan_en),
  .rst_dp      (rst_dp),
  .map_write   (map_write),
  .map_address (map_address)
);
