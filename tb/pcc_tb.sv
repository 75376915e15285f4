// Self-checking testbench of pcc: model comparison and an echo channel of its own
module pcc_tb;

  localparam logic [3:0] NODE = 4'd1;
  localparam int TAPS = 38;
  localparam int HISTORY = 32768;
  localparam real TWO_PI = 6.283185307179586;

  // register map
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] DELAY_OFFSET = 10'h001;
  localparam logic [9:0] BLANK_CODE = 10'h002;
  localparam logic [9:0] LMS_STEP = 10'h003;
  localparam logic [9:0] TIMING_GAIN = 10'h004;
  localparam logic [9:0] CARRIER_GAIN = 10'h005;
  localparam logic [9:0] STATUS = 10'h008;
  localparam logic [9:0] DISTANCE = 10'h009;
  localparam logic [9:0] MAP = 10'h100;

  localparam logic [15:0] CANCEL = 16'h0001;
  localparam logic [15:0] LMS = 16'h0002;
  localparam logic [15:0] TIMING = 16'h0004;
  localparam logic [15:0] CARRIER = 16'h0008;
  localparam logic [15:0] ALL_ON = 16'h000f;

  localparam logic [15:0] READY = 16'h0001;
  localparam logic [15:0] WINDOW_LOW = 16'h0002;
  localparam logic [15:0] WINDOW_HIGH = 16'h0004;
  localparam logic [15:0] BUSY = 16'h0008;
  localparam logic [15:0] CLEARED = 16'h0010;

  localparam logic [15:0] DISTANCE_BITS = 16'h1fff;

  // ---------------------------------------------------------------------
  // run options

  string test_name = "workload";
  int seed = 1;
  real smp_period = 9.09;
  real ring_period = 50.0;
  real ring_offset = 0.0;
  real watchdog_us = 3000.0;

  // ---------------------------------------------------------------------
  // ports

  logic        smp_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        shadow_on = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic [11:0] shadow_sample_i = '0;
  logic [11:0] shadow_sample_q = '0;
  logic        symbol_valid = 1'b0;
  logic [7:0]  symbol_code = '0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        dut_residual_valid;
  logic [13:0] dut_residual_i;
  logic [13:0] dut_residual_q;
  logic        dut_symbol_phase;
  logic        dut_ring_out_valid;
  logic [31:0] dut_ring_out_data;
  logic [7:0]  dut_scan_out;

  logic        model_residual_valid;
  logic [13:0] model_residual_i;
  logic [13:0] model_residual_q;
  logic        model_symbol_phase;
  logic        model_ring_out_valid;
  logic [31:0] model_ring_out_data;
  logic [7:0]  model_scan_out;

  logic        shadow_residual_valid;
  logic [13:0] shadow_residual_i;
  logic [13:0] shadow_residual_q;
  logic        shadow_symbol_phase;
  logic        shadow_ring_out_valid;
  logic [31:0] shadow_ring_out_data;
  logic [7:0]  shadow_scan_out;

  // the shadow model runs only where a run needs it
  wire shadow_smp_clk = smp_clk & shadow_on;
  wire shadow_ring_clk = ring_clk & shadow_on;

  pcc dut (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .residual_valid (dut_residual_valid),
    .residual_i     (dut_residual_i),
    .residual_q     (dut_residual_q),
    .symbol_valid   (symbol_valid),
    .symbol_code    (symbol_code),
    .symbol_phase   (dut_symbol_phase),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (dut_ring_out_valid),
    .ring_out_data  (dut_ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (dut_scan_out)
  );

  pcc_model model (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .residual_valid (model_residual_valid),
    .residual_i     (model_residual_i),
    .residual_q     (model_residual_q),
    .symbol_valid   (symbol_valid),
    .symbol_code    (symbol_code),
    .symbol_phase   (model_symbol_phase),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (model_ring_out_valid),
    .ring_out_data  (model_ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (model_scan_out)
  );

  pcc_model shadow (
    .smp_clk        (shadow_smp_clk),
    .smp_rst_n      (smp_rst_n),
    .sample_valid   (sample_valid),
    .sample_i       (shadow_sample_i),
    .sample_q       (shadow_sample_q),
    .residual_valid (shadow_residual_valid),
    .residual_i     (shadow_residual_i),
    .residual_q     (shadow_residual_q),
    .symbol_valid   (symbol_valid),
    .symbol_code    (symbol_code),
    .symbol_phase   (shadow_symbol_phase),
    .ring_clk       (shadow_ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (shadow_ring_out_valid),
    .ring_out_data  (shadow_ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (shadow_scan_out)
  );

  // ---------------------------------------------------------------------
  // results

  int errors = 0;

  // +keep_going lets a run against another design go on past mismatches,
  // printing the first MISMATCH_LINES of them, so that its own checks are
  // seen too
  localparam int MISMATCH_LINES = 20;
  bit keep_going = 1'b0;
  int mismatches = 0;

  task automatic finish_run();
    if (mismatches > MISMATCH_LINES) $display("%0d mismatches in all", mismatches);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Inside a slip_seeds part, failures name the seed and time counts from
  // the part's start.
  string seed_label = "";
  real time_origin = 0.0;

  // The difference is taken in whole picoseconds, so that the times print
  // as in a run of that seed alone. $realtime is read into a variable
  // first, because the simulator truncates it to whole nanoseconds inside
  // the cast.
  function automatic real run_time();
    real now = $realtime;
    if (time_origin == 0.0) return now;
    return real'(longint'(now * 1000.0) - longint'(time_origin * 1000.0)) / 1000.0;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0.2f ns cycle %0d: %s%s", run_time(), cycle, seed_label, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.2f ns cycle %0d: %s", run_time(), cycle, message);
  endfunction

  // Stop at the first mismatch: later ones follow from it.
  task automatic mismatch(input string signal, input logic [31:0] dut_value,
                          input logic [31:0] model_value);
    mismatches++;
    if (keep_going) begin
      if (mismatches <= MISMATCH_LINES) fail($sformatf("%s differs: dut %0h, model %0h", signal, dut_value, model_value));
      else errors++;
      return;
    end
    fail($sformatf("%s differs: dut %0h, model %0h", signal, dut_value, model_value));
    report_seeds();
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // random numbers of our own, so the stimulus does not follow $urandom

  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // uniform in [-1, 1)
  function automatic real random_real();
    return real'($signed(random32())) / 2147483648.0;
  endfunction

  // each test and seed draws its own stimulus
  function automatic void seed_random(input int number, input string name);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(number) * 64'h2545f4914f6cdd1d);
    for (int k = 0; k < name.len(); k++)
      random_state = (random_state ^ 64'(name[k])) * 64'h100000001b3;
    if (random_state == 0) random_state = 1;
  endfunction

  // the ring clock starts at an offset that no simple ratio gives
  function automatic real draw_ring_offset();
    return 3.0 + 41.0 * (real'(random32() % 10000) / 10000.0);
  endfunction

  // ---------------------------------------------------------------------
  // smp bookkeeping: cycle counts at the rising edge, everything else at
  // the falling edge, where the outputs are steady

  int cycle = 0;
  int since_release = -1;
  int reset_cycles = 0;
  bit smp_compare = 1'b0;
  bit data_held = 1'b0;
  int dp_reset_at = -1;
  int dp_reset_length = 0;
  bit sample_valid_at [64];
  bit reset_at [64];
  logic [11:0] sample_i_at [64];
  logic [11:0] sample_q_at [64];
  bit expect_passthrough = 1'b0;
  int passthrough_checked = 0;

  always @(posedge smp_clk) cycle = cycle + 1;

  // ---------------------------------------------------------------------
  // echo channel
  //
  // A symbol taken at the end of cycle m echoes in the sample of cycle c as
  // pulse(c - m - channel_base - channel_center - channel_shift). With
  // channel_base = 2 d + 24 the pulse centre sits on filter tap
  // channel_center for a read distance d and mu = 0.

  int constellation_size = 16;
  // The specification leaves the map undefined after power-up and has the
  // software write every entry it uses. The bench keeps that rule: it notes
  // each entry written since time zero and the CONTROL and BLANK_CODE that
  // its acknowledged writes left, and fails a run that turns cancellation or
  // the LMS on while a code that its traffic sends, or the gap code, is
  // unwritten.
  bit map_written [256] = '{default: 1'b0};
  logic [15:0] control_now = 16'h0000;
  logic [7:0] blank_now = 8'h00;
  logic [7:0] constellation_code [256];
  int constellation_i [256];
  int constellation_q [256];

  int symbol_history_i [HISTORY];
  int symbol_history_q [HISTORY];
  bit symbol_history_valid [HISTORY];

  int channel_base = 152;
  real channel_center = 16.0;
  real channel_shift = 0.0;
  real channel_rate = 0.0;
  real channel_jitter = 0.0;
  real channel_gain = 6.5;
  real channel_frequency = 0.0;
  real channel_phase = 0.0;
  int pulse_count = 3;
  real pulse_sigma = 1.3;
  real pulse_offset [4];
  real pulse_i [4];
  real pulse_q [4];
  real far_amplitude = 0.0;
  real far_frequency = 0.013;
  real far_phase = 0.0;
  real far_symbol_i = 1.0;
  real far_symbol_q = 1.0;
  real noise_amplitude = 0.0;
  real noise_sigma = 0.0;

  // extra echo that the taps can only learn as an alternating tap pattern
  bit extra_on = 1'b0;
  real extra_weight [4];
  real extra_tap_i [TAPS];
  real extra_tap_q [TAPS];

  // smooth moves of the echo delay
  real move_start = 0.0;
  real move_distance = 0.0;
  int move_begin = 0;
  int move_length = 0;

  // oscillation of the echo delay
  real swing_amplitude = 0.0;
  real swing_period = 1.0;

  // traffic
  bit traffic_on = 1'b0;
  bit random_inputs = 1'b0;
  int gap_begin = -1;
  int gap_end = -1;

  // with a spacing, samples come in four cycles of every sample_spacing
  int sample_spacing = 0;

  // per-cycle history of what went into the port, by cycle modulo 64
  real echo_i_at [64];
  real echo_q_at [64];
  real other_i_at [64];
  real other_q_at [64];
  bit phase_at [64];
  int clipped = 0;

  function automatic void pulse_value(input real t, output real p_i, output real p_q);
    p_i = 0.0;
    p_q = 0.0;
    for (int k = 0; k < pulse_count; k++) begin
      real x = (t - pulse_offset[k]) / pulse_sigma;
      if (x > -6.0 && x < 6.0) begin
        real height = $exp(-0.5 * x * x);
        p_i += pulse_i[k] * height;
        p_q += pulse_q[k] * height;
      end
    end
  endfunction

  // Pulse values by place in the echo sum. A place sees the same time
  // offset in every cycle while the delay stands, so its values are kept
  // until the delay or the pulse changes.
  localparam int ECHO_SPAN = 41;

  real pulse_kept_i [ECHO_SPAN];
  real pulse_kept_q [ECHO_SPAN];
  real pulse_kept_delay [ECHO_SPAN];
  bit pulse_kept [ECHO_SPAN];

  // echo of the filter's own delay grid, before rotation
  function automatic void grid_echo(input int at, output real out_i, output real out_q);
    out_i = 0.0;
    out_q = 0.0;
    for (int k = 0; k < TAPS; k++) begin
      int slot = (at - channel_base - k) & (HISTORY - 1);
      if (symbol_history_valid[slot]) begin
        real a_i = real'(symbol_history_i[slot]);
        real a_q = real'(symbol_history_q[slot]);
        out_i += a_i * extra_tap_i[k] - a_q * extra_tap_q[k];
        out_q += a_i * extra_tap_q[k] + a_q * extra_tap_i[k];
      end
    end
  endfunction

  function automatic void echo_value(input int at, input real shift, output real out_i,
                                     output real out_q);
    real delay = real'(channel_base) + channel_center + shift;
    int first = at - $rtoi($floor(delay)) - 20;
    real sum_i = 0.0;
    real sum_q = 0.0;
    real turn, cosine, sine;
    for (int m = first; m < first + ECHO_SPAN; m++) begin
      int slot = m & (HISTORY - 1);
      if (symbol_history_valid[slot]) begin
        int place = m - first;
        real p_i, p_q;
        real a_i = real'(symbol_history_i[slot]);
        real a_q = real'(symbol_history_q[slot]);
        if (!pulse_kept[place] || pulse_kept_delay[place] != delay) begin
          pulse_value(real'(at - m) - delay, p_i, p_q);
          pulse_kept_i[place] = p_i;
          pulse_kept_q[place] = p_q;
          pulse_kept_delay[place] = delay;
          pulse_kept[place] = 1'b1;
        end
        p_i = pulse_kept_i[place];
        p_q = pulse_kept_q[place];
        sum_i += a_i * p_i - a_q * p_q;
        sum_q += a_i * p_q + a_q * p_i;
      end
    end
    sum_i *= channel_gain;
    sum_q *= channel_gain;
    if (extra_on) begin
      for (int k = -1; k <= 2; k++) begin
        real g_i, g_q;
        grid_echo(at + k, g_i, g_q);
        sum_i += extra_weight[k + 1] * g_i;
        sum_q += extra_weight[k + 1] * g_q;
      end
    end
    turn = TWO_PI * channel_phase;
    cosine = $cos(turn);
    sine = $sin(turn);
    out_i = sum_i * cosine - sum_q * sine;
    out_q = sum_q * cosine + sum_i * sine;
  endfunction

  function automatic int saturate12(input real value);
    int rounded = $rtoi($floor(value + 0.5));
    if (rounded > 2047) begin
      clipped++;
      return 2047;
    end
    if (rounded < -2048) begin
      clipped++;
      return -2048;
    end
    return rounded;
  endfunction

  // ---------------------------------------------------------------------
  // residual statistics, per sample phase

  bit measuring = 1'b0;
  real echo_power [2];
  real error_power [2];
  int measured [2];
  real error_peak = 0.0;
  int saturated = 0;
  real cross_i = 0.0;
  real cross_q = 0.0;

  // bursts of large estimate errors, as a slip may cause
  bit watch_bursts = 1'b0;
  real burst_level = 0.0;
  int burst_count = 0;
  int burst_start = -1000000;
  int burst_longest = 0;

  task automatic clear_statistics();
    for (int p = 0; p < 2; p++) begin
      echo_power[p] = 0.0;
      error_power[p] = 0.0;
      measured[p] = 0;
    end
    error_peak = 0.0;
    cross_i = 0.0;
    cross_q = 0.0;
  endtask

  // echo return loss enhancement of one sample phase, in dB
  function automatic real enhancement(input int p);
    if (measured[p] == 0 || echo_power[p] <= 0.0) return 0.0;
    if (error_power[p] <= 0.0) return 99.0;
    return 10.0 * $log10(echo_power[p] / error_power[p]);
  endfunction

  function automatic real enhancement_all();
    real e = echo_power[0] + echo_power[1];
    real r = error_power[0] + error_power[1];
    if (e <= 0.0) return 0.0;
    if (r <= 0.0) return 99.0;
    return 10.0 * $log10(e / r);
  endfunction

  // ---------------------------------------------------------------------
  // figures

  bit latency_on = 1'b0;
  int sample_queue [$];
  int sample_latency_max = 0;
  int residual_count = 0;
  bit counting = 1'b0;

  // carrier latency, by perturbing one sample that the shadow model does not see
  int perturb_at = -1;
  int perturbed_cycle = -1;
  int carrier_latency = -1;
  bit shadow_compare = 1'b0;

  // ---------------------------------------------------------------------
  // slips and the estimate error around them
  //
  // A slip is placed at the cycle that ends on the sym edge applying it. Its
  // window holds the residuals from SLIP_SPAN cycles before to SLIP_SPAN
  // after, which covers the estimate pipeline (21 cycles), the window (3)
  // and the ignored residuals (48). Residuals outside every window are the
  // steady state.

  localparam int SLIP_SPAN = 60;

  // Estimate error bound: no judged residual, at a slip or in steady state,
  // may be further from the ideal echo than 0.25 of the echo's RMS amplitude.
  localparam real ESTIMATE_BOUND = 0.25;

  typedef struct {
    int  at;
    bit  advance;
    bit  flipped;
    bit  raised_phase;
    real peak;
    int  peak_offset;
  } slip_record;

  slip_record slips [$];
  bit request_before = 1'b0;
  bit phase_before = 1'b0;
  bit raised_phase = 1'b0;
  bit slip_covered [2][2];

  bit judging = 1'b0;
  real error_bound = 0.0;
  real error_at [128];
  real echo_power_at [128];
  bit recorded_at [128];
  int steady_count = 0;
  real steady_error_power = 0.0;
  real steady_echo_power = 0.0;
  real steady_peak = 0.0;
  int steady_peak_at = 0;
  int over_bound = 0;

  // the weakest sample phase of the windows after the planned slips
  real lowest_window = 0.0;
  int lowest_phase = 0;
  string lowest_case = "";

  function automatic string offset_text(input int offset);
    if (offset < 0) return $sformatf("%0d", offset);
    return $sformatf("+%0d", offset);
  endfunction

  function automatic string slip_name(input slip_record slip);
    string direction = "retard";
    string pairing = "normal";
    if (slip.advance) direction = "advance";
    if (slip.flipped) pairing = "flipped";
    return {direction, " from ", pairing};
  endfunction

  // The request registers are read from the model. A request is first seen
  // in the cycle after the one that raised it, and is applied in the first
  // cycle that ends on a sym edge.
  task automatic watch_slips();
    bit request = model.slip_advance || model.slip_retard;
    if (!smp_compare || since_release < 0 || test_mode) begin
      request_before = 1'b0;
      return;
    end
    if (request && !request_before) raised_phase = phase_before;
    if (request && dut_symbol_phase === 1'b1) begin
      slip_record slip;
      slip.at = cycle;
      slip.advance = model.slip_advance;
      slip.flipped = model.pairing;
      slip.raised_phase = raised_phase;
      slip.peak = 0.0;
      slip.peak_offset = 0;
      slips.push_back(slip);
      slip_covered[int'(slip.advance)][int'(raised_phase)] = 1'b1;
    end
    request_before = request;
    phase_before = dut_symbol_phase;
  endtask

  // Judge each residual once every slip that could be near it is known.
  task automatic judge_residual();
    int at = cycle - SLIP_SPAN - 1;
    int slot = at & 127;
    int near = -1;
    real size;
    if (!recorded_at[slot]) return;
    recorded_at[slot] = 1'b0;
    size = error_at[slot];

    // the latest slip near enough; slips are kept in time order
    for (int k = slips.size() - 1; k >= 0 && at - slips[k].at <= SLIP_SPAN; k--)
      if (slips[k].at - at <= SLIP_SPAN) begin
        near = k;
        break;
      end
    if (near < 0) begin
      steady_count++;
      steady_error_power += size * size;
      steady_echo_power += echo_power_at[slot];
      if (size > steady_peak) begin
        steady_peak = size;
        steady_peak_at = at;
      end
    end else if (size > slips[near].peak) begin
      slips[near].peak = size;
      slips[near].peak_offset = at - slips[near].at;
    end
    if (size > error_bound) begin
      over_bound++;
      if (over_bound <= 20) begin
        if (near < 0)
          fail($sformatf("estimate error %0.1f above the bound of %0.1f in cycle %0d, no slip near", size,
                         error_bound, at));
        else
          fail($sformatf("estimate error %0.1f above the bound of %0.1f at cycle %s of the %s",
                         size, error_bound, offset_text(at - slips[near].at), slip_name(slips[near])));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // falling edge of smp: check the outputs of the cycle, then drive inputs

  always @(negedge smp_clk) begin
    smp_cycle();
  end

  function automatic logic [13:0] extend12(input logic [11:0] value);
    return {{2{value[11]}}, value};
  endfunction

  task automatic smp_cycle();
    bit sampled_low = !smp_rst_n && !test_mode;

    // reset as the design saw it at the start of this cycle
    if (sampled_low) begin
      since_release = -1;
      reset_cycles++;
    end else if (since_release < 0 && reset_cycles > 0) begin
      since_release = 0;
      if (!test_mode) data_held = 1'b0;
      if (!smp_compare) note("first datapath reset has acted");
      smp_compare = 1'b1;
      reset_cycles = 0;
    end else if (since_release >= 0) begin
      since_release++;
    end

    compare_smp();
    check_ports();
    watch_tree();
    watch_slips();
    watch_residual();
    judge_residual();
    watch_lock();
    watch_answers();
    watch_status_flags();
    drive_smp();
  endtask

  task automatic compare_smp();
    if (!smp_compare) return;
    if (dut_residual_valid !== model_residual_valid)
      mismatch("residual_valid", 32'(dut_residual_valid), 32'(model_residual_valid));
    if (dut_symbol_phase !== model_symbol_phase)
      mismatch("symbol_phase", 32'(dut_symbol_phase), 32'(model_symbol_phase));
    if (since_release >= 3 && !data_held) begin
      if (dut_residual_i !== model_residual_i)
        mismatch("residual_i", 32'(dut_residual_i), 32'(model_residual_i));
      if (dut_residual_q !== model_residual_q)
        mismatch("residual_q", 32'(dut_residual_q), 32'(model_residual_q));
    end
  endtask

  // port rules of the specification, judged on the design alone
  task automatic check_ports();
    int back = (cycle - 3) & 63;
    if (!smp_compare) return;
    if (since_release >= 0 && dut_symbol_phase !== 1'(since_release))
      fail($sformatf("symbol_phase %0d in cycle %0d after reset", dut_symbol_phase,
                     since_release));
    if ((since_release < 0 && reset_cycles >= 2) || (since_release >= 0 && since_release < 3)) begin
      if (dut_residual_valid !== 1'b0) fail("residual_valid high in or just after a datapath reset");
    end else if (since_release >= 3 && !reset_at[back]) begin
      if (dut_residual_valid !== sample_valid_at[back])
        fail($sformatf("residual_valid %0d but sample_valid was %0d three cycles before",
                       dut_residual_valid, sample_valid_at[back]));
    end
  endtask

  // tree sums beyond the range of a filter output, from the model's partial sums
  int tree_saturations = 0;

  function automatic bit beyond_output(input int sum);
    int rounded = (sum + 32) >>> 6;
    return rounded > 32767 || rounded < -32768;
  endfunction

  task automatic watch_tree();
    if (since_release < 0 || test_mode) return;
    if (beyond_output(model.partial_even_i) || beyond_output(model.partial_even_q)
        || beyond_output(model.partial_odd_i) || beyond_output(model.partial_odd_q))
      tree_saturations++;
  endtask

  task automatic watch_residual();
    int back = (cycle - 3) & 63;
    real error_i, error_q, error, echo;
    int p;

    // figures
    if (latency_on && since_release >= 0) begin
      if (dut_residual_valid) begin
        if (sample_queue.size() == 0) fail("residual_valid without a sample");
        else begin
          int taken = sample_queue.pop_front();
          if (cycle - taken > sample_latency_max) sample_latency_max = cycle - taken;
        end
      end
    end
    if (counting && dut_residual_valid) residual_count++;

    // carrier latency: the first residual after the perturbed one that differs
    if (shadow_compare && since_release >= 3) begin
      bit differs = dut_residual_i !== shadow_residual_i || dut_residual_q !== shadow_residual_q;
      if (perturbed_cycle < 0 || cycle < perturbed_cycle + 3) begin
        if (differs) fail("shadow model differs before the perturbation");
      end else if (cycle == perturbed_cycle + 3) begin
        if (!differs) fail("perturbed sample left its residual unchanged");
      end else if (differs && carrier_latency < 0) begin
        carrier_latency = cycle - (perturbed_cycle + 3);
        shadow_compare = 1'b0;
      end else if (cycle > perturbed_cycle + 64) begin
        fail("no residual followed the perturbed one within 60 cycles");
        shadow_compare = 1'b0;
      end
    end

    // with cancellation off the residual is the sample
    if (expect_passthrough && since_release >= 3 && !reset_at[back]) begin
      passthrough_checked++;
      if (dut_residual_i !== extend12(sample_i_at[back]) || dut_residual_q !== extend12(sample_q_at[back]))
        fail($sformatf("residual %0h %0h is not the sample %0h %0h with cancellation off",
                       dut_residual_i, dut_residual_q, sample_i_at[back], sample_q_at[back]));
    end

    // estimate error against the ideal echo
    recorded_at[cycle & 127] = 1'b0;
    if (since_release < 3 || reset_at[back] || !dut_residual_valid) return;
    if (dut_residual_i == 14'h1fff || dut_residual_i == 14'h2000 || dut_residual_q == 14'h1fff
        || dut_residual_q == 14'h2000) saturated++;
    error_i = real'($signed(dut_residual_i)) - other_i_at[back];
    error_q = real'($signed(dut_residual_q)) - other_q_at[back];
    error = error_i * error_i + error_q * error_q;
    echo = echo_i_at[back] * echo_i_at[back] + echo_q_at[back] * echo_q_at[back];
    p = int'(phase_at[back]);
    if (judging) begin
      error_at[cycle & 127] = $sqrt(error);
      echo_power_at[cycle & 127] = echo;
      recorded_at[cycle & 127] = 1'b1;
    end
    if (measuring) begin
      echo_power[p] += echo;
      error_power[p] += error;
      measured[p]++;
      if (error > error_peak) error_peak = error;
      begin
        real estimate_i = echo_i_at[back] - error_i;
        real estimate_q = echo_q_at[back] - error_q;
        cross_i += estimate_i * echo_i_at[back] + estimate_q * echo_q_at[back];
        cross_q += estimate_q * echo_i_at[back] - estimate_i * echo_q_at[back];
      end
    end
    if (watch_bursts && error > burst_level) begin
      if (cycle - burst_start >= 48) begin
        burst_count++;
        burst_start = cycle;
      end
      if (cycle - burst_start + 1 > burst_longest) burst_longest = cycle - burst_start + 1;
    end
  endtask

  task automatic drive_smp();
    int slot = cycle & 63;
    real shift, echo_i, echo_q, other_i, other_q;

    // datapath reset
    smp_rst_n = !(dp_reset_at >= 0 && cycle >= dp_reset_at && cycle < dp_reset_at + dp_reset_length);
    if (!smp_rst_n) begin
      control_now = 16'h0000;
      blank_now = 8'h00;
    end
    reset_at[slot] = !smp_rst_n || since_release < 0;

    // symbols: a new one in the first cycle of a sym period, taken at its end
    if (dut_symbol_phase === 1'b1) begin
      int history_slot = cycle & (HISTORY - 1);
      symbol_history_valid[history_slot] = symbol_valid;
      symbol_history_i[history_slot] = symbol_valid ? constellation_i[symbol_code] : 0;
      symbol_history_q[history_slot] = symbol_valid ? constellation_q[symbol_code] : 0;
    end else begin
      symbol_history_valid[cycle & (HISTORY - 1)] = 1'b0;
      if (random_inputs) begin
        symbol_valid = random32() % 4 != 0;
        symbol_code = 8'(random32());
      end else if (traffic_on && !(cycle >= gap_begin && cycle < gap_end)) begin
        symbol_valid = 1'b1;
        symbol_code = constellation_code[random_below(constellation_size)];
      end else begin
        symbol_valid = 1'b0;
        symbol_code = 8'(random32());
      end
    end

    // echo delay
    if (move_length > 0) begin
      int elapsed = cycle - move_begin;
      if (elapsed >= move_length) begin
        channel_shift = move_start + move_distance;
        move_length = 0;
      end else if (elapsed >= 0) begin
        real x = real'(elapsed) / real'(move_length);
        channel_shift = move_start + move_distance * (x - $sin(TWO_PI * x) / TWO_PI);
      end
    end
    channel_shift += channel_rate;
    shift = channel_shift;
    if (swing_amplitude != 0.0)
      shift += swing_amplitude * $sin(TWO_PI * real'(cycle) / swing_period);
    if (channel_jitter != 0.0) shift += channel_jitter * random_real();
    channel_phase += channel_frequency;
    if (channel_phase >= 1.0) channel_phase -= 1.0;
    if (channel_phase < 0.0) channel_phase += 1.0;

    // sample
    echo_value(cycle, shift, echo_i, echo_q);
    if (cycle % 2 == 0) begin
      far_symbol_i = (random32() & 1) != 0 ? 1.0 : -1.0;
      far_symbol_q = (random32() & 1) != 0 ? 1.0 : -1.0;
    end
    far_phase += far_frequency;
    if (far_phase >= 1.0) far_phase -= 1.0;
    other_i = far_amplitude * (far_symbol_i * $cos(TWO_PI * far_phase)
                               - far_symbol_q * $sin(TWO_PI * far_phase))
              + noise_amplitude * random_real();
    other_q = far_amplitude * (far_symbol_q * $cos(TWO_PI * far_phase)
                               + far_symbol_i * $sin(TWO_PI * far_phase))
              + noise_amplitude * random_real();

    // Gaussian noise draws only where a run asks for it, so the other runs
    // keep their stimulus
    if (noise_sigma != 0.0) begin
      real radius = noise_sigma * $sqrt(-2.0 * $ln(0.5 - 0.5 * random_real()));
      real angle = 0.5 * TWO_PI * random_real();
      other_i += radius * $cos(angle);
      other_q += radius * $sin(angle);
    end

    if (random_inputs) begin
      sample_valid = random32() % 3 != 0;
      sample_i = 12'(random32());
      sample_q = 12'(random32());
      echo_i = 0.0;
      echo_q = 0.0;
    end else begin
      sample_valid = traffic_on && (sample_spacing == 0 || cycle % sample_spacing < 4);
      sample_i = 12'(saturate12(echo_i + other_i));
      sample_q = 12'(saturate12(echo_q + other_q));
    end
    shadow_sample_i = sample_i;
    shadow_sample_q = sample_q;

    // one sample off the estimate's direction, for the carrier latency
    if (perturb_at >= 0 && cycle >= perturb_at && perturbed_cycle < 0 && since_release >= 0) begin
      real size = $sqrt(echo_i * echo_i + echo_q * echo_q);
      if (size > 1000.0) begin
        sample_i = 12'(saturate12(echo_i + other_i - 1400.0 * echo_q / size));
        sample_q = 12'(saturate12(echo_q + other_q + 1400.0 * echo_i / size));
        perturbed_cycle = cycle;
      end
    end

    echo_i_at[slot] = echo_i;
    echo_q_at[slot] = echo_q;
    other_i_at[slot] = real'($signed(sample_i)) - echo_i;
    other_q_at[slot] = real'($signed(sample_q)) - echo_q;
    phase_at[slot] = dut_symbol_phase;
    sample_valid_at[slot] = sample_valid;
    sample_i_at[slot] = sample_i;
    sample_q_at[slot] = sample_q;

    if (latency_on && sample_valid && smp_rst_n && since_release >= 0) sample_queue.push_back(cycle);
  endtask

  // ---------------------------------------------------------------------
  // ring side

  int ring_high_edges = 3;
  bit ring_compare = 1'b0;
  bit ring_lock = 1'b0;
  real ring_assert_time = -1.0;
  int ring_timeout = 4000;
  int access_first_cycle = -1;
  bit mark_first = 1'b0;
  int access_done_cycle = -1;
  real access_done_time = -1.0;

  bit ring_edge_handled = 1'b1;

  // The ring clock runs from ring_offset after its start until
  // ring_generation moves on, and then stops low so that no edge is lost.
  int ring_generation = 0;

  task automatic ring_clock();
    int generation = ring_generation;
    #(ring_offset);
    forever begin
      #(ring_period / 2.0);
      if (generation != ring_generation && !ring_clk) break;
      ring_clk = ~ring_clk;
    end
  endtask

  always @(posedge ring_clk) begin
    if (!ring_rst_n && !test_mode) ring_high_edges = 0;
    else if (ring_high_edges < 3) ring_high_edges++;
    ring_edge_handled = ring_high_edges >= 3;
  end

  always @(negedge ring_clk) begin
    if (ring_compare) begin
      if (dut_ring_out_valid !== model_ring_out_valid)
        mismatch("ring_out_valid", 32'(dut_ring_out_valid), 32'(model_ring_out_valid));
      if ((dut_ring_out_valid || model_ring_out_valid) && dut_ring_out_data !== model_ring_out_data)
        mismatch("ring_out_data", dut_ring_out_data, model_ring_out_data);
    end
    if (!ring_rst_n && !test_mode && dut_ring_out_valid === 1'b1 && ring_compare)
      fail("ring_out_valid high during a ring reset");
  end

  function automatic logic [31:0] ring_word(input bit write, input logic [3:0] node,
                                            input logic [9:0] address, input logic [15:0] data);
    return {write, 1'b0, node, address, data};
  endfunction

  task automatic ring_acquire();
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // One word out and its return one ring cycle later. handled tells whether
  // the node was out of reset for this word, so a missing return is an error.
  task automatic ring_pass(input logic [31:0] word, output bit returned, output logic [31:0] back,
                           output bit handled);
    real sent_time;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    sent_time = $realtime;
    if (mark_first) begin
      access_first_cycle = cycle;
      mark_first = 1'b0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    handled = ring_edge_handled && (ring_rst_n || test_mode) && ring_assert_time < sent_time;
    returned = dut_ring_out_valid;
    back = dut_ring_out_data;
    if (handled && !returned) fail($sformatf("ring word %08h was not forwarded", word));
    if (!handled && returned) fail($sformatf("ring word %08h forwarded during a ring reset", word));
  endtask

  // a master's access: repeat the word until it returns with ACK
  task automatic ring_access(input bit write, input logic [9:0] address, input logic [15:0] data,
                             output logic [15:0] read_data);
    logic [31:0] word = ring_word(write, NODE, address, write ? data : 16'h0000);
    logic [31:0] back;
    bit returned, handled;
    int tries = 0;
    ring_acquire();
    access_first_cycle = -1;
    access_done_cycle = -1;
    mark_first = 1'b1;
    forever begin
      ring_pass(word, returned, back, handled);
      if (returned) begin
        if (back[30]) begin
          access_done_cycle = cycle;
          access_done_time = $realtime;
          if (back[31] != write || back[29:26] != NODE || back[25:16] != address
              || (write && back[15:0] != data))
            fail($sformatf("ring word %08h came back as %08h", word, back));
          read_data = back[15:0];
          if (write) note_write(address, data);
          break;
        end
        if (back != word) fail($sformatf("ring word %08h came back changed as %08h", word, back));
      end
      tries++;
      if (tries > ring_timeout) begin
        fail($sformatf("ring word %08h never came back with ACK", word));
        read_data = 16'hxxxx;
        break;
      end
    end
    ring_release();
  endtask

  // an acknowledged write, as the map rule above counts it
  function automatic void note_write(input logic [9:0] address, input logic [15:0] data);
    if (address[9:8] == 2'b01) map_written[address[7:0]] = 1'b1;
    if (address == CONTROL) control_now = data & 16'h000f;
    if (address == BLANK_CODE) blank_now = data[7:0];
    if ((control_now & (CANCEL | LMS)) == 16'h0000) return;
    if (!map_written[blank_now])
      fail($sformatf("bench rule: CONTROL %04h with the gap code's map entry %02h unwritten since power-up",
                     control_now, blank_now));
    for (int k = 0; k < constellation_size; k++)
      if (!map_written[constellation_code[k]])
        fail($sformatf("bench rule: CONTROL %04h with map entry %02h unwritten since power-up",
                       control_now, constellation_code[k]));
  endfunction

  task automatic write_register(input logic [9:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [9:0] address, output logic [15:0] data);
    ring_access(1'b0, address, 16'h0000, data);
    if (address == DISTANCE) check_lock_bits(data);
    if (address == STATUS) check_status_bits(data);
  endtask

  task automatic write_map(input logic [7:0] code, input int value_i, input int value_q);
    write_register(MAP + 10'(code), {8'(value_i), 8'(value_q)});
  endtask

  task automatic read_map(input logic [7:0] code, output logic [15:0] data);
    read_register(MAP + 10'(code), data);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [15:0] expected,
                                 input string what);
    logic [15:0] data;
    read_register(address, data);
    if ((address == DISTANCE ? data & DISTANCE_BITS : data) !== expected)
      fail($sformatf("%s: register %03h reads %04h, expected %04h", what, address, data, expected));
  endtask

  task automatic read_distance(output int distance);
    logic [15:0] data;
    read_register(DISTANCE, data);
    distance = int'(data[12:0]);
  endtask

  // poll STATUS until READY and CLEARED
  task automatic wait_ready();
    logic [15:0] status;
    int polls = 0;
    forever begin
      read_register(STATUS, status);
      if ((status & (READY | CLEARED)) == (READY | CLEARED)) break;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("STATUS stays at %04h, never READY and CLEARED", status));
        break;
      end
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic smp_cycles(input int count);
    repeat (count) @(negedge smp_clk);
  endtask

  // ---------------------------------------------------------------------
  // distance watch: a second master thread that logs every change of d

  bit watch_distance = 1'b0;
  int distance_now = -1;
  int distance_changes = 0;
  int distance_low = 1 << 20;
  int distance_high = -1;

  task automatic distance_watcher();
    int d;
    while (watch_distance) begin
      read_distance(d);
      if (d != distance_now) begin
        if (distance_now >= 0) distance_changes++;
        distance_now = d;
      end
      if (d < distance_low) distance_low = d;
      if (d > distance_high) distance_high = d;
      ring_cycles(2);
    end
  endtask

  task automatic start_distance_watch();
    distance_changes = 0;
    distance_low = 1 << 20;
    distance_high = -1;
    watch_distance = 1'b1;
    fork
      distance_watcher();
    join_none
  endtask

  task automatic stop_distance_watch();
    watch_distance = 1'b0;
    ring_cycles(12);
  endtask

  // ---------------------------------------------------------------------
  // lock flags
  //
  // The model's flags are followed in every cycle against the stimulus'
  // truth over the last LOCK_WINDOW valid residuals: the estimate error
  // against the echo, and for the carrier loop the estimate's turn. The
  // design's flags reach the bench only in DISTANCE answers, which the ring
  // comparison holds to the model's bit for bit. Index 0 is the timing loop,
  // 1 the carrier loop, and times are in smp cycles.

  localparam int LOCK_WINDOW = 256;
  localparam real LOCK_CONVERGED_DB = 20.0;
  localparam real LOCK_TURN_DEGREES = 5.0;

  // A set takes 1,020 cycles with every error small but up to 10,000 under
  // the far-end signal of workload, and a clear up to 1,300, so the limits
  // leave room above the slowest cases.
  localparam int LOCK_SET_LIMIT = 12000;
  localparam int LOCK_CLEAR_LIMIT = 2000;

  // the clear mark, then two upd edges
  localparam int LOCK_OFF_CYCLES = 8;

  string lock_name [2] = '{"timing", "carrier"};
  bit lock_judged = 1'b0;
  bit lock_reads_on = 1'b0;
  bit lock_was_on [2];
  bit lock_was_flag [2];
  bit lock_was_reset = 1'b1;
  bit lock_upd_next = 1'b0;
  int lock_off [2];
  int lock_converged [2];
  bit lock_set_missed [2];
  int lock_disturbed [2];
  int lock_clear_first [2];

  // figures of the whole run, over every seed of slip_seeds
  int lock_set_count [2] = '{0, 0};
  int lock_set_early [2] = '{0, 0};
  int lock_set_latest [2] = '{-1, -1};
  int lock_clear_count [2] = '{0, 0};
  int lock_clear_latest [2] = '{-1, -1};
  int lock_reads_done = 0;
  int lock_bits_seen [2] = '{0, 0};
  bit lock_any_used = 1'b0;

  real truth_echo [LOCK_WINDOW];
  real truth_error [LOCK_WINDOW];
  real truth_cross_i [LOCK_WINDOW];
  real truth_cross_q [LOCK_WINDOW];
  real truth_echo_sum = 0.0;
  real truth_error_sum = 0.0;
  real truth_cross_i_sum = 0.0;
  real truth_cross_q_sum = 0.0;
  int truth_fill = 0;
  int truth_next = 0;

  task automatic clear_lock();
    for (int l = 0; l < 2; l++) begin
      lock_was_on[l] = 1'b0;
      lock_was_flag[l] = 1'b0;
      lock_converged[l] = -1;
      lock_set_missed[l] = 1'b0;
      lock_disturbed[l] = -1;
      lock_clear_first[l] = -1;
      lock_off[l] = 0;
    end
    lock_was_reset = 1'b1;
    lock_judged = 1'b0;
    lock_reads_on = 1'b0;
    clear_truth();
  endtask

  task automatic clear_truth();
    truth_echo_sum = 0.0;
    truth_error_sum = 0.0;
    truth_cross_i_sum = 0.0;
    truth_cross_q_sum = 0.0;
    truth_fill = 0;
    truth_next = 0;
  endtask

  function automatic bit truth_converged(input int l);
    real turn;
    if (truth_fill < LOCK_WINDOW || truth_echo_sum <= 0.0) return 1'b0;
    if (truth_error_sum * (10.0 ** (LOCK_CONVERGED_DB / 10.0)) > truth_echo_sum) return 1'b0;
    turn = $atan2(truth_cross_q_sum, truth_cross_i_sum) * 57.29578;
    return l == 0 || (turn <= LOCK_TURN_DEGREES && turn >= -LOCK_TURN_DEGREES);
  endfunction

  task automatic add_truth();
    int back = (cycle - 3) & 63;
    real error_i, error_q, estimate_i, estimate_q, echo, error, cross_i, cross_q;
    if (since_release < 0) begin
      clear_truth();
      return;
    end
    if (since_release < 3 || reset_at[back] || dut_residual_valid !== 1'b1 || test_mode) return;
    error_i = real'($signed(dut_residual_i)) - other_i_at[back];
    error_q = real'($signed(dut_residual_q)) - other_q_at[back];
    estimate_i = echo_i_at[back] - error_i;
    estimate_q = echo_q_at[back] - error_q;
    echo = echo_i_at[back] * echo_i_at[back] + echo_q_at[back] * echo_q_at[back];
    error = error_i * error_i + error_q * error_q;
    cross_i = estimate_i * echo_i_at[back] + estimate_q * echo_q_at[back];
    cross_q = estimate_q * echo_i_at[back] - estimate_i * echo_q_at[back];
    if (truth_fill == LOCK_WINDOW) begin
      truth_echo_sum -= truth_echo[truth_next];
      truth_error_sum -= truth_error[truth_next];
      truth_cross_i_sum -= truth_cross_i[truth_next];
      truth_cross_q_sum -= truth_cross_q[truth_next];
    end else begin
      truth_fill++;
    end
    truth_echo[truth_next] = echo;
    truth_error[truth_next] = error;
    truth_cross_i[truth_next] = cross_i;
    truth_cross_q[truth_next] = cross_q;
    truth_echo_sum += echo;
    truth_error_sum += error;
    truth_cross_i_sum += cross_i;
    truth_cross_q_sum += cross_q;
    truth_next = (truth_next + 1) % LOCK_WINDOW;
  endtask

  task automatic watch_lock();
    bit reset = model.rst_dp;
    bit upd = lock_upd_next;
    if (!smp_compare) return;
    lock_upd_next = model.upd_edge;
    add_truth();
    for (int l = 0; l < 2; l++) begin
      bit on = l == 0 ? model.cfg_timing : model.cfg_carrier;
      bit flag = l == 0 ? model.timing_lock : model.carrier_lock;

      // The flag moves only at upd edges. With the loop off or the datapath
      // in reset it clears within LOCK_OFF_CYCLES, and it stays clear until
      // READY.
      if (!lock_was_on[l] || lock_was_reset) lock_off[l]++;
      else lock_off[l] = 0;
      if (flag != lock_was_flag[l] && !upd)
        fail($sformatf("%s lock flag changed between upd edges", lock_name[l]));
      if (flag && (lock_off[l] > LOCK_OFF_CYCLES || (lock_off[l] == 0 && !model.ready)))
        fail($sformatf("%s lock flag set with its loop off, in a datapath reset or before READY", lock_name[l]));

      if (on && lock_judged) lock_any_used = 1'b1;
      if (!on || reset || !truth_converged(l)) begin
        lock_converged[l] = -1;
        lock_set_missed[l] = 1'b0;
      end else begin
        lock_converged[l]++;
      end
      if (on && !reset && lock_disturbed[l] >= 0) lock_disturbed[l]++;

      if (flag && !lock_was_flag[l]) begin
        lock_set_count[l]++;
        if (lock_converged[l] < 0) lock_set_early[l]++;
        else if (lock_converged[l] > lock_set_latest[l]) lock_set_latest[l] = lock_converged[l];
      end
      if (!flag && lock_was_flag[l] && on && lock_was_on[l] && !reset) begin
        lock_clear_count[l]++;
        if (lock_clear_first[l] < 0) begin
          lock_clear_first[l] = lock_disturbed[l];
          if (lock_disturbed[l] > lock_clear_latest[l]) lock_clear_latest[l] = lock_disturbed[l];
        end
        if (lock_disturbed[l] < 0 && lock_judged)
          fail($sformatf("%s lock flag cleared in steady state", lock_name[l]));
      end

      // set within the limit once the loop has converged
      if (!flag && lock_judged && !lock_set_missed[l] && lock_converged[l] > LOCK_SET_LIMIT) begin
        lock_set_missed[l] = 1'b1;
        fail($sformatf("%s lock flag not set %0d cycles after the loop converged", lock_name[l], LOCK_SET_LIMIT));
      end

      lock_was_on[l] = on;
      lock_was_flag[l] = flag;
    end
    lock_was_reset = reset;
  endtask

  // A disturbance that breaks a loop's lock starts here, and ends when the
  // test calls it settled; a flag may clear only inside one.
  function automatic void lock_disturb(input int l);
    lock_disturbed[l] = 0;
    lock_clear_first[l] = -1;
  endfunction

  function automatic void lock_settled(input int l);
    lock_disturbed[l] = -1;
  endfunction

  // A flag must clear within the limit of a disturbance that breaks lock.
  // It may set again inside one, where the loop swings back through lock.
  task automatic expect_lock_cleared(input int l, input string what);
    if (lock_clear_first[l] >= 0)
      note($sformatf("%s: %s lock flag cleared %0d cycles after it", what, lock_name[l], lock_clear_first[l]));
    if (lock_clear_first[l] < 0 || lock_clear_first[l] > LOCK_CLEAR_LIMIT)
      fail($sformatf("%s: %s lock flag not cleared within %0d cycles", what, lock_name[l], LOCK_CLEAR_LIMIT));
  endtask

  task automatic expect_lock_set(input int l, input string what);
    bit flag = l == 0 ? model.timing_lock : model.carrier_lock;
    if (!flag) fail($sformatf("%s: %s lock flag not set", what, lock_name[l]));
  endtask

  // Bits 15:13 of the design's DISTANCE answer, against the CONTROL copy of
  // the ring side, which a reload also puts back into the datapath.
  function automatic void check_lock_bits(input logic [15:0] data);
    logic [15:0] control = model.copy[0];
    lock_reads_done++;
    if (data[15] !== 1'b0) fail($sformatf("DISTANCE reads %04h, bit 15 set", data));
    if (data[13] === 1'b1) lock_bits_seen[0]++;
    if (data[14] === 1'b1) lock_bits_seen[1]++;
    if (data[13] !== 1'b0 && !(control & TIMING))
      fail($sformatf("DISTANCE reads %04h with the timing loop off", data));
    if (data[14] !== 1'b0 && !(control & CARRIER))
      fail($sformatf("DISTANCE reads %04h with the carrier loop off", data));
  endfunction

  // DISTANCE reads alongside a wait, stopped early enough to finish in it
  function automatic bit lock_reads_wanted(input int length);
    return lock_reads_on && length >= 1000 && !watch_distance && (control_now & (TIMING | CARRIER)) != 0;
  endfunction

  task automatic lock_reads(input int last);
    logic [15:0] data;
    while (cycle < last - 200) begin
      read_register(DISTANCE, data);
      ring_cycles(40);
    end
  endtask

  function automatic string lock_figure(input int l);
    string text = $sformatf("%s set %0d times", lock_name[l], lock_set_count[l]);
    if (lock_set_latest[l] >= 0) text = {text, $sformatf(", at most %0d cycles after convergence", lock_set_latest[l])};
    if (lock_set_early[l] > 0) text = {text, $sformatf(", %0d times before it", lock_set_early[l])};
    text = {text, $sformatf(", cleared %0d times", lock_clear_count[l])};
    if (lock_clear_latest[l] >= 0) text = {text, $sformatf(", at most %0d cycles into a disturbance", lock_clear_latest[l])};
    return text;
  endfunction

  function automatic void report_lock();
    if (!lock_any_used) return;
    note($sformatf("lock flags: %s; %s; %0d DISTANCE reads, timing bit seen %0d times, carrier bit %0d times",
                   lock_figure(0), lock_figure(1), lock_reads_done, lock_bits_seen[0], lock_bits_seen[1]));
  endfunction

  // ---------------------------------------------------------------------
  // bank answers in lock
  //
  // The bank takes the flags into its answer as they stand before the answer
  // edge, so the model's answers are followed from the falling edge before
  // it. A timing flag that set one upd edge early would show only in a
  // DISTANCE answer taken after the level has stood at 254 at an upd edge
  // and before the flag sets.

  int map_answers_locked = 0;
  int distance_answers_near_top = 0;
  bit timing_near_top = 1'b0;

  task automatic watch_answers();
    bit answering = model.sym_edge && !model.rst_dp && model.acknowledge_toggle != model.last_seen;
    if (!smp_compare) return;
    if (answering && model.answer_kind == model.ANSWER_MAP && model.timing_lock && model.carrier_lock)
      map_answers_locked++;
    if (answering && model.answer_kind == model.ANSWER_DISTANCE && timing_near_top && !model.timing_lock)
      distance_answers_near_top++;
    if (model.upd_edge) begin
      if (model.timing_taken.clear || model.timing_level == 0) timing_near_top = 1'b0;
      else if (model.timing_level == 254) timing_near_top = 1'b1;
    end
  endtask

  // The gap code's entry is 0 and the first four codes have I at -108, so
  // bits 14:13 of all five entries are 0.
  task automatic read_map_in_lock();
    logic [7:0] codes [5];
    logic [15:0] data, expected;
    int start = map_answers_locked;
    codes = '{8'h00, constellation_code[0], constellation_code[1], constellation_code[2],
              constellation_code[3]};
    expect_lock_set(0, "map reads in lock");
    expect_lock_set(1, "map reads in lock");
    foreach (codes[k]) begin
      read_map(codes[k], data);
      expected = {8'(constellation_i[codes[k]]), 8'(constellation_q[codes[k]])};
      if (data !== expected) fail($sformatf("map entry %02h reads %04h in lock, expected %04h", codes[k], data, expected));
    end
    note($sformatf("map reads in lock: %0d of %0d answered with both flags set", map_answers_locked - start,
                   $size(codes)));
    if (map_answers_locked - start != $size(codes)) fail("map reads in lock: a flag was not set at every answer");
  endtask

  // The flag sets one upd cycle (36.4 ns) after the level reaches 255, far
  // less than the time between two DISTANCE answers. Near the top we let
  // samples through in four cycles of every 200 only, so the level takes one
  // step per 200 cycles and back-to-back reads see it stand at 254.
  task automatic catch_timing_set();
    logic [15:0] data;
    int reads = 0;
    int start = distance_answers_near_top;
    write_register(CONTROL, CANCEL | LMS);
    smp_cycles(100);
    write_register(CONTROL, CANCEL | LMS | TIMING);
    for (int k = 0; k < 2000 && model.timing_level < 240; k++) smp_cycles(1);

    sample_spacing = 200;
    do begin
      read_register(DISTANCE, data);
      reads++;
    end while (data[13] !== 1'b1 && reads < 500);
    sample_spacing = 0;
    note($sformatf("timing flag set again: %0d DISTANCE reads, %0d of them with the level past 254 and the flag 0",
                   reads, distance_answers_near_top - start));
    if (data[13] !== 1'b1) fail($sformatf("timing lock flag not set again within %0d DISTANCE reads", reads));
    if (distance_answers_near_top == start)
      fail("no DISTANCE answer taken between the timing level at 254 and the flag set");
  endtask

  // ---------------------------------------------------------------------
  // STATUS lock bits
  //
  // Each flag passes a two-stage synchronizer into ring, so a STATUS answer
  // registered at the third ring edge after the upd edge that changed the
  // flag is the first to show the change. The bit also needs READY and its
  // loop's bit in the CONTROL copy as they stand before that edge. The
  // poller below reads STATUS in every ring cycle and holds each answer to
  // that rule, against the model's flags and copy.

  localparam logic [15:0] TIMING_LOCK = 16'h0020;
  localparam logic [15:0] CARRIER_LOCK = 16'h0040;

  // sync stages between the flag and the answer edge that shows it
  localparam int STATUS_LAG_EDGES = 2;

  // old flag reads allowed after a loop is written off and at once on again
  localparam int STATUS_OLD_READS = 2;

  logic [15:0] lock_status_bit [2] = '{TIMING_LOCK, CARRIER_LOCK};

  // the model's flags, the value before their last change and its time
  bit status_flag [2] = '{1'b0, 1'b0};
  bit status_flag_before [2] = '{1'b0, 1'b0};
  real status_flag_changed [2] = '{-1.0e9, -1.0e9};

  // figures
  int status_reads = 0;
  int status_bits_seen [2] = '{0, 0};
  int status_lag_count [2][2] = '{'{0, 0}, '{0, 0}};
  real status_lag_low [2][2] = '{'{99.0, 99.0}, '{99.0, 99.0}};
  real status_lag_high [2][2] = '{'{0.0, 0.0}, '{0.0, 0.0}};
  int status_off_reads = 0;
  int status_old_trials [2] = '{0, 0};
  int status_old_most [2] = '{0, 0};
  real status_old_margin [2] = '{99.0, 99.0};
  int status_not_ready_reads = 0;
  int status_ready_held = 0;

  task automatic watch_status_flags();
    for (int l = 0; l < 2; l++) begin
      bit flag = l == 0 ? model.timing_lock : model.carrier_lock;
      if (flag != status_flag[l]) begin
        status_flag_before[l] = status_flag[l];
        status_flag[l] = flag;
        status_flag_changed[l] = $realtime - smp_period / 2.0;
      end
    end
  endtask

  // Any STATUS answer: no lock bit without READY or with its loop off in
  // the CONTROL copy.
  function automatic void check_status_bits(input logic [15:0] data);
    logic [15:0] control = model.copy[0];
    status_reads++;
    if (!data[0]) status_not_ready_reads++;
    for (int l = 0; l < 2; l++) begin
      if (data & lock_status_bit[l]) status_bits_seen[l]++;
      if ((data & lock_status_bit[l]) && !data[0])
        fail($sformatf("STATUS reads %04h, %s lock bit without READY", data, lock_name[l]));
      if ((data & lock_status_bit[l]) && !(control & (l == 0 ? TIMING : CARRIER)))
        fail($sformatf("STATUS reads %04h with the %s loop off", data, lock_name[l]));
    end
  endfunction

  // poller state
  bit poll_on = 1'b0;
  bit poll_running = 1'b0;
  logic [31:0] poll_writes [$];
  logic [15:0] poll_last = 16'h0000;
  int poll_answers = 0;
  real poll_write_edge = -1.0;
  real poll_last_edge = -1.0;
  bit poll_last_on [2];
  bit poll_last_bit [2];
  bit poll_old_open [2] = '{1'b0, 1'b0};
  int poll_old_run [2] = '{0, 0};
  logic [15:0] poll_off_bits = 16'h0000;

  task automatic start_status_poll();
    poll_on = 1'b1;
    poll_running = 1'b1;
    fork
      status_poller();
    join_none
  endtask

  task automatic stop_status_poll();
    poll_on = 1'b0;
    while (poll_running) @(negedge ring_clk);
  endtask

  // A word in every ring cycle: the queued writes in order, each repeated
  // until acknowledged and followed by one STATUS read, and STATUS reads
  // otherwise.
  task automatic status_poller();
    logic [31:0] sent;
    logic [15:0] control_seen = model.copy[0];
    logic [15:0] control_before;
    bit pending = 1'b0;
    bit read_next = 1'b0;
    real sent_time;
    ring_acquire();
    poll_last_edge = -1.0;
    forever begin
      @(negedge ring_clk);
      control_before = control_seen;
      control_seen = model.copy[0];
      if (pending) judge_poll(sent, sent_time, control_before, read_next);
      if (!poll_on && poll_writes.size() == 0) break;
      if (poll_writes.size() > 0 && !read_next) sent = poll_writes[0];
      else sent = ring_word(1'b0, NODE, STATUS, 16'h0000);
      read_next = 1'b0;
      ring_in_valid = 1'b1;
      ring_in_data = sent;
      sent_time = $realtime;
      pending = 1'b1;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_release();
    poll_running = 1'b0;
  endtask

  task automatic judge_poll(input logic [31:0] sent, input real sent_time, input logic [15:0] control_before,
                            output bit read_next);
    bit handled = ring_edge_handled && (ring_rst_n || test_mode) && ring_assert_time < sent_time;
    real edge_time = $realtime - ring_period / 2.0;
    bit next_cycle = poll_last_edge >= 0.0 && edge_time - poll_last_edge < 1.5 * ring_period;
    real due = real'(STATUS_LAG_EDGES) * ring_period;
    logic [31:0] back = dut_ring_out_data;
    logic [15:0] data = back[15:0];
    read_next = 1'b0;

    if (!handled) begin
      if (dut_ring_out_valid) fail($sformatf("ring word %08h forwarded during a ring reset or its release", sent));
      poll_last_edge = -1.0;
      return;
    end
    if (!dut_ring_out_valid) begin
      fail($sformatf("ring word %08h dropped outside a ring reset", sent));
      poll_last_edge = -1.0;
      return;
    end

    // a queued write
    if (sent[31]) begin
      poll_last_edge = -1.0;
      if (!back[30]) begin
        if (back !== sent) fail($sformatf("ring word %08h came back changed as %08h", sent, back));
        return;
      end
      void'(poll_writes.pop_front());
      note_write(sent[25:16], sent[15:0]);
      poll_write_edge = edge_time;
      read_next = 1'b1;
      poll_off_bits = 16'h0000;
      if (sent[25:16] == CONTROL) begin
        for (int l = 0; l < 2; l++) begin
          poll_old_open[l] = 1'b0;
          if (sent[2 + l]) begin
            poll_old_open[l] = 1'b1;
            poll_old_run[l] = 0;
          end else if (control_before[2 + l]) begin
            poll_off_bits |= lock_status_bit[l];
          end
        end
      end
      return;
    end

    if (back[31:16] !== {sent[31], 1'b1, sent[29:16]})
      fail($sformatf("STATUS read %08h came back as %08h", sent, back));
    check_status_bits(data);

    // the first read after a write that turned a loop off
    if (poll_off_bits != 0) begin
      status_off_reads++;
      if (data & poll_off_bits)
        fail($sformatf("STATUS reads %04h in the cycle after CONTROL turned the loop off", data));
      poll_off_bits = 16'h0000;
    end

    for (int l = 0; l < 2; l++) begin
      bit on = data[0] && control_before[2 + l];
      bit shown = (data & lock_status_bit[l]) != 0;
      real since = edge_time - status_flag_changed[l];
      bit settled = since > due;
      bit expected = on && (settled ? status_flag[l] : status_flag_before[l]);

      // READY alone holds the bit at 0
      if (!data[0] && control_before[2 + l] && (settled ? status_flag[l] : status_flag_before[l]))
        status_ready_held++;

      // A ring edge within 10 ps of the flag's upd edge may take the flag
      // either way, so the answers that it decides are not judged.
      if (apart(since, 0.0) && apart(since, due) && shown != expected)
        fail($sformatf("STATUS reads %04h, %s lock bit %0d where %0d was due: READY %0d, CONTROL copy %04h, flag %0d since %s",
                       data, lock_name[l], shown, expected, data[0], control_before, status_flag[l],
                       status_flag_changed[l] < 0.0 ? "the start"
                       : $sformatf("%0.2f ring cycles before this edge", since / ring_period)));

      // lag of a change seen between two answers in a row
      if (next_cycle && on && poll_last_on[l] && shown != poll_last_bit[l]) begin
        int d = shown ? 0 : 1;
        real lag = since / ring_period;
        status_lag_count[l][d]++;
        if (lag < status_lag_low[l][d]) status_lag_low[l][d] = lag;
        if (lag > status_lag_high[l][d]) status_lag_high[l][d] = lag;
      end

      // the flag from before, seen after CONTROL turned the loop on
      if (poll_old_open[l]) begin
        if (shown) poll_old_run[l]++;
        else poll_old_open[l] = 1'b0;
      end

      poll_last_on[l] = on;
      poll_last_bit[l] = shown;
    end
    poll_last = data;
    poll_last_edge = edge_time;
    poll_answers++;
  endtask

  function automatic bit apart(input real a, input real b);
    return a - b > 0.01 || b - a > 0.01;
  endfunction

  task automatic poll_write(input logic [9:0] address, input logic [15:0] data);
    poll_writes.push_back(ring_word(1'b1, NODE, address, data));
  endtask

  // Wait for the polled STATUS to show value under mask, in an answer
  // taken after the queued writes.
  task automatic poll_until(input logic [15:0] mask, input logic [15:0] value, input int limit,
                            input string what);
    int waited = 0;
    int answers;
    while (poll_writes.size() > 0) @(negedge ring_clk);
    answers = poll_answers;
    while ((poll_answers == answers || (poll_last & mask) !== value) && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if ((poll_last & mask) !== value)
      fail($sformatf("%s: STATUS reads %04h after %0d ring cycles, expected %04h under %04h", what, poll_last,
                     waited, value, mask));
  endtask

  function automatic string lag_text(input int l, input int d);
    if (status_lag_count[l][d] == 0) return "none";
    return $sformatf("%0d, %0.3f to %0.3f", status_lag_count[l][d], status_lag_low[l][d], status_lag_high[l][d]);
  endfunction

  function automatic void report_status_lock();
    note($sformatf("STATUS lock bits: %0d reads, %0d of them with READY at 0 and %0d of those with a flag and its CONTROL bit set, timing bit seen %0d times, carrier bit %0d times; lags in ring cycles (count, least to most): timing set %s, clear %s, carrier set %s, clear %s; %0d reads right after a loop was turned off; off and on: old flag in at most %0d reads and cleared at least %0.2f ring cycles before the second write (timing, %0d tries), %0d and %0.2f (carrier, %0d tries)",
                   status_reads, status_not_ready_reads, status_ready_held, status_bits_seen[0], status_bits_seen[1],
                   lag_text(0, 0), lag_text(0, 1), lag_text(1, 0), lag_text(1, 1), status_off_reads,
                   status_old_most[0], status_old_margin[0], status_old_trials[0], status_old_most[1],
                   status_old_margin[1], status_old_trials[1]));
  endfunction

  // ---------------------------------------------------------------------
  // resets

  task automatic datapath_reset(input int length);
    dp_reset_at = cycle + 1;
    dp_reset_length = length;
    smp_cycles(length + 2);
  endtask

  // Assert the ring reset at once and release it after length ring cycles.
  task automatic ring_reset(input int length);
    #1.9;
    ring_rst_n = 1'b0;
    if (!test_mode) ring_assert_time = $realtime;
    ring_compare = 1'b1;
    #(real'(length) * ring_period);
    ring_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // set-up helpers

  task automatic set_constellation(input int outer = 108, input int inner = 36);
    int levels [4];
    levels = '{-outer, -inner, inner, outer};
    for (int code = 0; code < 256; code++) begin
      constellation_i[code] = 0;
      constellation_q[code] = 0;
    end
    constellation_size = 16;
    for (int k = 0; k < 16; k++) begin
      logic [7:0] code = {4'(k), ~4'(k)};
      constellation_code[k] = code;
      constellation_i[code] = levels[k / 4];
      constellation_q[code] = levels[k % 4];
    end
  endtask

  // QPSK at +-level on codes 0f, 1e, 2d and 3c
  task automatic set_qpsk(input int level);
    for (int code = 0; code < 256; code++) begin
      constellation_i[code] = 0;
      constellation_q[code] = 0;
    end
    constellation_size = 4;
    for (int k = 0; k < 4; k++) begin
      logic [7:0] code = {4'(k), ~4'(k)};
      constellation_code[k] = code;
      constellation_i[code] = k / 2 == 0 ? -level : level;
      constellation_q[code] = k % 2 == 0 ? -level : level;
    end
  endtask

  task automatic set_pulse(input int shape);
    pulse_kept = '{default: 1'b0};
    pulse_sigma = 1.3;
    pulse_count = 4;
    case (shape)
      0: begin
        pulse_offset = '{0.0, 2.6, -1.7, 11.0};
        pulse_i = '{1.0, -0.45, 0.2, 0.12};
        pulse_q = '{0.3, 0.25, -0.3, -0.1};
      end
      2: begin
        // one Gaussian pulse of peak 1
        pulse_count = 1;
        pulse_offset = '{0.0, 0.0, 0.0, 0.0};
        pulse_i = '{1.0, 0.0, 0.0, 0.0};
        pulse_q = '{0.0, 0.0, 0.0, 0.0};
      end
      default: begin
        // even and odd taps far apart: a narrow main lobe and a second one
        // a sample and a half later, of the opposite sign
        pulse_sigma = 1.1;
        pulse_offset = '{0.0, 1.5, -3.0, -12.0};
        pulse_i = '{0.9, -0.7, 0.25, -0.1};
        pulse_q = '{-0.2, 0.45, 0.3, 0.12};
      end
    endcase
  endtask

  task automatic write_constellation();
    for (int k = 0; k < constellation_size; k++) begin
      logic [7:0] code = constellation_code[k];
      write_map(code, constellation_i[code], constellation_q[code]);
    end
    write_map(8'h00, 0, 0);
  endtask

  // point the channel at a read distance
  task automatic align_channel(input int distance);
    channel_base = 2 * distance + 24;
  endtask

  task automatic configure(input int distance, input int step, input int timing_kp,
                           input int timing_ki, input int carrier_kp, input int carrier_ki);
    write_register(DELAY_OFFSET, 16'(distance));
    write_register(LMS_STEP, 16'(step));
    write_register(TIMING_GAIN, {3'b000, 5'(timing_ki), 3'b000, 5'(timing_kp)});
    write_register(CARRIER_GAIN, {3'b000, 5'(carrier_ki), 3'b000, 5'(carrier_kp)});
    align_channel(distance);
  endtask

  task automatic move_delay(input real distance, input int length);
    move_start = channel_shift;
    move_distance = distance;
    move_begin = cycle + 1;
    move_length = length;
    smp_cycles(length + 2);
  endtask

  task automatic measure(input int length);
    clear_statistics();
    measuring = 1'b1;
    lock_wait(length);
    measuring = 1'b0;
  endtask

  // smp cycles with DISTANCE reads alongside, where a loop is on
  task automatic lock_wait(input int length);
    int last = cycle + length;
    int ended;
    if (!lock_reads_wanted(length)) begin
      smp_cycles(length);
      return;
    end
    fork
      begin
        smp_cycles(length);
        ended = cycle;
      end
      lock_reads(last);
    join
    if (cycle != ended) fail($sformatf("DISTANCE reads ran %0d cycles past a wait", cycle - ended));
  endtask

  // enhancement in windows, for following convergence
  task automatic trace_enhancement(input string what, input int windows, input int length);
    repeat (windows) begin
      measure(length);
      report_enhancement(what);
    end
  endtask

  task automatic report_enhancement(input string what);
    note($sformatf("%s: echo %0.1f dB below, even phase %0.1f dB, odd phase %0.1f dB, peak error %0.0f, estimate turned %0.2f degrees",
                   what, enhancement_all(), enhancement(0), enhancement(1), $sqrt(error_peak),
                   $atan2(cross_q, cross_i) * 57.29578));
  endtask

  task automatic expect_enhancement(input string what, input real floor_db);
    report_enhancement(what);
    for (int p = 0; p < 2; p++)
      if (measured[p] == 0) fail($sformatf("%s: no residuals of phase %0d measured", what, p));
      else if (enhancement(p) < floor_db)
        fail($sformatf("%s: phase %0d echo only %0.1f dB below, needs %0.1f dB", what, p,
                       enhancement(p), floor_db));
  endtask

  task automatic random_ring_words(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = random32() % 2 == 0;
      ring_in_data = random32();
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // power up from whatever state: random inputs, then both resets
  task automatic power_up(input int random_cycles);
    random_inputs = 1'b1;
    fork
      smp_cycles(random_cycles);
      random_ring_words(random_cycles / 5 + 1);
    join
    fork
      datapath_reset(16);
      ring_reset(4);
    join
    random_inputs = 1'b0;
    traffic_on = 1'b1;
    wait_ready();
  endtask

  // ---------------------------------------------------------------------
  // register cases

  logic [15:0] offset_cases [8] = '{16'h0000, 16'h000f, 16'h0010, 16'h2005, 16'd8176, 16'd8177,
                                   16'hffff, 16'd4097};
  logic [9:0] unused_addresses [7] = '{10'h006, 10'h007, 10'h00a, 10'h00f, 10'h0ff, 10'h200,
                                      10'h3ff};

  // a register copy as a write of data leaves it
  function automatic logic [15:0] register_value(input logic [9:0] address, input logic [15:0] data);
    case (address)
      CONTROL: return data & 16'h000f;
      DELAY_OFFSET: return (data & 16'h1fff) < 16 ? 16'd16 : ((data & 16'h1fff) > 8176 ? 16'd8176 : data & 16'h1fff);
      BLANK_CODE: return data & 16'h00ff;
      LMS_STEP: return data & 16'h001f;
      default: return data & 16'h1f1f;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // reset helpers

  task automatic check_defaults(input string what);
    expect_register(CONTROL, 16'h0000, what);
    expect_register(DELAY_OFFSET, 16'd64, what);
    expect_register(BLANK_CODE, 16'h0000, what);
    expect_register(LMS_STEP, 16'd12, what);
    expect_register(TIMING_GAIN, 16'h1f18, what);
    expect_register(CARRIER_GAIN, 16'h140c, what);
    expect_register(STATUS, READY | CLEARED, what);
    expect_register(DISTANCE, 16'd64, what);
  endtask

  // residual equals sample for a while, as with cancellation off
  task automatic check_passthrough(input int length, input string what);
    int checked_before = passthrough_checked;
    expect_passthrough = 1'b1;
    smp_cycles(length);
    expect_passthrough = 1'b0;
    if (passthrough_checked - checked_before < length / 2) fail({what, ": too few residuals checked"});
  endtask

  // A word every ring cycle, each checked one cycle later: forwarded
  // unchanged, or with ACK and the expected read data when it is a read of
  // this node's register at address.
  task automatic ring_stream(input int count, input logic [9:0] address, input logic [15:0] expected);
    logic [31:0] sent;
    bit pending = 1'b0;
    bit own;
    real sent_time;
    ring_acquire();
    for (int k = 0; k <= count; k++) begin
      @(negedge ring_clk);
      if (pending) begin
        bit handled = ring_edge_handled && (ring_rst_n || test_mode) && ring_assert_time < sent_time;
        if (!handled && dut_ring_out_valid)
          fail($sformatf("ring word %08h forwarded during a ring reset or its release", sent));
        if (handled && !dut_ring_out_valid)
          fail($sformatf("ring word %08h dropped outside a ring reset", sent));
        if (handled && dut_ring_out_valid) begin
          if (own) begin
            if (dut_ring_out_data !== {sent[31], 1'b1, sent[29:16], expected})
              fail($sformatf("read %08h answered %08h, expected data %04h", sent, dut_ring_out_data,
                             expected));
          end else if (dut_ring_out_data !== sent)
            fail($sformatf("ring word %08h forwarded as %08h", sent, dut_ring_out_data));
        end
      end
      pending = k < count;
      if (pending) begin
        own = k % 2 == 0;
        sent = own ? ring_word(1'b0, NODE, address, 16'h0000)
                   : ring_word(random32() % 2 == 0, 4'(NODE + 4'(1 + random_below(15))),
                               10'(random32()), 16'(random32()));
        if (!own && random32() % 4 == 0) sent[29:26] = NODE;
        if (!own && sent[29:26] == NODE) sent[30] = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data = sent;
        sent_time = $realtime;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
    ring_release();
  endtask

  task automatic wait_not_ready();
    logic [15:0] status;
    int polls = 0;
    forever begin
      read_register(STATUS, status);
      if (!status[0]) break;
      polls++;
      if (polls > 50) begin
        fail("READY stays 1 after a reset");
        break;
      end
    end
  endtask

  // A datapath reset of minimum length, started step cycles after the first
  // word of an access: 0 writes DELAY_OFFSET, 1 writes a map entry, 2 reads it.
  task automatic datapath_reset_in_access(input int kind, input int step, input logic [15:0] value,
                                          inout logic [15:0] map_value);
    logic [15:0] data;
    access_first_cycle = -1;
    fork
      case (kind)
        0: write_register(DELAY_OFFSET, value);
        1: write_register(MAP + 10'h0a5, value);
        default: read_register(MAP + 10'h0a5, data);
      endcase
      begin
        while (access_first_cycle < 0) @(negedge smp_clk);
        dp_reset_at = access_first_cycle + step > cycle ? access_first_cycle + step : cycle + 1;
        dp_reset_length = 16;
        while (cycle < dp_reset_at + 18) @(negedge smp_clk);
      end
    join
    wait_ready();
    case (kind)
      0: begin
        expect_register(DELAY_OFFSET, value, $sformatf("offset written across a datapath reset, step %0d", step));
        expect_register(DISTANCE, value, $sformatf("distance after an offset write across a datapath reset, step %0d", step));
      end
      1: begin
        map_value = value;
        expect_register(MAP + 10'h0a5, value, $sformatf("map written across a datapath reset, step %0d", step));
      end
      default:
        if (data !== map_value)
          fail($sformatf("map read across a datapath reset, step %0d, returned %04h, expected %04h",
                         step, data, map_value));
    endcase
  endtask

  // A ring reset of minimum length, asserted half-cycle steps after the
  // first word of an access.
  task automatic ring_reset_in_access(input int kind, input int step, input logic [15:0] value,
                                      inout logic [15:0] map_value);
    logic [15:0] data;
    bit acknowledged_first;
    access_first_cycle = -1;
    fork
      case (kind)
        0: write_register(DELAY_OFFSET, value);
        1: write_register(MAP + 10'h05a, value);
        default: read_register(MAP + 10'h05a, data);
      endcase
      begin
        while (access_first_cycle < 0) @(negedge smp_clk);
        #(real'(step) * ring_period / 2.0 + 3.3);
        ring_reset(4);
      end
    join
    acknowledged_first = access_done_time < ring_assert_time;
    wait_ready();
    case (kind)
      0: begin
        int expected = acknowledged_first ? 64 : int'(value);
        expect_register(DELAY_OFFSET, 16'(expected), $sformatf("offset written across a ring reset, step %0d", step));
        expect_register(DISTANCE, 16'(expected), $sformatf("distance after an offset write across a ring reset, step %0d", step));
      end
      1: begin
        map_value = value;
        expect_register(MAP + 10'h05a, value, $sformatf("map written across a ring reset, step %0d", step));
      end
      default:
        if (data !== map_value)
          fail($sformatf("map read across a ring reset, step %0d, returned %04h, expected %04h",
                         step, data, map_value));
    endcase
  endtask

  // ---------------------------------------------------------------------
  // timing helpers

  // change the drift rate in small steps, so the timing loop is not kicked
  task automatic ramp_rate(input real target, input int length);
    real start = channel_rate;
    for (int k = 1; k <= 64; k++) begin
      smp_cycles(length / 64);
      channel_rate = start + (target - start) * real'(k) / 64.0;
    end
  endtask

  // cubic Lagrange weights at fraction mu, for offsets -1, 0, 1 and 2
  task automatic lagrange(input real mu, output real weight [4]);
    weight[0] = -mu * (mu - 1.0) * (mu - 2.0) / 6.0;
    weight[1] = (mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0;
    weight[2] = -(mu + 1.0) * mu * (mu - 2.0) / 2.0;
    weight[3] = (mu + 1.0) * mu * (mu - 1.0) / 6.0;
  endtask

  // An extra echo seen through the interpolator at mu: its best taps
  // alternate in sign, the case a gradient that ignores the interpolator
  // gets wrong.
  task automatic alternating_echo(input real mu, input real size);
    lagrange(mu, extra_weight);
    for (int k = 0; k < TAPS; k++) begin
      real x = (real'(k) - channel_center) / 4.0;
      real envelope = size * $exp(-0.5 * x * x) * ((k % 2 == 0) ? 1.0 : -1.0);
      extra_tap_i[k] = 0.8 * envelope;
      extra_tap_q[k] = -0.6 * envelope;
    end
    extra_on = 1'b1;
  endtask

  task automatic watch_window(input int length, input string what, input real floor_db);
    measure(length);
    expect_enhancement(what, floor_db);
  endtask

  task automatic start_bursts(input real level);
    burst_level = level;
    burst_count = 0;
    burst_longest = 0;
    burst_start = -1000000;
    watch_bursts = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // tests

  task automatic test_workload();
    lock_judged = 1'b1;
    lock_reads_on = 1'b1;
    latency_on = 1'b1;
    power_up(40);
    write_constellation();
    configure(64, 10, 0, 0, 2, 10);
    far_amplitude = 40.0;
    noise_amplitude = 8.0;
    channel_frequency = 3.0e-5;
    channel_rate = 4.0e-6;
    write_register(CONTROL, ALL_ON);
    trace_enhancement("training", 12, 2000);
    write_register(LMS_STEP, 16'd12);
    smp_cycles(4000);

    residual_count = 0;
    counting = 1'b1;
    measure(8000);
    counting = 1'b0;
    expect_enhancement("workload", 20.0);
    if (clipped > 0) note($sformatf("%0d samples clipped", clipped));

    shadow_compare = 1'b1;
    perturb_at = cycle + 10;
    smp_cycles(200);

    $display("FIGURE residuals_per_kcycle %0d", residual_count / 8);
    $display("FIGURE sample_latency_cycles %0d", sample_latency_max);
    if (carrier_latency < 0) fail("carrier latency not measured");
    else $display("FIGURE carrier_latency_cycles %0d", carrier_latency);
  endtask

  task automatic test_resets();
    logic [15:0] data;
    logic [15:0] map_value;
    logic [31:0] back;
    bit returned, handled;
    int span;

    // both resets at their minimum length, from random inputs
    power_up(300);
    check_defaults("after power-up");
    check_passthrough(200, "defaults after power-up");

    write_constellation();
    configure(200, 10, 0, 0, 2, 10);
    write_register(CONTROL, CANCEL | LMS);
    smp_cycles(3000);

    // datapath reset alone in mid-traffic; the ring keeps answering its copies
    fork
      datapath_reset(16);
      begin
        smp_cycles(3);
        expect_register(CONTROL, CANCEL | LMS, "copy read during a datapath reset");
      end
    join
    expect_register(CONTROL, CANCEL | LMS, "copy read in the first ring cycle after a datapath reset");
    wait_not_ready();
    ring_acquire();
    ring_pass(ring_word(1'b1, NODE, LMS_STEP, 16'd7), returned, back, handled);
    ring_release();
    if (!returned || back[30]) fail($sformatf("write while not ready came back as %08h", back));
    wait_ready();
    expect_register(LMS_STEP, 16'd10, "step after the unacknowledged write");
    expect_register(DISTANCE, 16'd200, "distance reloaded after a datapath reset");
    read_map(constellation_code[3], data);
    if (data !== {8'(constellation_i[constellation_code[3]]), 8'(constellation_q[constellation_code[3]])})
      fail($sformatf("map entry lost in a datapath reset: %04h", data));

    // the reload restored CONTROL, so the taps learn the echo again
    smp_cycles(12000);
    measure(2000);
    expect_enhancement("after a datapath reset", 6.0);

    // a datapath reset in each cycle of a transfer
    write_map(8'ha5, 17, -33);
    map_value = {8'd17, -8'sd33};
    write_register(DELAY_OFFSET, 16'd90);
    span = access_done_cycle - access_first_cycle;
    note($sformatf("register write acknowledged %0d cycles after its first word", span));
    for (int step = 0; step < 48; step++) datapath_reset_in_access(0, step, 16'(100 + step), map_value);
    for (int step = 0; step < 48; step++) datapath_reset_in_access(1, step, 16'(random32()), map_value);
    for (int step = 0; step < 48; step++) datapath_reset_in_access(2, step, 16'h0000, map_value);
    write_register(DELAY_OFFSET, 16'd200);

    // a second datapath reset in each part of the reload
    write_register(LMS_STEP, 16'd11);
    for (int step = 0; step < 300; step += 7) begin
      datapath_reset(16);
      smp_cycles(step);
      datapath_reset(16);
      wait_ready();
      expect_register(DISTANCE, 16'd200, $sformatf("distance after a reset %0d cycles into the reload", step));
    end
    write_register(LMS_STEP, 16'd10);

    // a blank code written just before a datapath reset, with gaps after it
    write_map(8'h5a, 50, -70);
    smp_cycles(12000);
    write_register(BLANK_CODE, 16'h005a);
    gap_begin = cycle + 30;
    gap_end = cycle + 400;
    datapath_reset(16);
    smp_cycles(3000);
    wait_ready();
    expect_register(BLANK_CODE, 16'h005a, "blank code reloaded");

    smp_cycles(500);
  endtask

  task automatic test_ring_resets();
    logic [15:0] map_value;

    // random start, then each reset alone at its minimum length, the
    // datapath first as power-up requires
    random_inputs = 1'b1;
    fork
      smp_cycles(300);
      random_ring_words(50);
    join
    datapath_reset(16);
    random_inputs = 1'b0;
    traffic_on = 1'b1;
    smp_cycles(100);
    fork
      ring_reset(4);
      ring_stream(24, LMS_STEP, 16'd12);
    join
    wait_ready();
    check_defaults("after each reset alone");
    check_passthrough(100, "defaults after each reset alone");

    // ring reset alone in mid-traffic: the datapath keeps its settings until the reload
    write_constellation();
    configure(64, 10, 0, 0, 2, 10);
    write_register(BLANK_CODE, 16'h0033);
    write_map(8'h33, 0, 0);
    write_register(CONTROL, CANCEL | LMS);
    smp_cycles(16000);
    measure(1000);
    expect_enhancement("before a ring reset", 12.0);
    fork
      ring_reset(4);
      ring_stream(16, BLANK_CODE, 16'h0000);
      measure(40);
    join
    expect_enhancement("just after a ring reset", 12.0);
    wait_ready();
    check_defaults("after a ring reset");
    check_passthrough(200, "defaults after a ring reset");

    // a ring reset in each half cycle of a transfer
    write_map(8'h5a, -100, 99);
    map_value = {-8'sd100, 8'sd99};
    for (int step = 0; step < 16; step++) ring_reset_in_access(0, step, 16'(300 + step), map_value);
    for (int step = 0; step < 16; step++) ring_reset_in_access(1, step, 16'(random32()), map_value);
    for (int step = 0; step < 16; step++) ring_reset_in_access(2, step, 16'h0000, map_value);
    smp_cycles(200);
  endtask

  logic [15:0] copies [6];

  task automatic expect_copies(input string what);
    for (int r = 0; r < 6; r++) expect_register(10'(r), copies[r], what);
  endtask

  // A write of value to one register, had it also landed on register other,
  // would change a field of that copy.
  function automatic bit shows_on(input logic [9:0] address, input logic [15:0] value, input int other);
    bit wide = address == DELAY_OFFSET || address == TIMING_GAIN || address == CARRIER_GAIN;
    if ((value & 16'h001f) == (copies[other] & 16'h001f)) return 1'b0;
    if (wide && other >= 4 && (value & 16'h1f00) == (copies[other] & 16'h1f00)) return 1'b0;
    return 1'b1;
  endfunction

  // Every register address and its aliases in the upper address bits, each
  // write followed by a read of all six copies. A written value differs from
  // every other copy in each field it could reach, so a write that also
  // lands on another copy always shows.
  task automatic check_copies();
    logic [9:0] address;
    logic [15:0] value;
    bit distinct;

    for (int r = 0; r < 6; r++) begin
      copies[r] = register_value(10'(r), 16'(random32()));
      write_register(10'(r), copies[r]);
    end
    expect_copies("copies after a write to each register");

    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 6; k++) begin
        address = 10'((k + 2 * round) % 6);
        do begin
          value = register_value(address, 16'(random32()));
          distinct = 1'b1;
          for (int r = 0; r < 6; r++)
            if (10'(r) != address && !shows_on(address, value, r)) distinct = 1'b0;
        end while (!distinct);
        copies[address] = value;
        write_register(address, value);
        expect_copies($sformatf("copies after a write of %04h to register %03h", value, address));
      end
    end

    // aliases, read-only and unlisted registers, and words not for this node
    for (int r = 0; r < 6; r++) begin
      write_register(10'h040 | 10'(r), 16'(random32()));
      write_register(10'h200 | 10'(r), 16'(random32()));
      write_register(10'h380 | 10'(r), 16'(random32()));
      expect_copies($sformatf("copies after writes to aliases of register %03h", r));
    end
    for (int a = 6; a < 16; a++) begin
      write_register(10'(a), 16'(random32()));
      expect_copies($sformatf("copies after a write to register %03h", a));
    end
    ring_acquire();
    for (int r = 0; r < 6; r++) begin
      logic [31:0] back;
      bit returned, handled;
      ring_pass(ring_word(1'b1, NODE + 4'd1, 10'(r), 16'(random32())), returned, back, handled);
      ring_pass(ring_word(1'b1, NODE, 10'(r), 16'(random32())) | 32'h4000_0000, returned, back, handled);
    end
    ring_release();
    ring_cycles(20);
    expect_copies("copies after words not for this node");
  endtask

  // one word for this node, and the word that came back
  task automatic single_word(input bit write, input logic [9:0] address, input logic [15:0] data,
                             output logic [31:0] back);
    bit returned, handled;
    ring_acquire();
    ring_pass(ring_word(write, NODE, address, data), returned, back, handled);
    ring_release();
    if (!returned) fail($sformatf("word for %03h did not come back", address));
  endtask

  task automatic test_ring();
    logic [15:0] data;
    logic [15:0] expected;
    logic [15:0] map_copy [256];
    logic [31:0] back;
    bit busy_seen;
    int distance;

    power_up(40);
    check_defaults("after power-up");

    // The copy checks below turn cancellation and the LMS on with random
    // gap codes, so every map entry is written first: the map is undefined
    // after power-up, and the constellation and zero give model and device
    // the same contents.
    for (int code = 0; code < 256; code++) write_map(8'(code), constellation_i[code], constellation_q[code]);

    // bits not listed read 0, and DELAY_OFFSET is clamped
    write_register(CONTROL, 16'hfff0);
    expect_register(CONTROL, 16'h0000, "CONTROL written with unlisted bits");
    write_register(BLANK_CODE, 16'hffff);
    expect_register(BLANK_CODE, 16'h00ff, "BLANK_CODE");
    write_register(LMS_STEP, 16'hffff);
    expect_register(LMS_STEP, 16'h001f, "LMS_STEP");
    write_register(TIMING_GAIN, 16'hffff);
    expect_register(TIMING_GAIN, 16'h1f1f, "TIMING_GAIN");
    write_register(CARRIER_GAIN, 16'hffff);
    expect_register(CARRIER_GAIN, 16'h1f1f, "CARRIER_GAIN");
    foreach (offset_cases[k]) begin
      write_register(DELAY_OFFSET, offset_cases[k]);
      expected = offset_cases[k] & 16'h1fff;
      if (expected < 16) expected = 16;
      if (expected > 8176) expected = 8176;
      expect_register(DELAY_OFFSET, expected, $sformatf("DELAY_OFFSET written with %04h", offset_cases[k]));
      expect_register(DISTANCE, expected, $sformatf("distance after DELAY_OFFSET %04h", offset_cases[k]));
    end

    // each write lands on its own copy alone
    check_copies();
    write_register(CONTROL, 16'h0000);
    write_register(DELAY_OFFSET, 16'd300);

    // other addresses: reads give 0 with ACK, writes are acknowledged and change nothing
    foreach (unused_addresses[k]) begin
      expect_register(unused_addresses[k], 16'h0000, "unlisted address");
      write_register(unused_addresses[k], 16'hbeef);
      expect_register(unused_addresses[k], 16'h0000, "unlisted address after a write");
    end
    write_register(STATUS, 16'hffff);
    expect_register(STATUS, READY | CLEARED, "STATUS after a write");
    write_register(DISTANCE, 16'h0123);
    expect_register(DISTANCE, 16'd300, "DISTANCE after a write");

    // words for other nodes, and acknowledged ones, pass unchanged
    ring_stream(200, CONTROL, 16'h0000);

    // every map entry written and read back
    write_register(DELAY_OFFSET, 16'd64);
    for (int code = 0; code < 256; code++) begin
      map_copy[code] = 16'(random32());
      write_register(MAP + 10'(code), map_copy[code]);
    end
    for (int code = 0; code < 256; code++) expect_register(MAP + 10'(code), map_copy[code], "map entry");

    // a map read right after a write of the same entry sees the write
    write_register(MAP + 10'h07e, 16'h1357);
    expect_register(MAP + 10'h07e, 16'h1357, "map read after its write");
    map_copy[8'h7e] = 16'h1357;

    // a register write while the crossing is busy is not acknowledged and changes nothing
    write_register(LMS_STEP, 16'd12);
    ring_cycles(20);
    single_word(1'b1, MAP + 10'h011, 16'h2222, back);
    if (back[30]) fail("first word of a map write was acknowledged");
    single_word(1'b1, LMS_STEP, 16'd5, back);
    if (back[30]) fail("register write acknowledged while the crossing was busy");
    expect_register(LMS_STEP, 16'd12, "LMS_STEP after a write on a busy crossing");
    ring_cycles(20);
    write_register(MAP + 10'h011, 16'h2222);
    map_copy[8'h11] = 16'h2222;
    write_register(LMS_STEP, 16'd5);
    expect_register(LMS_STEP, 16'd5, "LMS_STEP after its repeat");

    // BUSY shows a transfer on the crossing
    ring_cycles(20);
    single_word(1'b0, MAP + 10'h012, 16'h0000, back);
    if (back[30]) fail("first word of a map read was acknowledged");
    busy_seen = 1'b0;
    for (int k = 0; k < 4; k++) begin
      read_register(STATUS, data);
      if (data & BUSY) busy_seen = 1'b1;
    end
    if (!busy_seen) fail("STATUS.BUSY never seen during a map read");
    ring_cycles(20);
    expect_register(STATUS, READY | CLEARED, "STATUS once the crossing is free");

    // a repeat collects the result once, and the next repeat starts again
    single_word(1'b0, MAP + 10'h012, 16'h0000, back);
    if (back[30] !== 1'b1 || back[15:0] !== map_copy[8'h12])
      fail($sformatf("repeat of a map read came back as %08h", back));
    single_word(1'b0, MAP + 10'h012, 16'h0000, back);
    if (back[30]) fail("second repeat of a map read was acknowledged without a new fetch");
    ring_cycles(20);

    // a new fetched access drops the result waiting for another
    single_word(1'b0, MAP + 10'h021, 16'h0000, back);
    ring_cycles(20);
    single_word(1'b0, MAP + 10'h022, 16'h0000, back);
    if (back[30]) fail("first word of a second map read was acknowledged");
    ring_cycles(20);
    single_word(1'b0, MAP + 10'h021, 16'h0000, back);
    if (back[30]) fail("a dropped map read result was still delivered");
    ring_cycles(20);
    single_word(1'b0, MAP + 10'h021, 16'h0000, back);
    if (back[30] !== 1'b1 || back[15:0] !== map_copy[8'h21])
      fail($sformatf("restarted map read came back as %08h", back));
    expect_register(MAP + 10'h022, map_copy[8'h22], "map read after its result was dropped");

    // two writes to one register apply in ring order
    write_register(BLANK_CODE, 16'h0044);
    write_register(BLANK_CODE, 16'h0045);
    expect_register(BLANK_CODE, 16'h0045, "second of two writes");

    // distance fetch follows a slip-free offset
    write_register(DELAY_OFFSET, 16'd1000);
    read_distance(distance);
    if (distance != 1000) fail($sformatf("DISTANCE %0d after DELAY_OFFSET 1000", distance));

    // map entries rewritten under traffic: the lookups change with the map
    write_register(BLANK_CODE, 16'h0000);
    write_register(LMS_STEP, 16'd10);
    write_register(DELAY_OFFSET, 16'd64);
    write_constellation();
    write_register(CONTROL, CANCEL | LMS);
    smp_cycles(6000);
    for (int k = 0; k < 40; k++) begin
      logic [7:0] code = constellation_code[random_below(constellation_size)];
      write_register(MAP + 10'(code), 16'(random32()));
      write_register(MAP + 10'(code), {8'(constellation_i[code]), 8'(constellation_q[code])});
    end
    smp_cycles(2000);

    // small symbols under a loud echo drive the working copies to their
    // limit, and a map of the opposite sign almost five times larger then
    // saturates the filter, the estimate and the residual
    datapath_reset(16);
    set_constellation(27, 9);
    channel_gain = 26.0;
    write_constellation();
    write_register(LMS_STEP, 16'd6);
    wait_ready();
    smp_cycles(12000);
    saturated = 0;
    tree_saturations = 0;
    write_register(CONTROL, CANCEL);
    for (int k = 0; k < constellation_size; k++) begin
      logic [7:0] code = constellation_code[k];
      write_map(code, -constellation_i[code] * 127 / 27, -constellation_q[code] * 127 / 27);
    end
    smp_cycles(3000);
    note($sformatf("%0d residuals at the end of their range, %0d cycles with a tree sum beyond a filter output",
                   saturated, tree_saturations));
    if (saturated == 0) fail("no residual reached the end of its range with an oversized map");
    if (tree_saturations == 0) fail("no tree sum went beyond the range of a filter output with an oversized map");
    channel_gain = 6.5;
    set_constellation();
    write_constellation();
    smp_cycles(500);
  endtask

  // train the taps on a still echo with mu held at 0
  task automatic train(input int distance, input int length);
    write_constellation();
    configure(distance, 10, 0, 0, 2, 10);
    write_register(CONTROL, CANCEL | LMS);
    smp_cycles(length);
  endtask

  task automatic test_drift();
    int start;
    lock_judged = 1'b1;
    lock_reads_on = 1'b1;

    // different even and odd taps, and a steady advancing drift
    set_pulse(1);
    power_up(40);
    noise_amplitude = 6.0;
    train(200, 32000);
    watch_window(2000, "trained", 30.0);
    write_register(LMS_STEP, 16'd12);
    write_register(CONTROL, CANCEL | LMS | TIMING);
    read_distance(start);
    start_distance_watch();
    ramp_rate(-2.0e-4, 6400);
    for (int k = 0; k < 10; k++) watch_window(4000, "advancing drift", 25.0);
    stop_distance_watch();
    note($sformatf("distance from %0d down to %0d in %0d steps over a drift of %0.2f samples",
                   start, distance_low, distance_changes, channel_shift));
    if (distance_high > start) fail("the distance rose under an advancing drift");
    if (start - distance_low < 3) fail($sformatf("only %0d distance steps under a drift of %0.2f samples",
                                                 start - distance_low, channel_shift));
    ramp_rate(0.0, 6400);
    watch_window(4000, "after the drift", 25.0);

    // A delay step of 0.1 sample, which the loop follows with its flag set,
    // then one of 3 samples, beyond its reach, with the LMS off so that the
    // taps cannot learn the new delay. The loop still rings by about a
    // sample at the end of the run, so its flag is not expected back.
    expect_lock_set(0, "after the drift");
    channel_shift += 0.1;
    watch_window(4000, "delay stepped by 0.1 samples", 20.0);
    channel_shift -= 0.1;
    watch_window(4000, "delay back", 20.0);
    write_register(CONTROL, CANCEL | TIMING);
    lock_disturb(0);
    channel_shift += 3.0;
    watch_window(8000, "delay stepped by 3 samples", -10.0);
    expect_lock_cleared(0, "delay stepped by 3 samples");
    channel_shift -= 3.0;
    watch_window(4000, "delay back", -10.0);
  endtask

  // the window bits pass a synchronizer, so wait for the crossing first
  task automatic expect_window_clear();
    logic [15:0] status;
    for (int k = 0; k < 20; k++) begin
      read_register(STATUS, status);
      if (!(status & BUSY)) break;
    end
    ring_cycles(4);
    read_register(STATUS, status);
    if (status & (WINDOW_LOW | WINDOW_HIGH)) fail($sformatf("STATUS %04h after an offset write", status));
  endtask

  task automatic drift_to_window(input bit low);
    logic [15:0] status;
    int distance;
    logic [15:0] expected = low ? WINDOW_LOW : WINDOW_HIGH;
    lock_disturb(0);
    ramp_rate(low ? -2.0e-4 : 2.0e-4, 6400);
    for (int k = 0; k < 40; k++) begin
      smp_cycles(1000);
      read_register(STATUS, status);
      if (status & (WINDOW_LOW | WINDOW_HIGH)) break;
    end
    if ((status & (WINDOW_LOW | WINDOW_HIGH)) != expected)
      fail($sformatf("STATUS %04h at the %s end of the window", status, low ? "low" : "high"));
    read_distance(distance);
    if (distance != (low ? 16 : 8176)) fail($sformatf("distance %0d at the end of the window", distance));

    // slipping has stopped
    lock_wait(8000);
    expect_register(DISTANCE, low ? 16'd16 : 16'd8176, "distance held at the end of the window");
    read_register(STATUS, status);
    if ((status & (WINDOW_LOW | WINDOW_HIGH)) != expected)
      fail($sformatf("STATUS %04h after slipping stopped", status));
  endtask

  task automatic test_window();
    logic [15:0] status;
    int distance;
    lock_judged = 1'b1;
    lock_reads_on = 1'b1;

    // advancing drift into the low end
    power_up(40);
    noise_amplitude = 6.0;
    train(17, 28000);
    watch_window(2000, "trained at distance 17", 30.0);
    write_register(LMS_STEP, 16'd12);
    write_register(CONTROL, CANCEL | LMS | TIMING);
    drift_to_window(1'b1);

    // an offset write under drift sets the distance and clears the bits
    write_register(DELAY_OFFSET, 16'd40);
    expect_window_clear();
    read_distance(distance);
    if (distance < 38 || distance > 40) fail($sformatf("distance %0d after writing DELAY_OFFSET 40", distance));

    // retarding drift into the high end, after a datapath reset and a new fill
    ramp_rate(0.0, 640);
    channel_shift = 0.0;
    write_register(CONTROL, CANCEL | LMS);
    lock_settled(0);
    write_register(LMS_STEP, 16'd10);
    write_register(DELAY_OFFSET, 16'd8175);
    align_channel(8175);
    datapath_reset(16);
    wait_ready();
    smp_cycles(38000);
    watch_window(2000, "trained at distance 8175", 30.0);
    write_register(LMS_STEP, 16'd12);
    write_register(CONTROL, CANCEL | LMS | TIMING);
    drift_to_window(1'b0);
    write_register(DELAY_OFFSET, 16'd8100);
    expect_window_clear();
    read_distance(distance);
    if (distance < 8100 || distance > 8102) fail($sformatf("distance %0d after writing DELAY_OFFSET 8100", distance));
  endtask

  task automatic test_alternate();
    lock_judged = 1'b1;
    lock_reads_on = 1'b1;
    // hold mu just past 1 in the flipped pairing, where a slip changes d
    power_up(40);
    train(64, 32000);
    write_register(LMS_STEP, 16'd12);
    write_register(CONTROL, CANCEL | LMS | TIMING);
    move_delay(-2.02, 10000);
    smp_cycles(4000);
    expect_register(DISTANCE, 16'd64, "distance after one advance");

    // jitter around a whole-sample delay: the hysteresis holds
    start_distance_watch();
    channel_jitter = 0.01;
    swing_amplitude = 0.05;
    swing_period = 40000.0;
    for (int k = 0; k < 4; k++) watch_window(4000, "jitter at a whole sample", 26.0);
    stop_distance_watch();
    if (distance_changes != 0 || distance_now != 64)
      fail($sformatf("%0d distance steps with jitter at a whole-sample delay", distance_changes));
    channel_jitter = 0.0;
    swing_amplitude = 0.0;

    // sweeps of half a sample either way: each one slips, alternately
    start_distance_watch();
    for (int k = 0; k < 8; k++) begin
      move_delay(k == 0 ? -0.25 : (k % 2 == 1 ? 0.5 : -0.5), 6000);
      smp_cycles(1000);
      watch_window(2000, "after an alternating slip", 25.0);
      expect_register(DISTANCE, k % 2 == 0 ? 16'd63 : 16'd64, "distance after an alternating slip");
    end
    stop_distance_watch();
    note($sformatf("%0d distance steps between %0d and %0d", distance_changes, distance_low, distance_high));
    if (distance_changes < 8 || distance_low != 63 || distance_high != 64)
      fail($sformatf("alternating slips gave %0d steps between %0d and %0d", distance_changes,
                     distance_low, distance_high));
  endtask

  function automatic bit slips_covered();
    return slip_covered[0][0] && slip_covered[0][1] && slip_covered[1][0] && slip_covered[1][1];
  endfunction

  task automatic report_slips();
    real echo = $sqrt(steady_echo_power / real'(steady_count));
    note($sformatf("steady state: %0d residuals, echo RMS amplitude %0.1f, estimate error RMS %0.2f (%0.4f of the echo), largest %0.2f (%0.4f) in cycle %0d",
                   steady_count, echo, $sqrt(steady_error_power / real'(steady_count)),
                   $sqrt(steady_error_power / real'(steady_count)) / echo, steady_peak, steady_peak / echo,
                   steady_peak_at));
    if (over_bound > 0) note($sformatf("%0d residuals above the bound in all", over_bound));
    foreach (slips[k])
      note($sformatf("slip %0d in cycle %0d, %s, raised in phase %0d: largest estimate error %0.2f (%0.4f of the echo) at cycle %s",
                     k, slips[k].at, slip_name(slips[k]), slips[k].raised_phase, slips[k].peak,
                     slips[k].peak / echo, offset_text(slips[k].peak_offset)));
  endtask

  task automatic test_slips();
    int expected [4] = '{64, 63, 64, 64};
    real moves [4] = '{-1.2, -1.0, 1.0, 1.0};
    string cases [4] = '{"advance from normal", "advance from flipped", "retard from normal",
                         "retard from flipped"};
    lock_judged = 1'b1;
    lock_reads_on = 1'b1;

    // one slip of each kind, judged against the ideal echo
    power_up(40);
    train(64, 32000);
    write_register(LMS_STEP, 16'd12);
    write_register(CONTROL, CANCEL | LMS | TIMING);
    measure(2000);
    start_bursts(0.09 * (echo_power[0] + echo_power[1]) / real'(measured[0] + measured[1]));
    error_bound = ESTIMATE_BOUND * $sqrt((echo_power[0] + echo_power[1]) / real'(measured[0] + measured[1]));
    note($sformatf("estimate error bound %0.1f", error_bound));
    judging = 1'b1;
    lowest_window = 1.0e9;
    for (int k = 0; k < 4; k++) begin
      int bursts_before = burst_count;
      move_delay(moves[k], 6000);
      smp_cycles(3000);
      watch_window(2000, cases[k], 28.0);
      for (int p = 0; p < 2; p++)
        if (measured[p] > 0 && enhancement(p) < lowest_window) begin
          lowest_window = enhancement(p);
          lowest_phase = p;
          lowest_case = cases[k];
        end
      expect_register(DISTANCE, 16'(expected[k]), cases[k]);
      note($sformatf("%s: %0d bursts of large error, longest %0d cycles", cases[k], burst_count - bursts_before,
                     burst_longest));
      if (burst_count - bursts_before > 1) fail($sformatf("%s: %0d bursts of large error", cases[k], burst_count - bursts_before));
    end
    if (burst_longest > 48) fail($sformatf("large estimate errors over %0d cycles around a slip", burst_longest));
    watch_bursts = 1'b0;

    // Further moves until each direction has had its request raised in both
    // sample phases. The phase falls where the fraction crosses its level,
    // so the move lengths differ to move the crossing.
    for (int k = 0; k < 8 && !slips_covered(); k++) begin
      bit advance = !(slip_covered[1][0] && slip_covered[1][1]);
      move_delay(advance ? -1.25 : 1.25, 8000 + 173 * k);
      smp_cycles(2000);
      note($sformatf("move %0d for the phase cover, %0d slips so far", k + 1, slips.size()));
    end
    smp_cycles(SLIP_SPAN + 2);
    judging = 1'b0;
    report_slips();
    for (int phase = 0; phase < 2; phase++) begin
      if (!slip_covered[1][phase])
        fail($sformatf("no advance had its request raised in a cycle with symbol_phase %0d", phase));
      if (!slip_covered[0][phase])
        fail($sformatf("no retard had its request raised in a cycle with symbol_phase %0d", phase));
    end
  endtask

  // ---------------------------------------------------------------------
  // slips over a list of seeds

  typedef struct {
    int    seed;
    int    errors;
    real   echo;
    real   peak;
    int    peak_slip;
    int    peak_offset;
    string peak_name;
    real   lowest;
    int    lowest_phase;
    string lowest_case;
  } seed_result;

  string seeds_text = "";
  int seed_list [$];
  seed_result seed_results [$];
  bit seeds_reported = 1'b0;

  // +seeds=LIST: seeds and ranges, such as 15,22,37 or 3,8-12
  function automatic bit parse_seeds(input string text);
    int first = -1;
    int number = -1;
    seed_list.delete();
    for (int k = 0; k <= text.len(); k++) begin
      byte c = k < text.len() ? text[k] : 8'h2c;
      if (c >= "0" && c <= "9" && number < 100000) begin
        if (number < 0) number = 0;
        number = number * 10 + int'(c - "0");
      end else if (c == "-" && first < 0 && number >= 0) begin
        first = number;
        number = -1;
      end else if (c == "," && number >= 0) begin
        if (first < 0) first = number;
        if (number < first) return 1'b0;
        for (int value = first; value <= number; value++) seed_list.push_back(value);
        first = -1;
        number = -1;
      end else begin
        return 1'b0;
      end
    end
    return seed_list.size() > 0;
  endfunction

  function automatic string run_header(input string name);
    return $sformatf("test %s, seed %0d, smp period %0.3f ns, ring period %0.1f ns, offset %0.3f ns",
                     name, seed, smp_period, ring_period, ring_offset);
  endfunction

  // smp and ring edges fall together again after this many ns
  function automatic real common_period();
    longint smp_ps = 2 * longint'(smp_period * 500.0);
    longint ring_ps = 2 * longint'(ring_period * 500.0);
    longint a = smp_ps;
    longint b = ring_ps;
    while (b != 0) begin
      longint rest = a % b;
      a = b;
      b = rest;
    end
    return real'(smp_ps / a * ring_ps) / 1000.0;
  endfunction

  // smp falling edges after now, up to and including the one at time t
  function automatic int falling_edges_to(input real t);
    return $rtoi($ceil((t - $realtime) / smp_period - 1.0e-6));
  endfunction

  // every bench variable that a test changes, back to its value at time zero
  task automatic reset_bench();
    // ports
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    sample_valid = 1'b0;
    sample_i = '0;
    sample_q = '0;
    shadow_sample_i = '0;
    shadow_sample_q = '0;
    symbol_valid = 1'b0;
    symbol_code = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // smp bookkeeping
    cycle = 0;
    since_release = -1;
    reset_cycles = 0;
    smp_compare = 1'b0;
    data_held = 1'b0;
    dp_reset_at = -1;
    dp_reset_length = 0;
    expect_passthrough = 1'b0;
    passthrough_checked = 0;

    // map rule, channel and traffic
    map_written = '{default: 1'b0};
    control_now = 16'h0000;
    blank_now = 8'h00;
    channel_base = 152;
    channel_center = 16.0;
    channel_shift = 0.0;
    channel_rate = 0.0;
    channel_jitter = 0.0;
    channel_gain = 6.5;
    channel_frequency = 0.0;
    channel_phase = 0.0;
    far_amplitude = 0.0;
    far_frequency = 0.013;
    far_phase = 0.0;
    far_symbol_i = 1.0;
    far_symbol_q = 1.0;
    noise_amplitude = 0.0;
    noise_sigma = 0.0;
    extra_on = 1'b0;
    move_start = 0.0;
    move_distance = 0.0;
    move_begin = 0;
    move_length = 0;
    swing_amplitude = 0.0;
    swing_period = 1.0;
    traffic_on = 1'b0;
    random_inputs = 1'b0;
    gap_begin = -1;
    gap_end = -1;
    sample_spacing = 0;
    clipped = 0;

    // statistics and figures
    measuring = 1'b0;
    saturated = 0;
    watch_bursts = 1'b0;
    burst_level = 0.0;
    burst_count = 0;
    burst_start = -1000000;
    burst_longest = 0;
    latency_on = 1'b0;
    sample_queue.delete();
    sample_latency_max = 0;
    residual_count = 0;
    counting = 1'b0;
    perturb_at = -1;
    perturbed_cycle = -1;
    carrier_latency = -1;
    shadow_compare = 1'b0;
    tree_saturations = 0;

    // slips and the estimate error
    slips.delete();
    request_before = 1'b0;
    phase_before = 1'b0;
    raised_phase = 1'b0;
    slip_covered = '{default: '{default: 1'b0}};
    judging = 1'b0;
    error_bound = 0.0;
    error_at = '{default: 0.0};
    echo_power_at = '{default: 0.0};
    recorded_at = '{default: 1'b0};
    steady_count = 0;
    steady_error_power = 0.0;
    steady_echo_power = 0.0;
    steady_peak = 0.0;
    steady_peak_at = 0;
    over_bound = 0;

    // ring side
    ring_high_edges = 3;
    ring_compare = 1'b0;
    ring_lock = 1'b0;
    ring_assert_time = -1.0;
    ring_timeout = 4000;
    access_first_cycle = -1;
    mark_first = 1'b0;
    access_done_cycle = -1;
    access_done_time = -1.0;
    ring_edge_handled = 1'b1;
    watch_distance = 1'b0;
    distance_now = -1;
    distance_changes = 0;
    distance_low = 1 << 20;
    distance_high = -1;

    clear_bench();
  endtask

  // Start the next seed's part at a time where smp and ring edges line up
  // as at time zero, with the bench as it was at time zero.
  task automatic restart_bench();
    // Both resets, timed so that the divider phase is 0 at the start as at
    // power-up. The phase counter runs through reset and loads 0 at the edge
    // after the release, and the bench draws its random inputs by
    // symbol_phase, so a phase one cycle off changes the stimulus.
    int lead = 18 + 4 * 250;
    real align = common_period();
    real start = align * $ceil(($realtime + 2.0 * real'(lead) * smp_period) / align);
    logic [63:0] state;

    smp_cycles(falling_edges_to(start) - lead);
    fork
      datapath_reset(16);
      ring_reset(4);
    join
    wait_ready();
    if (falling_edges_to(start) < 20) fail("no time left to stop the ring clock before the next seed");
    ring_generation++;
    smp_cycles(falling_edges_to(start));

    // Draw the seed's ring offset now and keep its random state aside:
    // this cycle's falling edge may still draw from the old state.
    state = random_state;
    seed_random(seed, "slips");
    ring_offset = draw_ring_offset();
    {state, random_state} = {random_state, state};
    fork
      ring_clock();
    join_none
    time_origin = $realtime;
    $display("%0.2f ns: seed %0d starts here, and its times and cycles count from here", $realtime, seed);
    $display("%0.2f ns cycle 0: %s", run_time(), run_header("slips"));

    // between this falling edge and the next rising one
    #(smp_period / 4.0);
    reset_bench();
    random_state = state;
  endtask

  task automatic test_slip_seeds();
    foreach (seed_list[k]) begin
      seed_result result;
      int errors_before = errors;

      seed = seed_list[k];
      seed_label = $sformatf("seed %0d: ", seed);
      if (k == 0) note(run_header("slips"));
      else restart_bench();
      test_slips();

      result.seed = seed;
      result.errors = errors - errors_before;
      result.echo = steady_count > 0 ? $sqrt(steady_echo_power / real'(steady_count)) : 0.0;
      result.peak = 0.0;
      result.peak_slip = -1;
      foreach (slips[j])
        if (slips[j].peak > result.peak) begin
          result.peak = slips[j].peak;
          result.peak_slip = j;
          result.peak_offset = slips[j].peak_offset;
          result.peak_name = slip_name(slips[j]);
        end
      result.lowest = lowest_window;
      result.lowest_phase = lowest_phase;
      result.lowest_case = lowest_case;
      seed_results.push_back(result);
    end
    report_seeds();
  endtask

  // one line per seed, once, also when a mismatch or the watchdog ends the run
  function automatic void report_seeds();
    if (seed_list.size() == 0 || seeds_reported) return;
    seeds_reported = 1'b1;
    foreach (seed_list[k]) begin
      seed_result result;
      string slip_text = "no slip";
      string unit = "errors";
      if (k >= seed_results.size()) begin
        $display("seed %0d FAIL: %s", seed_list[k], k == seed_results.size() ? "stopped before its end" : "not run");
        continue;
      end
      result = seed_results[k];
      if (result.peak_slip >= 0)
        slip_text = $sformatf("%0.2f LSB (%0.4f of the echo RMS %0.1f) at cycle %s of slip %0d, %s", result.peak,
                              result.peak / result.echo, result.echo, offset_text(result.peak_offset),
                              result.peak_slip, result.peak_name);
      if (result.errors == 1) unit = "error";
      $display("seed %0d %s: largest estimate error at a slip %s; lowest window after a slip %0.1f dB in phase %0d, %s; %0d %s",
               result.seed, result.errors == 0 ? "PASS" : "FAIL", slip_text, result.lowest, result.lowest_phase,
               result.lowest_case, result.errors, unit);
    end
  endfunction

  task automatic test_fraction();
    real fractions [3] = '{0.25, 0.5, 0.75};
    lock_judged = 1'b1;
    lock_reads_on = 1'b1;

    // the LMS converges with mu held away from 0
    power_up(40);
    train(64, 32000);
    foreach (fractions[k]) begin
      write_register(CONTROL, CANCEL | TIMING);
      move_delay(-0.25, 5000);
      lock_wait(3000);
      write_register(CONTROL, CANCEL);
      alternating_echo(fractions[k], 1.0);
      watch_window(1000, $sformatf("alternating echo added at mu %0.2f", fractions[k]), 0.0);
      write_register(CONTROL, CANCEL | LMS);
      smp_cycles(20000);
      watch_window(2000, $sformatf("converged at mu %0.2f", fractions[k]), 28.0);
      extra_on = 1'b0;
      smp_cycles(8000);
    end
  endtask

  task automatic test_carrier();
    lock_judged = 1'b1;
    lock_reads_on = 1'b1;
    // different even and odd taps learnt under an 11 kHz carrier offset
    set_pulse(1);
    power_up(40);
    write_constellation();
    configure(64, 10, 0, 0, 2, 10);
    channel_frequency = 1.0e-4;
    noise_amplitude = 6.0;
    write_register(CONTROL, CANCEL | LMS | CARRIER);
    smp_cycles(32000);
    watch_window(4000, "carrier offset of 1e-4 cycles per sample", 30.0);

    // transmit gaps are rebuilt as silence, with the default and another blank code
    for (int k = 0; k < 2; k++) begin
      real level;
      if (k == 1) begin
        write_map(8'h33, 0, 0);
        write_register(BLANK_CODE, 16'h0033);
      end
      measure(2000);
      level = echo_power[0] + echo_power[1];
      gap_begin = cycle + 10;
      gap_end = cycle + 3010;
      smp_cycles(400);
      measure(2500);
      note($sformatf("gap: estimate error %0.1f dB below the echo before it",
                     10.0 * $log10(level / (error_power[0] + error_power[1] + 1.0))));
      if (error_power[0] + error_power[1] > level * 1.0e-4) fail("a transmit gap was not rebuilt as silence");
      smp_cycles(800);
      watch_window(2000, "after a transmit gap", 30.0);
    end

    // the default gains, whose shifts round, with both loops on
    write_register(BLANK_CODE, 16'h0000);
    write_register(TIMING_GAIN, 16'h1f18);
    write_register(CARRIER_GAIN, 16'h140c);
    write_register(CONTROL, ALL_ON);
    watch_window(4000, "default loop gains", 25.0);
    write_register(TIMING_GAIN, 16'h1a11);
    write_register(CARRIER_GAIN, 16'h0e09);
    watch_window(4000, "loop gains with rounded shifts", 20.0);

    // Shifts of 0 and 1, where the rounding half is 0 and 1/2 of the scaled
    // error. The loop loses lock with the integrator unshifted, so only the
    // model judges the residuals here.
    write_register(TIMING_GAIN, 16'h1f18);
    write_register(CONTROL, CANCEL | LMS | CARRIER);
    write_register(CARRIER_GAIN, 16'h1400);
    measure(2000);
    report_enhancement("carrier KP shift 0");
    write_register(CARRIER_GAIN, 16'h1401);
    measure(2000);
    report_enhancement("carrier KP shift 1");
    lock_disturb(1);
    write_register(CARRIER_GAIN, 16'h0010);
    measure(2000);
    report_enhancement("carrier KI shift 0");
    write_register(CARRIER_GAIN, 16'h0110);
    measure(2000);
    report_enhancement("carrier KI shift 1");

    // Carrier steps, after a datapath reset and new training, since the
    // shifts of 0 and 1 spoil both the taps and the loop. The loop follows a
    // step of 1e-4 with its flag set. A step of 3e-3 is beyond its hold
    // range and beats until the offset goes back. The LMS stays off from
    // there until the loop has pulled in again, because a beating residual
    // spoils the taps.
    write_register(CARRIER_GAIN, 16'h0a02);
    write_register(LMS_STEP, 16'd10);
    datapath_reset(16);
    wait_ready();
    lock_settled(1);
    smp_cycles(30000);
    write_register(LMS_STEP, 16'd12);
    watch_window(6000, "carrier locked", 28.0);
    expect_lock_set(1, "carrier locked");
    channel_frequency = 2.0e-4;
    watch_window(4000, "carrier offset stepped by 1e-4", 25.0);
    channel_frequency = 1.0e-4;
    watch_window(4000, "carrier offset back", 25.0);

    write_register(CONTROL, CANCEL | CARRIER);
    lock_disturb(1);
    channel_frequency = 1.0e-4 + 3.0e-3;
    watch_window(4000, "carrier offset stepped by 3e-3", -10.0);
    expect_lock_cleared(1, "carrier offset stepped by 3e-3");
    channel_frequency = 1.0e-4;
    smp_cycles(8000);
    lock_settled(1);
    watch_window(4000, "carrier offset back", 28.0);
    write_register(CONTROL, CANCEL | LMS | CARRIER);
    watch_window(4000, "carrier locked again", 28.0);
    expect_lock_set(1, "carrier locked again");
  endtask

  // ring cycles that cover a number of smp cycles
  function automatic int ring_cycles_in(input int smp_count);
    return $rtoi(real'(smp_count) * smp_period / ring_period) + 1;
  endfunction

  // the lock bits of STATUS and DISTANCE, read one after the other in steady state
  task automatic expect_lock_bits(input bit timing_on, input bit carrier_on, input string what);
    logic [15:0] status, distance;
    logic [15:0] expected = (timing_on ? TIMING_LOCK : 16'h0000) | (carrier_on ? CARRIER_LOCK : 16'h0000);
    read_register(STATUS, status);
    read_register(DISTANCE, distance);
    if ((status & (TIMING_LOCK | CARRIER_LOCK)) !== expected || distance[14:13] !== {carrier_on, timing_on})
      fail($sformatf("%s: STATUS %04h and DISTANCE %04h, expected timing %0d and carrier %0d", what, status,
                     distance, timing_on, carrier_on));
  endtask

  // With the poller running: the loop's CONTROL bit written to 0 and at
  // once to 1 again in lock, and its bit seen set again.
  task automatic off_and_on(input int l, input logic [15:0] control);
    logic [15:0] loop = l == 0 ? TIMING : CARRIER;
    real margin = 99.0;
    poll_until(lock_status_bit[l], lock_status_bit[l], 20, $sformatf("%s bit before off and on", lock_name[l]));
    ring_cycles(random_below(8));
    poll_write(CONTROL, control & ~loop);
    poll_write(CONTROL, control);
    while (poll_writes.size() > 0) @(negedge ring_clk);
    ring_cycles(STATUS_OLD_READS + 4);
    status_old_trials[l]++;
    if (poll_old_run[l] > status_old_most[l]) status_old_most[l] = poll_old_run[l];
    if (status_flag[l]) fail($sformatf("%s flag not cleared by the loop's CONTROL bit at 0", lock_name[l]));
    else margin = (poll_write_edge - status_flag_changed[l]) / ring_period;
    if (margin < status_old_margin[l]) status_old_margin[l] = margin;
    if (poll_old_open[l] || poll_old_run[l] > STATUS_OLD_READS)
      fail($sformatf("%s flag from before shown in %0d STATUS reads after the loop was turned on again",
                     lock_name[l], poll_old_run[l]));
    poll_until(lock_status_bit[l], lock_status_bit[l], ring_cycles_in(LOCK_SET_LIMIT),
               $sformatf("%s bit after off and on", lock_name[l]));
  endtask

  real ring_rise = 0.0;

  always @(posedge ring_clk) ring_rise = $realtime;

  // READY clears a sym edge after rst_dp rises and the flags two upd edges
  // later, so STATUS answers with READY at 0 and a flag still set come in a
  // stretch of at least three smp cycles. The reset is taken at a fixed
  // phase count and in the given third of a ring cycle, so three resets
  // place a ring edge in that stretch at least once.
  task automatic wait_reset_phase(input int third);
    for (int k = 0; k < 400; k++) begin
      real taken = $realtime + 1.5 * smp_period - ring_rise;
      real share = (taken - ring_period * $floor(taken / ring_period)) / ring_period;
      if (model.phase == 2'd0 && share * 3.0 >= real'(third) && share * 3.0 < real'(third + 1)) return;
      smp_cycles(1);
    end
    fail("no smp edge found in the wanted third of a ring cycle");
  endtask

  // In lock, a datapath reset with STATUS read in every ring cycle until
  // the reload is done, then new training with the loops off.
  task automatic reset_in_lock(input int third);
    start_status_poll();
    poll_until(TIMING_LOCK | CARRIER_LOCK, TIMING_LOCK | CARRIER_LOCK, 20, "both bits before a datapath reset");
    wait_reset_phase(third);
    datapath_reset(16);
    poll_until(READY, 16'h0000, 20, "READY after a datapath reset");
    poll_until(READY | CLEARED, READY | CLEARED, 2000, "reload after a datapath reset");
    poll_write(CONTROL, CANCEL | LMS);
    ring_cycles(4);
    stop_status_poll();
    write_register(LMS_STEP, 16'd10);
    smp_cycles(30000);
    write_register(LMS_STEP, 16'd12);
    start_status_poll();
    poll_write(CONTROL, ALL_ON);
    poll_until(TIMING_LOCK | CARRIER_LOCK, TIMING_LOCK | CARRIER_LOCK, ring_cycles_in(LOCK_SET_LIMIT),
               "both loops locked after a datapath reset");
    stop_status_poll();
  endtask

  task automatic test_status_lock();
    clear_lock();
    lock_judged = 1'b1;

    // power-up: both resets and the reload with STATUS read in every cycle
    random_inputs = 1'b1;
    fork
      smp_cycles(40);
      random_ring_words(9);
    join
    start_status_poll();
    fork
      datapath_reset(16);
      ring_reset(4);
    join
    random_inputs = 1'b0;
    traffic_on = 1'b1;
    poll_until(READY, 16'h0000, 20, "READY after power-up");
    poll_until(READY | CLEARED, READY | CLEARED, 2000, "power-up");
    stop_status_poll();

    // training with both loops off
    set_pulse(1);
    noise_amplitude = 6.0;
    channel_frequency = 0.0;
    train(200, 32000);
    write_register(LMS_STEP, 16'd12);
    expect_lock_bits(1'b0, 1'b0, "trained, loops off");

    // the timing loop alone, then written off and on again
    start_status_poll();
    poll_write(CONTROL, CANCEL | LMS | TIMING);
    poll_until(TIMING_LOCK | CARRIER_LOCK, TIMING_LOCK, ring_cycles_in(LOCK_SET_LIMIT), "timing loop alone");
    for (int k = 0; k < 8; k++) off_and_on(0, CANCEL | LMS | TIMING);
    stop_status_poll();
    expect_lock_bits(1'b1, 1'b0, "timing loop alone");

    // timing off and carrier on at once, then the carrier loop written off and on again
    start_status_poll();
    poll_write(CONTROL, CANCEL | LMS | CARRIER);
    poll_until(TIMING_LOCK | CARRIER_LOCK, CARRIER_LOCK, ring_cycles_in(LOCK_SET_LIMIT), "carrier loop alone");
    for (int k = 0; k < 8; k++) off_and_on(1, CANCEL | LMS | CARRIER);
    stop_status_poll();
    expect_lock_bits(1'b0, 1'b1, "carrier loop alone");

    // both loops
    start_status_poll();
    poll_write(CONTROL, ALL_ON);
    poll_until(TIMING_LOCK | CARRIER_LOCK, TIMING_LOCK | CARRIER_LOCK, ring_cycles_in(LOCK_SET_LIMIT),
               "both loops");
    stop_status_poll();
    expect_lock_bits(1'b1, 1'b1, "both loops");

    // a ring reset in lock, which returns the copies to their defaults
    start_status_poll();
    ring_reset(4);
    poll_until(READY, 16'h0000, 20, "READY after a ring reset");
    poll_until(READY | CLEARED, READY | CLEARED, 2000, "reload after a ring reset");
    stop_status_poll();
    check_defaults("after a ring reset in lock");

    // trained again, then datapath resets in lock
    train(200, 32000);
    write_register(LMS_STEP, 16'd12);
    start_status_poll();
    poll_write(CONTROL, ALL_ON);
    poll_until(TIMING_LOCK | CARRIER_LOCK, TIMING_LOCK | CARRIER_LOCK, ring_cycles_in(LOCK_SET_LIMIT),
               "both loops after a ring reset");
    stop_status_poll();
    for (int k = 0; k < 3; k++) reset_in_lock(k);
    expect_lock_bits(1'b1, 1'b1, "both loops after datapath resets");

    // A carrier step beyond the loop's hold range with the LMS off, as in
    // carrier, and the loop locked again.
    start_status_poll();
    poll_write(CONTROL, CANCEL | CARRIER);
    poll_until(TIMING_LOCK | CARRIER_LOCK, CARRIER_LOCK, 20, "carrier loop before its step");
    lock_disturb(1);
    channel_frequency = 3.0e-3;
    poll_until(CARRIER_LOCK, 16'h0000, ring_cycles_in(LOCK_CLEAR_LIMIT), "carrier offset stepped by 3e-3");
    stop_status_poll();
    expect_lock_bits(1'b0, 1'b0, "carrier offset stepped by 3e-3");
    channel_frequency = 0.0;
    smp_cycles(8000);
    lock_settled(1);
    start_status_poll();
    poll_write(CONTROL, ALL_ON);
    poll_until(TIMING_LOCK | CARRIER_LOCK, TIMING_LOCK | CARRIER_LOCK, ring_cycles_in(LOCK_SET_LIMIT),
               "both loops after the carrier step");

    // a delay step of 3 samples with the LMS and the carrier loop off, as in drift
    poll_write(CONTROL, CANCEL | TIMING);
    poll_until(TIMING_LOCK | CARRIER_LOCK, TIMING_LOCK, 20, "timing loop before its step");
    lock_disturb(0);
    channel_shift += 3.0;
    poll_until(TIMING_LOCK, 16'h0000, ring_cycles_in(LOCK_CLEAR_LIMIT), "delay stepped by 3 samples");
    stop_status_poll();
    expect_lock_bits(1'b0, 1'b0, "delay stepped by 3 samples");

    report_status_lock();
    if (status_ready_held == 0) fail("no STATUS read with READY at 0 came while a flag and its CONTROL bit were set");
    for (int l = 0; l < 2; l++)
      for (int d = 0; d < 2; d++)
        if (status_lag_count[l][d] == 0)
          fail($sformatf("no lag of a %s of the %s flag measured", d == 0 ? "set" : "clear", lock_name[l]));
  endtask

  // ---------------------------------------------------------------------
  // lock range
  //
  // Three channels across the echo levels that the detectors must serve,
  // each on taps trained from a datapath reset with the loops off: a weak
  // echo that then moves and turns, a strong echo, and a moderate echo under
  // a far-end carrier. The lock bits are read through STATUS by the poller,
  // as software reads them.

  localparam int RANGE_FAST_WINDOWS = 16;
  localparam int RANGE_TRAIN_WINDOWS = 40;
  localparam int RANGE_SET_LIMIT = 10000;
  localparam int RANGE_HOLD = 4000;

  // a clear of the flag within 1,200 cycles, plus the synchronizer and one
  // read, in smp cycles
  localparam int RANGE_CLEAR_LIMIT = 1200 + 25;

  string status_bit_name [2] = '{"TIMING_LOCK", "CARRIER_LOCK"};

  // Wait for each lock bit to read want in a polled STATUS answer, for at
  // most limit cycles after start. at holds the cycles from start to the
  // first such answer, or -1.
  task automatic range_wait(input bit want, input int start, input int limit, output int at [2]);
    int answers = poll_answers;
    at = '{-1, -1};
    while (cycle - start <= limit && (at[0] < 0 || at[1] < 0)) begin
      @(negedge ring_clk);
      if (poll_answers == answers) continue;
      answers = poll_answers;
      for (int l = 0; l < 2; l++)
        if (at[l] < 0 && ((poll_last & lock_status_bit[l]) != 0) == want) at[l] = cycle - start;
    end
  endtask

  // every polled answer over length cycles has both bits at want
  task automatic range_hold(input bit want, input int length, input string what);
    int answers = poll_answers;
    int start = cycle;
    int wrong [2] = '{0, 0};
    int first [2] = '{-1, -1};
    while (cycle - start < length) begin
      @(negedge ring_clk);
      if (poll_answers == answers) continue;
      answers = poll_answers;
      for (int l = 0; l < 2; l++)
        if (((poll_last & lock_status_bit[l]) != 0) != want) begin
          wrong[l]++;
          if (first[l] < 0) first[l] = cycle - start;
        end
    end
    for (int l = 0; l < 2; l++)
      if (wrong[l] > 0)
        fail($sformatf("%s: %s read %0d in %0d STATUS answers over %0d cycles, first %0d cycles in", what,
                       status_bit_name[l], !want, wrong[l], length, first[l]));
  endtask

  function automatic string range_time(input int at);
    return at < 0 ? "never" : $sformatf("%0d", at);
  endfunction

  // One channel: fresh taps trained with the loops off, then both loops on
  // at their default gains. With step set, the echo then moves 5 samples
  // later and its carrier turns at 0.004 cycle per sample.
  task automatic range_case(input string name, input real gain, input real noise, input real far, input bit step);
    int set_at [2];
    int clear_at [2];
    int start;
    int clipped_before = clipped;
    real echo_rms;
    string far_text = "";
    string what = {"lock range, ", name};

    // channel
    set_qpsk(90);
    set_pulse(2);
    channel_gain = gain;
    channel_shift = 0.0;
    channel_rate = 0.0;
    channel_jitter = 0.0;
    channel_frequency = 0.0;
    channel_phase = 0.0;
    swing_amplitude = 0.0;
    extra_on = 1'b0;
    noise_amplitude = 0.0;
    noise_sigma = noise;
    far_amplitude = far;
    gap_begin = -1;
    gap_end = -1;
    sample_spacing = 0;
    traffic_on = 1'b1;

    // fresh taps at the default settings
    write_register(CONTROL, 16'h0000);
    datapath_reset(16);
    wait_ready();
    clear_lock();
    lock_judged = 1'b1;
    write_register(BLANK_CODE, 16'h0000);
    write_register(DELAY_OFFSET, 16'd64);
    write_register(TIMING_GAIN, 16'h1f18);
    write_register(CARRIER_GAIN, 16'h140c);
    align_channel(64);
    write_constellation();

    // Training until the taps count as converged. The fast step leaves the
    // estimate error about 16 dB below the echo under the far-end carrier,
    // so the normal step takes over after a while.
    write_register(LMS_STEP, 16'd10);
    write_register(CONTROL, CANCEL | LMS);
    for (int k = 0; k < RANGE_TRAIN_WINDOWS; k++) begin
      if (k == RANGE_FAST_WINDOWS) write_register(LMS_STEP, 16'd12);
      measure(1000);
      if (enhancement(0) >= LOCK_CONVERGED_DB && enhancement(1) >= LOCK_CONVERGED_DB) break;
    end
    write_register(LMS_STEP, 16'd12);
    expect_enhancement({what, ", trained"}, LOCK_CONVERGED_DB);
    echo_rms = $sqrt((echo_power[0] + echo_power[1]) / (2.0 * real'(measured[0] + measured[1])));

    // both loops on
    start_status_poll();
    poll_write(CONTROL, ALL_ON);
    while (poll_writes.size() > 0) @(negedge ring_clk);
    start = cycle;
    range_wait(1'b1, start, RANGE_SET_LIMIT, set_at);
    if (far > 0.0)
      far_text = $sformatf(", far-end %0.0f LSB RMS (%0.1f dB below)", far, 20.0 * $log10(echo_rms / far));
    note($sformatf("%s: echo %0.0f LSB RMS a component%s, %s set %s and %s set %s cycles after the loops were turned on",
                   what, echo_rms, far_text, status_bit_name[0], range_time(set_at[0]), status_bit_name[1],
                   range_time(set_at[1])));
    for (int l = 0; l < 2; l++)
      if (set_at[l] < 0)
        fail($sformatf("%s: %s not set within %0d cycles of convergence", what, status_bit_name[l], RANGE_SET_LIMIT));
    range_hold(1'b1, RANGE_HOLD, {what, ", in lock"});

    // the step
    if (step) begin
      for (int l = 0; l < 2; l++) lock_disturb(l);
      channel_shift += 5.0;
      channel_frequency = 0.004;
      start = cycle;
      range_wait(1'b0, start, RANGE_CLEAR_LIMIT, clear_at);
      note($sformatf("%s: echo moved 5 samples and turning at 0.004 cycle per sample, %s cleared %s and %s cleared %s cycles after the step",
                     what, status_bit_name[0], range_time(clear_at[0]), status_bit_name[1], range_time(clear_at[1])));
      for (int l = 0; l < 2; l++)
        if (clear_at[l] < 0)
          fail($sformatf("%s: %s not cleared within %0d cycles of the step", what, status_bit_name[l],
                         RANGE_CLEAR_LIMIT));
      range_hold(1'b0, RANGE_HOLD, {what, ", after the step"});
    end
    stop_status_poll();

    if (clipped > clipped_before) fail($sformatf("%s: %0d samples clipped", what, clipped - clipped_before));
  endtask

  task automatic test_lock_range();
    real weak_gain = 2.0;
    real strong_gain = 13.0;
    real far = 80.0;

    // other points of the range, for runs by hand
    void'($value$plusargs("range_weak_gain=%f", weak_gain));
    void'($value$plusargs("range_strong_gain=%f", strong_gain));
    void'($value$plusargs("range_far=%f", far));

    range_case("weak echo", weak_gain, 1.0, 0.0, 1'b1);
    range_case("strong echo", strong_gain, 3.0, 0.0, 1'b0);
    range_case("moderate echo and far-end carrier", 6.1, 1.0, far, 1'b0);
  endtask

  task automatic test_scan();
    // Scan shift mode: gates open, both resets held off. The specification
    // gives no estimate for this mode, so residual data is not compared
    // until a datapath reset after it. The mode is entered in each phase.
    power_up(40);
    train(200, 8000);
    for (int k = 0; k < 4; k++) begin
      // the gap code's entry must be zero I/Q (design specification, Symbol map)
      write_map(8'(k), 0, 0);
      write_register(BLANK_CODE, 16'(k));
      smp_cycles(k + 1);
      data_held = 1'b1;
      test_mode = 1'b1;
      smp_cycles(500);
      fork
        datapath_reset(16);
        ring_reset(4);
        ring_stream(12, BLANK_CODE, 16'(k));
      join
      smp_cycles(300);
      test_mode = 1'b0;
      smp_cycles(300);
      fork
        datapath_reset(16);
        ring_reset(4);
      join
      wait_ready();
      check_defaults("after leaving scan shift mode");
      write_constellation();
      configure(200, 10, 0, 0, 2, 10);
      write_register(CONTROL, CANCEL | LMS);
      smp_cycles(3000);
    end

    // the coefficient clear, entered in each phase, finishes in shift mode
    for (int k = 0; k < 4; k++) begin
      clear_in_shift_mode(k + 4);
      write_constellation();
      configure(200, 10, 0, 0, 2, 10);
      write_register(CONTROL, CANCEL | LMS);
      smp_cycles(3000);
    end
  endtask

  // With the upd gate held open the clear writes one address per smp cycle,
  // so CLEARED must follow within NUM_TAPS smp cycles of entering shift mode.
  // Six ring cycles more cover the status synchronizer and the polling.
  task automatic clear_in_shift_mode(input int delay);
    logic [15:0] status;
    real entered;
    real limit = real'(TAPS) * smp_period + 6.0 * ring_period;
    int polls = 0;

    write_register(CONTROL, 16'h0000);
    datapath_reset(16);
    smp_cycles(delay);
    data_held = 1'b1;
    test_mode = 1'b1;
    entered = $realtime;
    forever begin
      read_register(STATUS, status);
      if (polls == 0 && (status & CLEARED))
        fail("CLEARED already set on entering shift mode, the clear was not seen");
      polls++;
      if (status & CLEARED) break;
      if ($realtime - entered > 4.0 * limit) break;
    end
    note($sformatf("shift mode: CLEARED read %0.1f ns after entering, %0.1f ns allowed",
                   $realtime - entered, limit));
    if (!(status & CLEARED) || $realtime - entered > limit)
      fail($sformatf("coefficient clear in shift mode took over %0.1f ns", limit));

    smp_cycles(200);
    test_mode = 1'b0;
    smp_cycles(300);
    fork
      datapath_reset(16);
      ring_reset(4);
    join
    wait_ready();
    check_defaults("after a coefficient clear in shift mode");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "ring_resets": test_ring_resets();
      "ring": test_ring();
      "drift": test_drift();
      "window": test_window();
      "alternate": test_alternate();
      "slips": test_slips();
      "slip_seeds": test_slip_seeds();
      "fraction": test_fraction();
      "carrier": test_carrier();
      "scan": test_scan();
      "status_lock": test_status_lock();
      "lock_range": begin
        power_up(40);
        test_lock_range();
      end
      default: fail({"no test named ", test_name});
    endcase
    report_lock();

    // reads in lock, after every line that the run prints
    if (test_name == "workload") read_map_in_lock();
    if (test_name == "alternate") catch_timing_set();

    // The sign-off takes twelve runs at most, so the STATUS lock test also
    // runs here, from both resets, after the run's own lines.
    if (test_name == "ring_resets") test_status_lock();

    // The lock range test runs at the end of carrier in the same way.
    if (test_name == "carrier") test_lock_range();
  endtask

  // ---------------------------------------------------------------------
  // run

  // history, per-cycle records, channel and statistics as at time zero
  task automatic clear_bench();
    for (int k = 0; k < HISTORY; k++) begin
      symbol_history_i[k] = 0;
      symbol_history_q[k] = 0;
      symbol_history_valid[k] = 1'b0;
    end
    for (int k = 0; k < 64; k++) begin
      sample_valid_at[k] = 1'b0;
      reset_at[k] = 1'b1;
      sample_i_at[k] = '0;
      sample_q_at[k] = '0;
      echo_i_at[k] = 0.0;
      echo_q_at[k] = 0.0;
      other_i_at[k] = 0.0;
      other_q_at[k] = 0.0;
      phase_at[k] = 1'b0;
    end
    for (int k = 0; k < TAPS; k++) begin
      extra_tap_i[k] = 0.0;
      extra_tap_q[k] = 0.0;
    end
    extra_weight = '{0.0, 1.0, 0.0, 0.0};
    set_constellation();
    set_pulse(0);
    clear_statistics();
    clear_lock();
  endtask

  initial begin
    string stimulus;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", smp_period));
    keep_going = $test$plusargs("keep_going");
    stimulus = test_name;

    // slip_seeds starts with the first seed's slips stimulus
    if (test_name == "slip_seeds") begin
      void'($value$plusargs("seeds=%s", seeds_text));
      if (!parse_seeds(seeds_text)) begin
        seed_list.delete();
        fail($sformatf("slip_seeds needs +seeds=LIST, such as 15,22,37 or 3,8-12, not '%s'", seeds_text));
      end else begin
        seed = seed_list[0];
        watchdog_us *= real'(seed_list.size());
      end
      stimulus = "slips";
    end
    seed_random(seed, stimulus);
    ring_offset = draw_ring_offset();
    shadow_on = test_name == "workload";
    if (test_name == "slip_seeds")
      note($sformatf("test slip_seeds, seeds %s, smp period %0.3f ns, ring period %0.1f ns", seeds_text,
                     smp_period, ring_period));
    else
      note(run_header(test_name));

    clear_bench();

    fork
      forever #(smp_period / 2.0) smp_clk = ~smp_clk;
      ring_clock();
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the run did not finish");
        report_seeds();
        finish_run();
      end
    join_none

    run_test();
    finish_run();
  end

endmodule
