// Four-state reset check of pcc.
// Every register starts at X, except the few that the design leaves unreset
// on purpose, which get a random known value at time 0. Both resets are then
// held for their minimum lengths and the block runs with a small ring master.
// Any unknown control output after reset fails the run.
`timescale 1ns / 1ps

module pcc_xcheck_tb;

  localparam logic [3:0] NODE = 4'd1;
  localparam logic [3:0] OTHER_NODE = 4'd2;
  localparam int SMP_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_CYCLES = 320;

  // register map
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] DELAY_OFFSET = 10'h001;
  localparam logic [9:0] BLANK_CODE = 10'h002;
  localparam logic [9:0] STATUS = 10'h008;
  localparam logic [9:0] DISTANCE = 10'h009;
  localparam logic [9:0] MAP = 10'h100;
  localparam logic [9:0] UNLISTED = 10'h0ff;

  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic        residual_valid;
  logic [13:0] residual_i;
  logic [13:0] residual_q;
  logic        symbol_valid = 1'b0;
  logic [7:0]  symbol_code = '0;
  logic        symbol_phase;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [7:0]  scan_out;

  pcc dut (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .residual_valid (residual_valid),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .symbol_valid   (symbol_valid),
    .symbol_code    (symbol_code),
    .symbol_phase   (symbol_phase),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // clocks
  // The ring clock starts 3.7 ns late so that the two clocks start out of step.
  always #4.545 smp_clk = !smp_clk;

  initial begin
    #3.7;
    forever #25 ring_clk = !ring_clk;
  end

  // ---------------------------------------------------------------------
  // Random start of the registers that are unreset on purpose

  // The crossings' held words and toggles are reset by neither reset, so a
  // transfer in flight lands whole. Silicon powers them up as 0 or 1, and
  // only the first datapath reset brings the two toggles into step.
  logic        start_request_toggle;
  logic        start_request_write;
  logic        start_request_reload;
  logic [9:0]  start_request_address;
  logic [15:0] start_request_data;
  logic        start_acknowledge_toggle;
  logic        start_response_done;
  logic [15:0] start_response_data;

  // Synchronizer stages carry no reset, and each is flushed by its source
  // within two edges.
  logic [1:0] start_request_sync;
  logic [1:0] start_acknowledge_sync;
  logic [7:0] start_status_sync;
  logic [1:0] start_node_reset_sync;

  initial begin
    start_request_toggle = 1'($urandom);
    start_request_write = 1'($urandom);
    start_request_reload = 1'($urandom);
    start_request_address = 10'($urandom);
    start_request_data = 16'($urandom);
    start_acknowledge_toggle = 1'($urandom);
    start_response_done = 1'($urandom);
    start_response_data = 16'($urandom);
    start_request_sync = 2'($urandom);
    start_acknowledge_sync = 2'($urandom);
    start_status_sync = 8'($urandom);
    start_node_reset_sync = 2'($urandom);
    $display("xcheck: start toggles request %b, acknowledge %b, synchronized %b %b",
             start_request_toggle, start_acknowledge_toggle, start_request_sync, start_acknowledge_sync);

    // A force followed by a release leaves the value in the variable until
    // its own process next writes it.
    force dut.u_ring.request_toggle = start_request_toggle;
    force dut.u_ring.request_write = start_request_write;
    force dut.u_ring.request_reload = start_request_reload;
    force dut.u_ring.request_address = start_request_address;
    force dut.u_ring.request_data = start_request_data;
    force dut.u_ring.acknowledge_toggle = start_acknowledge_toggle;
    force dut.u_ring.response_done = start_response_done;
    force dut.u_ring.response_data = start_response_data;
    force dut.u_ring.u_request_sync.stage1 = start_request_sync[0];
    force dut.u_ring.u_request_sync.sync_out = start_request_sync[1];
    force dut.u_ring.u_acknowledge_sync.stage1 = start_acknowledge_sync[0];
    force dut.u_ring.u_acknowledge_sync.sync_out = start_acknowledge_sync[1];
    force dut.u_ring.u_status_sync.stage1 = start_status_sync[3:0];
    force dut.u_ring.u_status_sync.sync_out = start_status_sync[7:4];
    force dut.u_ring.u_node_reset.stage1 = start_node_reset_sync[0];
    force dut.u_ring.u_node_reset.sync_out = start_node_reset_sync[1];

    release dut.u_ring.request_toggle;
    release dut.u_ring.request_write;
    release dut.u_ring.request_reload;
    release dut.u_ring.request_address;
    release dut.u_ring.request_data;
    release dut.u_ring.acknowledge_toggle;
    release dut.u_ring.response_done;
    release dut.u_ring.response_data;
    release dut.u_ring.u_request_sync.stage1;
    release dut.u_ring.u_request_sync.sync_out;
    release dut.u_ring.u_acknowledge_sync.stage1;
    release dut.u_ring.u_acknowledge_sync.sync_out;
    release dut.u_ring.u_status_sync.stage1;
    release dut.u_ring.u_status_sync.sync_out;
    release dut.u_ring.u_node_reset.stage1;
    release dut.u_ring.u_node_reset.sync_out;
  end

  // The symbol map keeps its entries through both resets and is undefined
  // after power-up. The software writes every entry that it uses.
  logic [15:0] start_map [256];

  for (genvar code = 0; code < 256; code++) begin : map_start
    initial begin
      start_map[code] = 16'($urandom);
      force dut.u_symbol_map.entry[code] = start_map[code];
      release dut.u_symbol_map.entry[code];
    end
  end

  // SRAM contents are never reset. The history marks what it has written
  // since reset, and the update unit zeroes every coefficient it uses.
  for (genvar bank = 0; bank < 8; bank++) begin : history_start
    initial begin
      for (int row = 0; row < 1024; row++) begin
        dut.u_history.ram[bank].u_ram.u_macro.mem[row] = 8'($urandom);
      end
    end
  end

  initial begin
    for (int row = 0; row < 256; row++) begin
      dut.u_tap_update.ram_i.u_macro.mem[row] = 32'($urandom);
      dut.u_tap_update.ram_q.u_macro.mem[row] = 32'($urandom);
    end
  end

  // ---------------------------------------------------------------------
  // Resets at their minimum lengths, the datapath's released first

  logic smp_released = 1'b0;
  logic ring_released = 1'b0;

  // The phase counter has no reset and loads 0 only at the edge that first
  // sees smp_rst_n high, so assertions are held off until the cycle after
  // that edge. Before it the divider's own assertion fails on X alone.
  initial begin
    $assertoff;
    repeat (SMP_RESET_CYCLES) @(posedge smp_clk);
    @(negedge smp_clk) smp_rst_n = 1'b1;
    @(posedge smp_clk) smp_released = 1'b1;
    @(negedge smp_clk) $asserton;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    ring_released = 1'b1;
    if (!smp_released) begin
      $fatal(1, "xcheck: ring_rst_n released before the datapath reset had acted");
    end
  end

  // ---------------------------------------------------------------------
  // Samples and symbols, driven half a cycle after the smp edge

  always @(negedge smp_clk) begin
    sample_valid <= ($urandom_range(7) != 0);
    sample_i <= 12'($urandom);
    sample_q <= 12'($urandom);
    symbol_valid <= ($urandom_range(7) != 0);
    symbol_code <= 8'($urandom);
  end

  // ---------------------------------------------------------------------
  // Ring master: one word at a time, repeated until it comes back with ACK.
  // CONTROL never sets CANCEL, so the residual must equal the sample.

  typedef struct packed {
    logic        write;
    logic [9:0]  address;
    logic [15:0] data;
  } access_t;

  access_t script [$] = '{
    '{1'b0, STATUS, 16'h0000},
    '{1'b1, CONTROL, 16'h000e},
    '{1'b1, BLANK_CODE, 16'h0007},
    '{1'b1, MAP + 10'h007, 16'h0000},
    '{1'b1, MAP + 10'h02a, 16'h1f0e},
    '{1'b0, MAP + 10'h02a, 16'h0000},
    '{1'b0, DISTANCE, 16'h0000},
    '{1'b1, DELAY_OFFSET, 16'h0050},
    '{1'b0, DELAY_OFFSET, 16'h0000},
    '{1'b0, UNLISTED, 16'h0000},
    '{1'b1, STATUS, 16'h0000},
    '{1'b0, CONTROL, 16'h0000}
  };

  function automatic logic [31:0] ring_word(input logic [3:0] node, input access_t access);
    return {access.write, 1'b0, node, access.address, access.data};
  endfunction

  // The first few unknowns are printed, and all are counted.
  int unknowns = 0;

  task automatic report_unknown(input string what);
    unknowns++;
    if (unknowns <= 10) begin
      $error("xcheck: %s unknown at %t (ring_out_data %h)", what, $realtime, ring_out_data);
    end
  endtask

  int step = 0;
  int ring_edges_high = 0;
  int handled_words = 0;
  int smp_checks = 0;
  logic master_turn = 1'b0;
  logic word_handled = 1'b0;
  logic word_from_master = 1'b0;

  // words sampled from the third edge that sees ring_rst_n high are handled
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_edges_high <= ring_edges_high + 1;
    end
    word_handled <= ring_edges_high >= 2 && ring_in_valid
                    && ring_in_data[29:26] == NODE && !ring_in_data[30];
    word_from_master <= ring_in_valid && ring_in_data[29:26] == NODE;
  end

  always @(negedge ring_clk) begin
    if (ring_released && $isunknown(ring_out_valid)) begin
      report_unknown("ring_out_valid");
    end
    if (word_handled) begin
      handled_words++;
      if ($isunknown(ring_out_data[30])) begin
        report_unknown("ACK of a handled word");
      end else if (ring_out_data[30] && !ring_out_data[31] && $isunknown(ring_out_data[15:0])) begin
        report_unknown("read data of an acknowledged read");
      end
    end

    // The first step polls STATUS until READY.
    if (word_from_master && ring_out_valid === 1'b1 && ring_out_data[30] === 1'b1
        && step < script.size() && (step > 0 || ring_out_data[0] === 1'b1)) begin
      step++;
    end

    master_turn <= !master_turn;
    if (master_turn && step < script.size()) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_word(NODE, script[step]);
    end else if (master_turn) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_word(NODE, '{1'b0, STATUS, 16'h0000});
    end else begin
      ring_in_valid <= ($urandom_range(1) == 1);
      ring_in_data <= ring_word(OTHER_NODE, '{1'($urandom), 10'($urandom), 16'($urandom)});
    end
  end

  // smp outputs, from the cycle after the first edge that sees smp_rst_n high
  always @(negedge smp_clk) begin
    if (smp_released) begin
      smp_checks++;
      if ($isunknown(residual_valid)) begin
        report_unknown("residual_valid");
      end
      if ($isunknown(symbol_phase)) begin
        report_unknown("symbol_phase");
      end
      if ($isunknown({residual_i, residual_q})) begin
        report_unknown("residual_i/q with cancellation off");
      end
    end
  end

  // ---------------------------------------------------------------------
  // end of run

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    $display("xcheck: %0d smp cycles and %0d handled ring words checked, %0d of %0d master steps done, %0d unknown",
             smp_checks, handled_words, step, script.size(), unknowns);
    if (unknowns != 0) begin
      $fatal(1, "xcheck: FAIL, %0d unknown control outputs after reset", unknowns);
    end
    if (step < script.size()) begin
      $fatal(1, "xcheck: FAIL, the master's words were not all acknowledged");
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
