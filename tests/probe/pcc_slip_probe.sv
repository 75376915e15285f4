// Slip probe: the estimate error near slips split into its causes
`timescale 1ns / 1ps

module pcc_slip_probe;

  localparam int DEPTH = 512;
  localparam int SLIP_SPAN = 60;
  localparam int FIT_COUNT = 70;
  localparam int FIT_LEAST = 50;
  localparam int QUIET_GAP = 100;

  // The window register feeds the residual six cycles later, the rotator
  // four and the cancel two, and the residual's sample entered the port
  // three cycles before it.
  localparam int WINDOW_LAG = 6;
  localparam int ROTATE_LAG = 4;
  localparam int CANCEL_LAG = 2;
  localparam int SAMPLE_LAG = 3;

  // half an LSB of z (a quarter sample LSB) and half a sample LSB
  localparam real ROUNDING_LIMIT = 0.625 + 1.0e-9;
  localparam real BENCH_TOLERANCE = 1.0e-6;
  localparam real GOLDEN = 0.6180339887498949;

  // +probe_row_offset=N takes every weight row N rows away from the model's,
  // only to show that a wrong rebuild fails the run.
  int row_offset = 0;

  typedef struct {
    real taps_i, taps_q;
    real interpolation_i, interpolation_q;
    real fraction_i, fraction_q;
    real carrier_i, carrier_q;
    real rounding_i, rounding_q;
    real error_i, error_q;
    real no_gap_i, no_gap_q;
    real echo_i, echo_q;
    real fraction_error;
  } split_result;

  typedef struct {
    int    index;
    int    at;
    bit    advance;
    bit    flipped;
    string name;
    real   offset;
  } slip_entry;

  // model and device, at the falling edge of each cycle
  int  cycle_of [DEPTH];
  int  window_i [DEPTH][4];
  int  window_q [DEPTH][4];
  int  window_mark [DEPTH][4];
  int  row_of [DEPTH];
  int  table_of [DEPTH];
  int  cos_of [DEPTH];
  int  sin_of [DEPTH];
  bit  cancel_of [DEPTH];
  longint place_of [DEPTH];
  bit  residual_valid_of [DEPTH];
  int  residual_i_of [DEPTH];
  int  residual_q_of [DEPTH];

  // bench, at the rising edge after, by the residual's cycle but for the
  // delay shift, which is by the sample's
  real shift_of [DEPTH];
  bit  usable_of [DEPTH];
  bit  judged_of [DEPTH];
  bit  counted_of [DEPTH];
  real bench_error_of [DEPTH];
  int  sample_i_of [DEPTH];
  int  sample_q_of [DEPTH];
  real echo_i_of [DEPTH];
  real echo_q_of [DEPTH];

  bit  started = 1'b0;
  int  last_cycle = 0;
  longint place_now = 0;

  int  failures = 0;
  int  rebuilt = 0;
  int  split_count = 0;
  int  measured_before = 0;

  slip_entry slips [$];
  slip_entry pending [$];

  // window after a slip
  bit  window_open = 1'b0;
  int  window_count = 0;
  int  window_last = -1000000;
  int  window_number = 0;
  int  window_slip = -1;
  real window_offset = 0.0;
  int  window_fit = 0;
  real window_echo = 0.0;
  real window_power [5];
  real window_error = 0.0;
  real window_fraction_sum = 0.0;
  real window_fraction_square = 0.0;

  initial void'($value$plusargs("probe_row_offset=%d", row_offset));

  // arithmetic as the design specification states it
  function automatic longint saturate(input longint value, input int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int slot(input int at);
    return at & (DEPTH - 1);
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 10) $display("slip-cause: FAIL in cycle %0d: %s", pcc_tb.cycle, message);
  endfunction

  // the bench's echo at any point of the echo's own time axis
  function automatic void echo_at(input real place, output real value_i, output real value_q);
    int at = $rtoi($floor(place + 0.5));
    pcc_tb.echo_value(at, real'(at) - place, value_i, value_q);
  endfunction

  function automatic int weight(input int table_select, input int row, input int term);
    int shifted = row + row_offset;
    if (shifted < 0) shifted = 0;
    if (shifted > 191) shifted = 191;
    return pcc_tb.model.weight[table_select][shifted][term];
  endfunction

  // Place of window output k (0 = Y0) of the estimate that residual c
  // carries, in samples of the echo's time axis before the fitted offset.
  function automatic longint output_place(input int c, input int k);
    return place_of[slot(c - WINDOW_LAG - k)];
  endfunction

  // residual rebuilt from its window, weights, rotation and sample
  function automatic bit rebuild(input int c, output int z_i, output int z_q, output int zr_i,
                                 output int zr_q);
    int w = slot(c - WINDOW_LAG);
    int r = slot(c - ROTATE_LAG);
    longint sum_i = 0, sum_q = 0;
    int cancel_i = 0, cancel_q = 0;
    int residual_i, residual_q;

    for (int j = 0; j < 4; j++) begin
      sum_i += longint'(weight(table_of[w], row_of[w], j)) * window_i[w][3 - j];
      sum_q += longint'(weight(table_of[w], row_of[w], j)) * window_q[w][3 - j];
    end
    z_i = int'(saturate(round_shift(sum_i, 10), 16));
    z_q = int'(saturate(round_shift(sum_q, 10), 16));
    zr_i = int'(saturate(round_shift(longint'(z_i) * cos_of[r] - longint'(z_q) * sin_of[r], 10), 16));
    zr_q = int'(saturate(round_shift(longint'(z_q) * cos_of[r] + longint'(z_i) * sin_of[r], 10), 16));
    if (cancel_of[slot(c - CANCEL_LAG)]) begin
      cancel_i = int'(saturate(round_shift(zr_i, 2), 14));
      cancel_q = int'(saturate(round_shift(zr_q, 2), 14));
    end
    residual_i = int'(saturate(sample_i_of[slot(c)] - cancel_i, 14));
    residual_q = int'(saturate(sample_q_of[slot(c)] - cancel_q, 14));
    return residual_i == residual_i_of[slot(c)] && residual_q == residual_q_of[slot(c)];
  endfunction

  function automatic bit check_rebuild(input int c);
    int z_i, z_q, zr_i, zr_q;
    if (rebuild(c, z_i, z_q, zr_i, zr_q)) return 1'b1;
    fail($sformatf("residual of cycle %0d does not rebuild from its window (table %0d, row %0d)", c,
                   table_of[slot(c - WINDOW_LAG)], row_of[slot(c - WINDOW_LAG)] + row_offset));
    return 1'b0;
  endfunction

  function automatic void split(input int c, input real offset, output split_result part);
    int w = slot(c - WINDOW_LAG);
    int z_i, z_q, zr_i, zr_q;
    real point;
    real value_i, value_q, ideal_i, ideal_q, point_i, point_q, scale;
    real sum_i = 0.0, sum_q = 0.0, rest_i, rest_q;

    void'(rebuild(c, z_i, z_q, zr_i, zr_q));
    point = real'(output_place(c, 2)) + offset + real'(row_of[w] + row_offset - 32) / 128.0;
    echo_at(point, point_i, point_q);

    part.taps_i = 0.0;
    part.taps_q = 0.0;
    ideal_i = 0.0;
    ideal_q = 0.0;
    for (int j = 0; j < 4; j++) begin
      scale = real'(weight(table_of[w], row_of[w], j)) / 1024.0;
      echo_at(real'(output_place(c, 3 - j)) + offset, value_i, value_q);
      part.taps_i += scale * (real'(window_i[w][3 - j]) / 4.0 - value_i);
      part.taps_q += scale * (real'(window_q[w][3 - j]) / 4.0 - value_q);
      ideal_i += scale * value_i;
      ideal_q += scale * value_q;
    end
    part.interpolation_i = ideal_i - point_i;
    part.interpolation_q = ideal_q - point_q;

    // the first table through four outputs one sample apart
    for (int j = 0; j < 4; j++) begin
      scale = real'(weight(0, row_of[w], j)) / 1024.0;
      echo_at(real'(output_place(c, 2)) + offset + real'(j - 1), value_i, value_q);
      sum_i += scale * value_i;
      sum_q += scale * value_q;
    end
    part.no_gap_i = sum_i - point_i;
    part.no_gap_q = sum_q - point_q;

    part.echo_i = echo_i_of[slot(c)];
    part.echo_q = echo_q_of[slot(c)];
    part.fraction_i = point_i - part.echo_i;
    part.fraction_q = point_q - part.echo_q;
    part.fraction_error = point - (real'(c - SAMPLE_LAG) - shift_of[slot(c - SAMPLE_LAG)]);
    part.carrier_i = real'(zr_i - z_i) / 4.0;
    part.carrier_q = real'(zr_q - z_q) / 4.0;

    // estimate minus echo, the estimate being the sample less the residual
    part.error_i = real'(sample_i_of[slot(c)] - residual_i_of[slot(c)]) - part.echo_i;
    part.error_q = real'(sample_q_of[slot(c)] - residual_q_of[slot(c)]) - part.echo_q;
    rest_i = part.taps_i + part.interpolation_i + part.fraction_i + part.carrier_i;
    rest_q = part.taps_q + part.interpolation_q + part.fraction_q + part.carrier_q;
    part.rounding_i = part.error_i - rest_i;
    part.rounding_q = part.error_q - rest_q;
    split_count++;

    if (magnitude(part.rounding_i) > ROUNDING_LIMIT || magnitude(part.rounding_q) > ROUNDING_LIMIT)
      fail($sformatf("parts of cycle %0d leave %0.3f, %0.3f to rounding, more than %0.3f", c, part.rounding_i,
                     part.rounding_q, ROUNDING_LIMIT));
    if (judged_of[slot(c)] && magnitude(size(part.error_i, part.error_q) - bench_error_of[slot(c)]) > BENCH_TOLERANCE)
      fail($sformatf("error %0.4f of cycle %0d differs from the bench's %0.4f", size(part.error_i, part.error_q),
                     c, bench_error_of[slot(c)]));
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real size(input real value_i, input real value_q);
    return $sqrt(value_i * value_i + value_q * value_q);
  endfunction

  // A steady residual has no slip mark in its window and the first table.
  function automatic bit steady(input int c);
    int w = slot(c - WINDOW_LAG);
    if (!usable_of[slot(c)] || cycle_of[slot(c)] != c || table_of[w] != 0) return 1'b0;
    for (int k = 0; k < 4; k++) if (window_mark[w][k] != 0) return 1'b0;
    foreach (slips[k]) if (c - slips[k].at <= SLIP_SPAN && slips[k].at - c <= SLIP_SPAN) return 1'b0;
    return 1'b1;
  endfunction

  // offset of the filter outputs against the channel
  function automatic real fit_cost(ref int cycles [$], input real offset);
    real cost = 0.0, value_i, value_q, delta_i, delta_q;
    int w;
    foreach (cycles[k]) begin
      w = slot(cycles[k] - WINDOW_LAG);
      echo_at(real'(output_place(cycles[k], 2)) + offset, value_i, value_q);
      delta_i = real'(window_i[w][2]) / 4.0 - value_i;
      delta_q = real'(window_q[w][2]) / 4.0 - value_q;
      cost += delta_i * delta_i + delta_q * delta_q;
    end
    return cost;
  endfunction

  // Fit on the steady residuals just before cycle last. A coarse search of
  // four samples either way also finds the whole-sample part.
  function automatic real fit_offset(input int last, output int count);
    int cycles [$];
    real best = 0.0, best_cost = 1.0e300, cost;
    real low, high, left, right, left_cost, right_cost;

    for (int c = last - 1; c > last - 3 * FIT_COUNT && cycles.size() < FIT_COUNT; c--)
      if (steady(c)) cycles.push_front(c);
    count = cycles.size();
    if (count < FIT_LEAST) begin
      fail($sformatf("only %0d steady residuals before cycle %0d for the offset fit", count, last));
      return 0.0;
    end

    for (int step = -64; step <= 64; step++) begin
      cost = fit_cost(cycles, real'(step) / 16.0);
      if (cost < best_cost) begin
        best_cost = cost;
        best = real'(step) / 16.0;
      end
    end

    // golden section
    low = best - 1.0 / 16.0;
    high = best + 1.0 / 16.0;
    left = high - GOLDEN * (high - low);
    right = low + GOLDEN * (high - low);
    left_cost = fit_cost(cycles, left);
    right_cost = fit_cost(cycles, right);
    while (high - low > 1.0e-5) begin
      if (left_cost < right_cost) begin
        high = right;
        right = left;
        right_cost = left_cost;
        left = high - GOLDEN * (high - low);
        left_cost = fit_cost(cycles, left);
      end else begin
        low = left;
        left = right;
        left_cost = right_cost;
        right = low + GOLDEN * (high - low);
        right_cost = fit_cost(cycles, right);
      end
    end
    return (low + high) / 2.0;
  endfunction

  // largest residual near a slip, split with the offset fitted before it
  function automatic void explain_slip(input slip_entry slip);
    split_result part, largest;
    int count, at_largest = 0;
    real offset, peak = -1.0;

    offset = fit_offset(slip.at - SLIP_SPAN, count);
    for (int c = slip.at - SLIP_SPAN; c <= slip.at + SLIP_SPAN; c++) begin
      if (cycle_of[slot(c)] != c || !judged_of[slot(c)]) continue;
      if (!check_rebuild(c)) continue;
      split(c, offset, part);
      if (size(part.error_i, part.error_q) > peak) begin
        peak = size(part.error_i, part.error_q);
        largest = part;
        at_largest = c;
      end
    end
    foreach (slips[k]) if (slips[k].index == slip.index) slips[k].offset = offset;
    if (peak < 0.0) begin
      fail($sformatf("no judged residual near slip %0d", slip.index));
      return;
    end
    $display("slip-cause: slip %0d in cycle %0d, %s: residual %s, error %0.3f, taps %0.3f, interpolation %0.3f, fraction %0.3f, carrier %0.3f, rounding %0.3f, without the gap %0.3f, table %0d, row %0d, offset %0.4f from %0d, fraction error %s",
             slip.index, slip.at, slip.name, offset_text(at_largest - slip.at), peak,
             size(largest.taps_i, largest.taps_q), size(largest.interpolation_i, largest.interpolation_q),
             size(largest.fraction_i, largest.fraction_q), size(largest.carrier_i, largest.carrier_q),
             size(largest.rounding_i, largest.rounding_q), size(largest.no_gap_i, largest.no_gap_q),
             table_of[slot(at_largest - WINDOW_LAG)], row_of[slot(at_largest - WINDOW_LAG)] + row_offset, offset,
             count, signed_text(largest.fraction_error));
  endfunction

  function automatic string signed_text(input real value);
    return value < 0.0 ? $sformatf("%0.4f", value) : $sformatf("+%0.4f", value);
  endfunction

  function automatic string offset_text(input int offset);
    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  function automatic string below(input real echo, input real power);
    if (power <= 0.0) return "exact";
    return $sformatf("%0.1f", 10.0 * $log10(echo / power));
  endfunction

  // windows after a slip
  function automatic void open_window(input int c);
    window_open = 1'b1;
    window_count = 0;
    window_slip = slips.size() - 1;
    window_offset = fit_offset(c, window_fit);
    window_echo = 0.0;
    window_error = 0.0;
    for (int k = 0; k < 5; k++) window_power[k] = 0.0;
    window_fraction_sum = 0.0;
    window_fraction_square = 0.0;
  endfunction

  function automatic void add_to_window(input int c);
    split_result part;
    if (!check_rebuild(c)) return;
    split(c, window_offset, part);
    window_count++;
    window_echo += part.echo_i * part.echo_i + part.echo_q * part.echo_q;
    window_error += part.error_i * part.error_i + part.error_q * part.error_q;
    window_power[0] += part.taps_i * part.taps_i + part.taps_q * part.taps_q;
    window_power[1] += part.interpolation_i * part.interpolation_i + part.interpolation_q * part.interpolation_q;
    window_power[2] += part.fraction_i * part.fraction_i + part.fraction_q * part.fraction_q;
    window_power[3] += part.carrier_i * part.carrier_i + part.carrier_q * part.carrier_q;
    window_power[4] += part.rounding_i * part.rounding_i + part.rounding_q * part.rounding_q;
    window_fraction_sum += part.fraction_error;
    window_fraction_square += part.fraction_error * part.fraction_error;
  endfunction

  function automatic void close_window();
    string after = "no slip";
    real slip_offset = 0.0;
    real mean = window_fraction_sum / real'(window_count);
    window_open = 1'b0;
    if (window_slip >= 0) begin
      after = $sformatf("slip %0d, %s", slips[window_slip].index, slips[window_slip].name);
      slip_offset = slips[window_slip].offset;
    end
    $display("slip-cause: window %0d after %s: %0d residuals, total %s, taps %s, interpolation %s, fraction %s, carrier %s, rounding %s dB below the echo, fraction error %s mean, %0.4f RMS, offset %0.4f from %0d (%0.4f before the slip)",
             window_number, after, window_count, below(window_echo, window_error), below(window_echo, window_power[0]),
             below(window_echo, window_power[1]), below(window_echo, window_power[2]),
             below(window_echo, window_power[3]), below(window_echo, window_power[4]), signed_text(mean),
             $sqrt(window_fraction_square / real'(window_count)), window_offset, window_fit, slip_offset);
    window_number++;
  endfunction

  // falling edge: the model and the device are settled
  always @(negedge pcc_tb.smp_clk) begin
    int c, s, mark;

    c = pcc_tb.cycle;
    s = slot(c);
    mark = pcc_tb.model.window_mark[0];

    // Before the first slip, Y0 of cycle c stands near the echo of sample
    // c + 5. The offset fit takes up any difference up to four samples.
    if (!started) begin
      started = 1'b1;
      place_now = longint'(c) + 5;
    end else begin
      place_now += 1 + (mark == 1 ? 1 : 0) - (mark == -1 ? 1 : 0);
    end
    last_cycle = c;
    cycle_of[s] = c;
    place_of[s] = place_now;
    for (int k = 0; k < 4; k++) begin
      window_i[s][k] = pcc_tb.model.window_i[k];
      window_q[s][k] = pcc_tb.model.window_q[k];
      window_mark[s][k] = pcc_tb.model.window_mark[k];
    end
    row_of[s] = pcc_tb.model.weight_index;
    table_of[s] = pcc_tb.model.weight_table;
    cos_of[s] = pcc_tb.model.cos_value;
    sin_of[s] = pcc_tb.model.sin_value;
    cancel_of[s] = pcc_tb.model.cfg_cancel;
    residual_valid_of[s] = pcc_tb.dut_residual_valid === 1'b1;
    residual_i_of[s] = int'($signed(pcc_tb.dut_residual_i));
    residual_q_of[s] = int'($signed(pcc_tb.dut_residual_q));
  end

  // rising edge: the bench has handled the cycle that just ended
  always @(posedge pcc_tb.smp_clk) begin
    if (started) handle_cycle(last_cycle);
  end

  function automatic void handle_cycle(input int c);
    int s = slot(c);
    int back = (c - SAMPLE_LAG) & 63;
    int measured = pcc_tb.measured[0] + pcc_tb.measured[1];

    shift_of[s] = pcc_tb.channel_shift;
    usable_of[s] = pcc_tb.since_release >= 3 && !pcc_tb.reset_at[back] && residual_valid_of[s];
    judged_of[s] = pcc_tb.judging && pcc_tb.recorded_at[c & 127];
    bench_error_of[s] = pcc_tb.error_at[c & 127];
    sample_i_of[s] = int'($signed(pcc_tb.sample_i_at[back]));
    sample_q_of[s] = int'($signed(pcc_tb.sample_q_at[back]));
    echo_i_of[s] = pcc_tb.echo_i_at[back];
    echo_q_of[s] = pcc_tb.echo_q_at[back];
    // A count below the last one was cleared for a new window since.
    counted_of[s] = usable_of[s] && measured > (measured < measured_before ? 0 : measured_before);
    measured_before = measured;

    // every judged residual rebuilds
    if (judged_of[s]) begin
      rebuilt++;
      void'(check_rebuild(c));
    end

    // slips as the bench records them
    while (slips.size() < pcc_tb.slips.size()) begin
      slip_entry slip;
      slip.index = slips.size();
      slip.at = pcc_tb.slips[slip.index].at;
      slip.advance = pcc_tb.slips[slip.index].advance;
      slip.flipped = pcc_tb.slips[slip.index].flipped;
      slip.name = {slip.advance ? "advance" : "retard", " from ", slip.flipped ? "flipped" : "normal"};
      slip.offset = 0.0;
      slips.push_back(slip);
      pending.push_back(slip);
    end
    while (pending.size() > 0 && c >= pending[0].at + SLIP_SPAN) begin
      explain_slip(pending[0]);
      void'(pending.pop_front());
    end

    // the bench's windows after a slip, while it judges the error
    if (counted_of[s] && pcc_tb.judging && slips.size() > 0) begin
      if (window_open && c - window_last > QUIET_GAP) close_window();
      if (!window_open) open_window(c);
      add_to_window(c);
      window_last = c;
    end else if (window_open && c - window_last > QUIET_GAP) begin
      close_window();
    end
  endfunction

  final begin
    if (window_open) close_window();

    // The test ends right after its slip report, so the bench's steady state
    // still stands as that report gives it.
    if (pcc_tb.judging || pcc_tb.steady_count == 0)
      fail("the run ended before the bench reported its slips");
    else
      $display("slip-cause: echo RMS %0.3f over %0d steady residuals",
               $sqrt(pcc_tb.steady_echo_power / real'(pcc_tb.steady_count)), pcc_tb.steady_count);
    if (pending.size() > 0) fail($sformatf("%0d slips left unexplained at the end", pending.size()));
    if (slips.size() == 0) fail("no slip seen");
    if (window_number == 0) fail("no window after a slip seen");
    if (failures == 0)
      $display("slip-cause: PASS, %0d residuals rebuilt to the LSB, %0d split, %0d slips, %0d windows",
               rebuilt, split_count, slips.size(), window_number);
    else begin
      $display("slip-cause: FAIL, %0d problems, %0d residuals rebuilt, %0d split (row offset %0d)", failures,
               rebuilt, split_count, row_offset);
      $fatal(1, "the slip probe failed");
    end
  end

endmodule

bind pcc_tb pcc_slip_probe slip_probe ();
