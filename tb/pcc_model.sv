// Reference model of pcc for the testbench
//
// The model follows the design specification register by register, but as
// behavioural code: every sym and upd register is updated in the smp process
// at the edges that the phase counter selects, memories are plain arrays and
// every next value is taken from current values through nonblocking
// assignments. The ring side runs on ring_clk and meets the datapath only
// through the two crossings, whose synchronizers are plain register delays.
module pcc_model #(
  parameter int         NUM_TAPS = 38,
  parameter logic [3:0] NODE_ID  = 4'd1
) (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        residual_valid,
  output logic [13:0] residual_i,
  output logic [13:0] residual_q,

  input  logic        symbol_valid,
  input  logic [7:0]  symbol_code,
  output logic        symbol_phase,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import pcc_tables_pkg::*;

  localparam int NUM_POSITIONS = NUM_TAPS / 2 + 1;

  localparam longint ONE_SAMPLE = 64'sd1 <<< 40;
  localparam longint MU_LOW = -(64'sd1 <<< 38);
  localparam longint MU_HIGH = 5 * (64'sd1 <<< 38) - 1;
  localparam longint ADVANCE_LEVEL = 9 * (64'sd1 <<< 37);
  localparam longint RETARD_LEVEL = -(64'sd1 <<< 37);

  localparam int WINDOW_MIN = 16;
  localparam int WINDOW_MAX = 8176;

  // lock detectors: the shift of the error's magnitude against the scale,
  // level width and the step down of the level on an error that is not small
  localparam int TIMING_LOCK_SHIFT = 5;
  localparam int TIMING_LOCK_LEVEL = 8;
  localparam int TIMING_LOCK_DOWN = 2;
  localparam int CARRIER_LOCK_SHIFT = 6;
  localparam int CARRIER_LOCK_LEVEL = 8;
  localparam int CARRIER_LOCK_DOWN = 2;

  // +no_lock answers DISTANCE with both lock bits at 0, as a design
  // without the detectors does
  bit lock_hidden;
  initial lock_hidden = $test$plusargs("no_lock");

  // +no_status_lock leaves the STATUS lock bits at 0, as releases 1.3 and
  // 1.4 do, and +no_lock does so too
  bit status_lock_hidden;
  initial status_lock_hidden = $test$plusargs("no_lock") || $test$plusargs("no_status_lock");

  assign scan_out = 8'h00;

  // arithmetic helpers
  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int wrap24(input longint value);
    return int'(value <<< 40 >>> 40);
  endfunction

  function automatic int entry_i(input logic [15:0] entry);
    return int'($signed(entry[15:8]));
  endfunction

  function automatic int entry_q(input logic [15:0] entry);
    return int'($signed(entry[7:0]));
  endfunction

  // A lock detector registers each sample in smp at +2 (its counted and
  // clear marks, its error and the error's scale) and judges it at +3: a
  // sample with a scale of 0 does not count, and a counted error is small
  // when its magnitude shifted left by the loop's shift is below the scale.
  // An upd edge takes the clear mark of +2 with the counted and small marks
  // of +3, which belong to the sample before, and the level follows them at
  // the next upd edge. A small error raises the level by one and any other
  // counted error lowers it by DOWN, both saturating. The flag sets at the
  // top of the level and clears at the bottom, one upd edge after the level
  // gets there. A clear mark empties both.
  typedef struct {
    logic clear;
    logic counted;
    int   error;
    int   scale;
  } lock_sample;

  typedef struct packed {
    logic clear;
    logic counted;
    logic small_error;
  } lock_marks;

  function automatic lock_sample lock_sample_of(input logic clear, input logic counted, input int error,
                                                input int scale);
    lock_sample sample;
    sample.clear = clear;
    sample.counted = !clear && counted;
    sample.error = clear ? 0 : error;
    sample.scale = clear ? 0 : scale;
    return sample;
  endfunction

  // The marks of +3, cleared by rst_dp or the loop's CONTROL bit in their
  // own cycle. A sample whose scale is 0 does not count.
  function automatic lock_marks lock_judge(input lock_sample sample, input logic off, input int shift);
    lock_marks marks;
    longint size = sample.error < 0 ? -longint'(sample.error) : longint'(sample.error);
    marks.clear = 1'b0;
    marks.counted = !off && sample.counted && sample.scale != 0;
    marks.small_error = !off && (size <<< shift) < longint'(sample.scale);
    return marks;
  endfunction

  function automatic void lock_step(input lock_marks marks, input int level_bits, input int down,
                                    inout logic lock, inout int level);
    int top = (1 << level_bits) - 1;
    if (marks.clear) begin
      lock = 1'b0;
      level = 0;
      return;
    end
    if (level == top) lock = 1'b1;
    if (level == 0) lock = 1'b0;
    if (!marks.counted) return;
    if (marks.small_error) level = level == top ? top : level + 1;
    else level = level < down ? 0 : level - down;
  endfunction

  function automatic int clamp_offset(input int value);
    if (value < WINDOW_MIN) return WINDOW_MIN;
    if (value > WINDOW_MAX) return WINDOW_MAX;
    return value;
  endfunction

  // Interpolator weights are computed here rather than taken from the table
  // package, so a fault in the generated tables shows up as a mismatch.
  // Table 0 holds the Lagrange weights. Table 1 is the gap table, solved for
  // a Gaussian autocorrelation at offsets -1, 0, 2 and 3. Terms are w_m1,
  // w_0, w_1, w_2.
  int weight [2][192][4];
  int sine [257];

  function automatic int round_away(input longint numerator, input longint denominator);
    longint size = numerator < 0 ? -numerator : numerator;
    longint rounded = (2 * size + denominator) / (2 * denominator);
    return int'(numerator < 0 ? -rounded : rounded);
  endfunction

  function automatic int round_real(input real value);
    return int'(value < 0.0 ? -$floor(0.5 - value) : $floor(value + 0.5));
  endfunction

  // gap table
  localparam real ECHO_WIDTH = 1.3;

  function automatic real correlation(input real t);
    return $exp(-t * t / (4.0 * ECHO_WIDTH * ECHO_WIDTH));
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic void solve_gap(input real x, output int term [4]);
    real offset [4];
    real equations [4][5];
    real solution [4];
    real factor;
    real swap;
    int  pivot;

    offset = '{-1.0, 0.0, 2.0, 3.0};
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) equations[j][k] = correlation(offset[j] - offset[k]);
      equations[j][4] = correlation(offset[j] - x);
    end

    // elimination with partial pivoting
    for (int c = 0; c < 4; c++) begin
      pivot = c;
      for (int r = c + 1; r < 4; r++)
        if (magnitude(equations[r][c]) > magnitude(equations[pivot][c])) pivot = r;
      for (int k = 0; k < 5; k++) begin
        swap = equations[c][k];
        equations[c][k] = equations[pivot][k];
        equations[pivot][k] = swap;
      end
      for (int r = c + 1; r < 4; r++) begin
        factor = equations[r][c] / equations[c][c];
        for (int k = c; k < 5; k++) equations[r][k] -= factor * equations[c][k];
      end
    end

    // back substitution
    for (int r = 3; r >= 0; r--) begin
      solution[r] = equations[r][4];
      for (int k = r + 1; k < 4; k++) solution[r] -= equations[r][k] * solution[k];
      solution[r] /= equations[r][r];
      term[r] = round_real(1024.0 * solution[r]);
    end
  endfunction

  initial begin
    longint v;
    int     gap [4];
    for (int u = 0; u < 192; u++) begin
      v = longint'(u) - 32;
      weight[0][u][0] = round_away(-v * (v - 128) * (v - 256), 12288);
      weight[0][u][1] = round_away((v + 128) * (v - 128) * (v - 256), 4096);
      weight[0][u][2] = round_away(-(v + 128) * v * (v - 256), 4096);
      weight[0][u][3] = round_away((v + 128) * v * (v - 128), 12288);
      solve_gap(real'(v) / 128.0, gap);
      for (int j = 0; j < 4; j++) weight[1][u][j] = gap[j];
    end
    for (int i = 0; i < 257; i++) sine[i] = int'(quarter_sine(9'(i)));
  end

  // ---------------------------------------------------------------------
  // clocks and datapath reset

  logic       rst_dp;
  logic [1:0] phase;
  logic       reset_in;
  logic       sym_edge;
  logic       upd_edge;

  assign reset_in = !smp_rst_n && !test_mode;
  assign sym_edge = test_mode || phase[0];
  assign upd_edge = test_mode || (phase == 2'd3);
  assign symbol_phase = phase[0];

  always_ff @(posedge smp_clk) begin
    rst_dp <= reset_in;
    if (rst_dp && !reset_in) phase <= 2'd0;
    else phase <= phase + 2'd1;
  end

  // ---------------------------------------------------------------------
  // register bank (sym), written by the request crossing

  logic        cfg_cancel;
  logic        cfg_lms;
  logic        cfg_timing;
  logic        cfg_carrier;
  logic [12:0] cfg_offset;
  logic        offset_load;
  logic [7:0]  cfg_blank;
  logic [4:0]  cfg_lms_step;
  logic [4:0]  cfg_timing_kp;
  logic [4:0]  cfg_timing_ki;
  logic [4:0]  cfg_carrier_kp;
  logic [4:0]  cfg_carrier_ki;

  logic        map_write;
  logic [7:0]  map_address;
  logic [15:0] map_write_data;

  logic        request_sync_1;
  logic        request_sync_2;
  logic        last_seen;
  logic        acknowledge_toggle;
  logic        response_done;
  logic [15:0] response_data;
  logic        ready;
  logic        reload_open;
  logic        answer_done;
  logic        answer_ready;
  logic [1:0]  answer_kind;

  localparam logic [1:0] ANSWER_NONE = 2'd0;
  localparam logic [1:0] ANSWER_MAP = 2'd1;
  localparam logic [1:0] ANSWER_DISTANCE = 2'd2;

  // request crossing, ring side (not reset)
  logic        request_toggle;
  logic        request_write;
  logic        request_reload;
  logic [9:0]  request_address;
  logic [15:0] request_data;

  // ---------------------------------------------------------------------
  // history, map and tap line state (sym)

  logic [7:0]  history [8192];
  logic [15:0] symbol_map [256];

  logic        input_valid;
  logic [7:0]  input_code;
  logic [12:0] write_pointer;
  logic [12:0] read_pointer;
  logic [13:0] fill;
  logic        pairing;

  // read issue: macro outputs and what was decided with them
  logic [7:0]  issue_code [2];
  logic [1:0]  issue_written;
  logic [1:0]  issue_shift;
  logic        issue_flip;
  int          issue_mark;

  // read data (t+1)
  logic [7:0]  read_code [2];
  logic [1:0]  read_written;
  logic [1:0]  read_shift;
  logic        read_flip;
  int          read_mark;

  // map output (t+2)
  int          mapped_i [2];
  int          mapped_q [2];
  logic [1:0]  mapped_shift;
  logic        mapped_flip;
  int          mapped_mark;

  // tap line (t+3)
  int          tap_i [NUM_POSITIONS];
  int          tap_q [NUM_POSITIONS];
  logic        line_flip;
  int          line_mark;

  // products (t+4)
  int          product_i [NUM_TAPS];
  int          product_q [NUM_TAPS];
  logic        product_flip;
  int          product_mark;

  // partial sums (t+5); the sums are exact, so one sum per tree stands for its groups
  int          partial_even_i;
  int          partial_even_q;
  int          partial_odd_i;
  int          partial_odd_q;
  logic        partial_flip;
  int          partial_mark;

  // tree outputs (t+6)
  int          tree_even_i;
  int          tree_even_q;
  int          tree_odd_i;
  int          tree_odd_q;
  logic        tree_flip;
  int          tree_mark;

  // working copies and coefficients (upd)
  int          working_i [NUM_TAPS];
  int          working_q [NUM_TAPS];
  int          coef_i [NUM_TAPS];
  int          coef_q [NUM_TAPS];

  logic [12:0] distance;
  logic        advance_ok;
  logic        retard_ok;

  assign distance = write_pointer - read_pointer;
  assign advance_ok = !(pairing && distance <= 13'(WINDOW_MIN));
  assign retard_ok = !(!pairing && distance >= 13'(WINDOW_MAX));

  // ---------------------------------------------------------------------
  // estimate, cancel and loop state (smp)

  int          select_i;
  int          select_q;
  int          select_mark;

  int          window_i [4];
  int          window_q [4];
  int          window_mark [4];
  int          weight_index;
  int          weight_table;

  int          interp_product [8];
  int          z_i;
  int          z_q;

  longint      rotate_product [4];
  int          rotate_cos;
  int          rotate_sin;
  int          zr_i;
  int          zr_q;
  int          zr_cos;
  int          zr_sin;

  logic        input_sample_valid;
  int          input_sample_i;
  int          input_sample_q;
  logic        difference_valid;
  int          difference_i;
  int          difference_q;
  int          difference_cos;
  int          difference_sin;
  int          difference_zr_i;
  int          difference_zr_q;

  logic        res_valid;
  int          res_i;
  int          res_q;
  int          residual_cos;
  int          residual_sin;
  int          residual_zr_i;
  int          residual_zr_q;
  int          previous_zr_i;
  int          previous_zr_q;

  assign residual_valid = res_valid;
  assign residual_i = 14'(res_i);
  assign residual_q = 14'(res_q);

  // carrier loop
  int          carrier_product_a;
  int          carrier_product_b;
  int          carrier_scale;
  logic        carrier_usable;
  lock_sample  carrier_sample;
  lock_marks   carrier_marks;
  lock_marks   carrier_taken;
  logic        carrier_lock;
  int          carrier_level;
  int          carrier_prop;
  int          carrier_inc;
  int          freq_int;
  int          freq;
  logic [23:0] theta;
  logic [1:0]  lookup_quadrant;
  int          lookup_sine;
  int          lookup_cosine;
  int          cos_value;
  int          sin_value;

  // timing loop
  int          timing_product_i;
  int          timing_product_q;
  int          timing_scale;
  logic        timing_usable;
  lock_sample  timing_sample;
  lock_marks   timing_marks;
  lock_marks   timing_taken;
  logic        timing_lock;
  int          timing_level;
  longint      timing_prop;
  longint      timing_inc;
  longint      omega;
  longint      mu;
  logic        slip_advance;
  logic        slip_retard;
  logic        slip_pending;
  logic        window_low;
  logic        window_high;
  int          ignore_count;
  logic        ignore;

  assign ignore = ignore_count != 0;

  // tap update: one entry per upd edge, completed eight upd edges later
  logic        clear_done;
  int          clear_address;
  int          slot_tap;
  logic [2:0]  slot_pointer;
  logic        slot_valid [8];
  int          slot_k [8];
  int          slot_a_i [8];
  int          slot_a_q [8];
  logic        slot_second [8];
  logic        slot_lms [8];
  logic [4:0]  slot_step [8];

  // per-cycle records for the gradient, indexed by the smp cycle count
  logic [4:0]  cycle;
  int          derotated_i [32];
  int          derotated_q [32];
  logic        derotated_usable [32];
  int          weight_record [32];
  int          table_record [32];

  // ---------------------------------------------------------------------
  // datapath: smp, sym and upd registers

  always_ff @(posedge smp_clk) begin
    int     shift;
    logic   flip_next;
    int     mark_next;
    logic [12:0] address_a;
    logic [12:0] address_b;
    logic [12:0] age_a;
    logic [12:0] age_b;
    int     operand_i;
    int     operand_q;
    int     sum_even_i;
    int     sum_even_q;
    int     sum_odd_i;
    int     sum_odd_q;
    int     base_mark;
    longint mu_select;
    longint sum;
    longint mu_next;
    int     index;
    int     cancel_i;
    int     cancel_q;
    int     error;
    int     zr10_i;
    int     zr10_q;
    int     slope_i;
    int     slope_q;
    longint scaled;
    int     freq_int_next;
    int     k;
    int     sine_i;
    logic   want_advance;
    logic   want_retard;
    logic   set_advance;
    logic   set_retard;
    int     count_next;
    int     first;
    longint gradient_i;
    longint gradient_q;
    logic   usable;
    int     record;
    longint update_i;
    longint update_q;
    longint coef_next_i;
    longint coef_next_q;
    logic   lock;
    int     level;

    cycle <= cycle + 5'd1;

    // register bank: apply at S + 1, answer at S + 2
    if (sym_edge) begin
      request_sync_1 <= request_toggle;
      request_sync_2 <= request_sync_1;
      if (map_write) symbol_map[map_address] <= map_write_data;
      if (rst_dp) begin
        last_seen <= request_sync_2;
        if (acknowledge_toggle != request_sync_2) begin
          acknowledge_toggle <= request_sync_2;
          response_done <= 1'b0;
        end
        ready <= 1'b0;
        reload_open <= 1'b0;
        offset_load <= 1'b0;
        map_write <= 1'b0;
        cfg_cancel <= 1'b0;
        cfg_lms <= 1'b0;
        cfg_timing <= 1'b0;
        cfg_carrier <= 1'b0;
        cfg_offset <= 13'd64;
        cfg_blank <= 8'h00;
        cfg_lms_step <= 5'd12;
        cfg_timing_kp <= 5'd24;
        cfg_timing_ki <= 5'd31;
        cfg_carrier_kp <= 5'd12;
        cfg_carrier_ki <= 5'd20;
      end else begin
        if (acknowledge_toggle != last_seen) begin
          offset_load <= 1'b0;
          map_write <= 1'b0;
          acknowledge_toggle <= last_seen;
          response_done <= answer_done;
          case (answer_kind)
            ANSWER_MAP: response_data <= symbol_map[map_address];
            ANSWER_DISTANCE: response_data <= {1'b0, carrier_lock && !lock_hidden, timing_lock && !lock_hidden,
                                               distance};
            default: response_data <= 16'h0000;
          endcase
          if (answer_ready) ready <= 1'b1;
        end
        if (request_sync_2 != last_seen) begin
          last_seen <= request_sync_2;
          answer_done <= 1'b1;
          answer_ready <= 1'b0;
          answer_kind <= ANSWER_NONE;
          if (request_address[9:8] == 2'b01) begin
            map_address <= request_address[7:0];
            if (request_write) begin
              map_write <= 1'b1;
              map_write_data <= request_data;
            end else begin
              answer_kind <= ANSWER_MAP;
            end
          end else if (request_address == 10'h009 && !request_write) begin
            answer_kind <= ANSWER_DISTANCE;
          end else if (request_write) begin
            case (request_address)
              10'h000: begin
                if (!request_reload || reload_open) begin
                  cfg_cancel <= request_data[0];
                  cfg_lms <= request_data[1];
                  cfg_timing <= request_data[2];
                  cfg_carrier <= request_data[3];
                end
                if (request_reload) begin
                  reload_open <= 1'b0;
                  answer_done <= reload_open;
                  answer_ready <= reload_open;
                end
              end
              10'h001: begin
                cfg_offset <= 13'(clamp_offset(int'(request_data[12:0])));
                offset_load <= 1'b1;
                if (request_reload) reload_open <= 1'b1;
              end
              10'h002: cfg_blank <= request_data[7:0];
              10'h003: cfg_lms_step <= request_data[4:0];
              10'h004: begin
                cfg_timing_kp <= request_data[4:0];
                cfg_timing_ki <= request_data[12:8];
              end
              10'h005: begin
                cfg_carrier_kp <= request_data[4:0];
                cfg_carrier_ki <= request_data[12:8];
              end
              default: ;
            endcase
          end
        end
      end
    end

    // history, map, tap line, products and trees
    if (sym_edge) begin
      if (rst_dp) begin
        input_valid <= 1'b0;
        input_code <= 8'h00;
        write_pointer <= 13'd0;
        read_pointer <= 13'(-64);
        fill <= 14'd0;
        pairing <= 1'b0;
        issue_written <= 2'b00;
        issue_shift <= 2'd0;
        issue_flip <= 1'b0;
        issue_mark <= 0;
        read_written <= 2'b00;
        read_shift <= 2'd0;
        read_flip <= 1'b0;
        read_mark <= 0;
        for (int j = 0; j < 2; j++) begin
          issue_code[j] <= 8'h00;
          read_code[j] <= 8'h00;
          mapped_i[j] <= 0;
          mapped_q[j] <= 0;
        end
        mapped_shift <= 2'd0;
        mapped_flip <= 1'b0;
        mapped_mark <= 0;
        for (int p = 0; p < NUM_POSITIONS; p++) begin
          tap_i[p] <= 0;
          tap_q[p] <= 0;
        end
        line_flip <= 1'b0;
        line_mark <= 0;
        for (int t = 0; t < NUM_TAPS; t++) begin
          product_i[t] <= 0;
          product_q[t] <= 0;
        end
        product_flip <= 1'b0;
        product_mark <= 0;
        partial_even_i <= 0;
        partial_even_q <= 0;
        partial_odd_i <= 0;
        partial_odd_q <= 0;
        partial_flip <= 1'b0;
        partial_mark <= 0;
        tree_even_i <= 0;
        tree_even_q <= 0;
        tree_odd_i <= 0;
        tree_odd_q <= 0;
        tree_flip <= 1'b0;
        tree_mark <= 0;
      end else begin
        // symbol input and history write
        input_valid <= symbol_valid;
        input_code <= symbol_code;
        history[write_pointer] <= input_valid ? input_code : cfg_blank;
        write_pointer <= write_pointer + 13'd1;
        if (fill != 14'd8192) fill <= fill + 14'd1;

        // slip decision
        mark_next = slip_advance ? 1 : (slip_retard ? -1 : 0);
        if (!pairing) shift = slip_retard ? 0 : 1;
        else shift = slip_advance ? 2 : 1;
        flip_next = (slip_advance || slip_retard) ? !pairing : pairing;
        pairing <= flip_next;
        if (offset_load)
          read_pointer <= write_pointer + 13'd1 - 13'(clamp_offset(int'(cfg_offset)));
        else
          read_pointer <= read_pointer + 13'(shift);

        // read issue
        address_a = read_pointer;
        address_b = read_pointer + 13'd1;
        age_a = write_pointer - address_a;
        age_b = write_pointer - address_b;
        issue_code[0] <= history[address_a];
        issue_code[1] <= history[address_b];
        issue_written[0] <= age_a != 13'd0 && {1'b0, age_a} <= fill;
        issue_written[1] <= age_b != 13'd0 && {1'b0, age_b} <= fill;
        issue_shift <= 2'(shift);
        issue_flip <= flip_next;
        issue_mark <= mark_next;

        // read data
        read_code <= issue_code;
        read_written <= issue_written;
        read_shift <= issue_shift;
        read_flip <= issue_flip;
        read_mark <= issue_mark;

        // map lookups
        for (int j = 0; j < 2; j++) begin
          mapped_i[j] <= read_written[j] ? entry_i(symbol_map[read_code[j]]) : 0;
          mapped_q[j] <= read_written[j] ? entry_q(symbol_map[read_code[j]]) : 0;
        end
        mapped_shift <= read_shift;
        mapped_flip <= read_flip;
        mapped_mark <= read_mark;

        // tap line
        if (mapped_shift == 2'd1) begin
          for (int p = 1; p < NUM_POSITIONS; p++) begin
            tap_i[p] <= tap_i[p - 1];
            tap_q[p] <= tap_q[p - 1];
          end
          tap_i[0] <= mapped_i[0];
          tap_q[0] <= mapped_q[0];
        end else if (mapped_shift == 2'd2) begin
          for (int p = 2; p < NUM_POSITIONS; p++) begin
            tap_i[p] <= tap_i[p - 2];
            tap_q[p] <= tap_q[p - 2];
          end
          tap_i[1] <= mapped_i[0];
          tap_q[1] <= mapped_q[0];
          tap_i[0] <= mapped_i[1];
          tap_q[0] <= mapped_q[1];
        end
        line_flip <= mapped_flip;
        line_mark <= mapped_mark;

        // products
        for (int t = 0; t < NUM_TAPS; t++) begin
          if (t % 2 == 0 && line_flip) begin
            operand_i = tap_i[t / 2];
            operand_q = tap_q[t / 2];
          end else begin
            operand_i = tap_i[t / 2 + 1];
            operand_q = tap_q[t / 2 + 1];
          end
          product_i[t] <= operand_i * working_i[t] - operand_q * working_q[t];
          product_q[t] <= operand_i * working_q[t] + operand_q * working_i[t];
        end
        product_flip <= line_flip;
        product_mark <= line_mark;

        // partial sums
        sum_even_i = 0;
        sum_even_q = 0;
        sum_odd_i = 0;
        sum_odd_q = 0;
        for (int t = 0; t < NUM_TAPS; t += 2) begin
          sum_even_i += product_i[t];
          sum_even_q += product_q[t];
          sum_odd_i += product_i[t + 1];
          sum_odd_q += product_q[t + 1];
        end
        partial_even_i <= sum_even_i;
        partial_even_q <= sum_even_q;
        partial_odd_i <= sum_odd_i;
        partial_odd_q <= sum_odd_q;
        partial_flip <= product_flip;
        partial_mark <= product_mark;

        // tree outputs
        tree_even_i <= int'(saturate(round_shift(partial_even_i, 6), 16));
        tree_even_q <= int'(saturate(round_shift(partial_even_q, 6), 16));
        tree_odd_i <= int'(saturate(round_shift(partial_odd_i, 6), 16));
        tree_odd_q <= int'(saturate(round_shift(partial_odd_q, 6), 16));
        tree_flip <= partial_flip;
        tree_mark <= partial_mark;
      end
    end

    // coefficient clear, slots and working copies
    if (upd_edge) begin
      if (rst_dp) begin
        clear_done <= 1'b0;
        clear_address <= 0;
        slot_tap <= 0;
        slot_pointer <= 3'd0;
        for (int e = 0; e < 8; e++) slot_valid[e] <= 1'b0;
        for (int t = 0; t < NUM_TAPS; t++) begin
          working_i[t] <= 0;
          working_q[t] <= 0;
        end
      end else begin
        // finish the slot started 32 smp cycles ago
        if (slot_valid[slot_pointer]) begin
          k = slot_k[slot_pointer];
          first = int'(cycle) - 25 + (slot_second[slot_pointer] ? 1 : 0);
          gradient_i = 0;
          gradient_q = 0;
          usable = slot_lms[slot_pointer];
          for (int j = 0; j < 4; j++) begin
            record = (first + j) & 31;
            scaled = weight[table_record[record]][weight_record[record]][3 - j];
            record = (first + j + 6) & 31;
            gradient_i += scaled * derotated_i[record];
            gradient_q += scaled * derotated_q[record];
            usable = usable && derotated_usable[record];
          end
          gradient_i = round_shift(gradient_i, 10);
          gradient_q = round_shift(gradient_q, 10);
          if (usable) begin
            update_i = gradient_i * slot_a_i[slot_pointer] + gradient_q * slot_a_q[slot_pointer];
            update_q = gradient_q * slot_a_i[slot_pointer] - gradient_i * slot_a_q[slot_pointer];
            coef_next_i = saturate(longint'(coef_i[k]) + ((update_i <<< 18) >>> slot_step[slot_pointer]), 32);
            coef_next_q = saturate(longint'(coef_q[k]) + ((update_q <<< 18) >>> slot_step[slot_pointer]), 32);
            coef_i[k] <= int'(coef_next_i);
            coef_q[k] <= int'(coef_next_q);
            working_i[k] <= int'(saturate(round_shift(coef_next_i, 18), 14));
            working_q[k] <= int'(saturate(round_shift(coef_next_q, 18), 14));
          end
        end

        // clear, then one slot per upd edge
        if (!clear_done) begin
          coef_i[clear_address] <= 0;
          coef_q[clear_address] <= 0;
          clear_address <= clear_address + 1;
          if (clear_address == NUM_TAPS - 1) clear_done <= 1'b1;
          slot_valid[slot_pointer] <= 1'b0;
        end else begin
          k = slot_tap;
          if (k % 2 == 0 && line_flip) begin
            operand_i = tap_i[k / 2];
            operand_q = tap_q[k / 2];
          end else begin
            operand_i = tap_i[k / 2 + 1];
            operand_q = tap_q[k / 2 + 1];
          end
          slot_valid[slot_pointer] <= 1'b1;
          slot_k[slot_pointer] <= k;
          slot_a_i[slot_pointer] <= operand_i;
          slot_a_q[slot_pointer] <= operand_q;
          slot_second[slot_pointer] <= (k % 2 == 1) != line_flip;
          slot_lms[slot_pointer] <= cfg_lms;
          slot_step[slot_pointer] <= cfg_lms_step;
          slot_tap <= (k == NUM_TAPS - 1) ? 0 : k + 1;
        end
        slot_pointer <= slot_pointer + 3'd1;
      end
    end

    // lock levels and flags
    if (upd_edge) begin
      lock = timing_lock;
      level = timing_level;
      lock_step(timing_taken, TIMING_LOCK_LEVEL, TIMING_LOCK_DOWN, lock, level);
      timing_lock <= lock;
      timing_level <= level;
      timing_taken <= '{clear: timing_sample.clear, counted: timing_marks.counted,
                        small_error: timing_marks.small_error};
      lock = carrier_lock;
      level = carrier_level;
      lock_step(carrier_taken, CARRIER_LOCK_LEVEL, CARRIER_LOCK_DOWN, lock, level);
      carrier_lock <= lock;
      carrier_level <= level;
      carrier_taken <= '{clear: carrier_sample.clear, counted: carrier_marks.counted,
                         small_error: carrier_marks.small_error};
    end

    // phase select, interpolator, rotator, cancel and loops
    if (rst_dp) begin
      select_i <= 0;
      select_q <= 0;
      select_mark <= 0;
      for (int j = 0; j < 4; j++) begin
        window_i[j] <= 0;
        window_q[j] <= 0;
        window_mark[j] <= 0;
      end
      weight_index <= 32;
      weight_table <= 0;
      for (int j = 0; j < 8; j++) interp_product[j] <= 0;
      z_i <= 0;
      z_q <= 0;
      for (int j = 0; j < 4; j++) rotate_product[j] <= 0;
      rotate_cos <= 1024;
      rotate_sin <= 0;
      zr_i <= 0;
      zr_q <= 0;
      zr_cos <= 1024;
      zr_sin <= 0;
      input_sample_valid <= 1'b0;
      input_sample_i <= 0;
      input_sample_q <= 0;
      difference_valid <= 1'b0;
      difference_i <= 0;
      difference_q <= 0;
      difference_cos <= 1024;
      difference_sin <= 0;
      difference_zr_i <= 0;
      difference_zr_q <= 0;
      res_valid <= 1'b0;
      res_i <= 0;
      res_q <= 0;
      residual_cos <= 1024;
      residual_sin <= 0;
      residual_zr_i <= 0;
      residual_zr_q <= 0;
      previous_zr_i <= 0;
      previous_zr_q <= 0;
      carrier_product_a <= 0;
      carrier_product_b <= 0;
      carrier_scale <= 0;
      carrier_usable <= 1'b0;
      carrier_sample <= lock_sample_of(1'b1, 1'b0, 0, 0);
      carrier_marks <= '0;
      carrier_prop <= 0;
      carrier_inc <= 0;
      freq_int <= 0;
      freq <= 0;
      theta <= 24'd0;
      lookup_quadrant <= 2'd0;
      lookup_sine <= 0;
      lookup_cosine <= 1024;
      cos_value <= 1024;
      sin_value <= 0;
      timing_product_i <= 0;
      timing_product_q <= 0;
      timing_scale <= 0;
      timing_usable <= 1'b0;
      timing_sample <= lock_sample_of(1'b1, 1'b0, 0, 0);
      timing_marks <= '0;
      timing_prop <= 0;
      timing_inc <= 0;
      omega <= 0;
      mu <= 0;
      slip_advance <= 1'b0;
      slip_retard <= 1'b0;
      slip_pending <= 1'b0;
      window_low <= 1'b0;
      window_high <= 1'b0;
      ignore_count <= 0;
      for (int j = 0; j < 32; j++) derotated_usable[j] <= 1'b0;
    end else begin
      // phase select: first output of the pair mid-period, second at the sym edge
      if (!phase[0]) begin
        select_i <= tree_flip ? tree_odd_i : tree_even_i;
        select_q <= tree_flip ? tree_odd_q : tree_even_q;
        select_mark <= tree_mark;
      end else begin
        select_i <= tree_flip ? tree_even_i : tree_odd_i;
        select_q <= tree_flip ? tree_even_q : tree_odd_q;
        select_mark <= 0;
      end

      // interpolator window and weights
      base_mark = window_mark[1];
      window_i[0] <= select_i;
      window_q[0] <= select_q;
      window_mark[0] <= select_mark;
      for (int j = 1; j < 4; j++) begin
        window_i[j] <= window_i[j - 1];
        window_q[j] <= window_q[j - 1];
        window_mark[j] <= window_mark[j - 1];
      end
      mu_select = mu - longint'(base_mark) * ONE_SAMPLE;
      sum = (mu_select + (64'sd1 <<< 38)) >>> 33;
      if (sum < 0) index = 0;
      else if (sum > 191) index = 191;
      else index = int'(sum);
      weight_index <= index;
      weight_table <= window_mark[0] == 1 ? 1 : 0;

      // interpolator products and estimate
      for (int j = 0; j < 4; j++) begin
        interp_product[j] <= weight[weight_table][weight_index][j] * window_i[3 - j];
        interp_product[j + 4] <= weight[weight_table][weight_index][j] * window_q[3 - j];
      end
      sum = longint'(interp_product[0]) + interp_product[1] + interp_product[2] + interp_product[3];
      z_i <= int'(saturate(round_shift(sum, 10), 16));
      sum = longint'(interp_product[4]) + interp_product[5] + interp_product[6] + interp_product[7];
      z_q <= int'(saturate(round_shift(sum, 10), 16));

      // rotator
      rotate_product[0] <= longint'(z_i) * cos_value;
      rotate_product[1] <= longint'(z_q) * sin_value;
      rotate_product[2] <= longint'(z_q) * cos_value;
      rotate_product[3] <= longint'(z_i) * sin_value;
      rotate_cos <= cos_value;
      rotate_sin <= sin_value;
      zr_i <= int'(saturate(round_shift(rotate_product[0] - rotate_product[1], 10), 16));
      zr_q <= int'(saturate(round_shift(rotate_product[2] + rotate_product[3], 10), 16));
      zr_cos <= rotate_cos;
      zr_sin <= rotate_sin;

      // sample input, difference and residual
      input_sample_valid <= sample_valid;
      input_sample_i <= int'($signed(sample_i));
      input_sample_q <= int'($signed(sample_q));
      if (cfg_cancel) begin
        cancel_i = int'(saturate(round_shift(zr_i, 2), 14));
        cancel_q = int'(saturate(round_shift(zr_q, 2), 14));
      end else begin
        cancel_i = 0;
        cancel_q = 0;
      end
      difference_valid <= input_sample_valid;
      difference_i <= input_sample_i - cancel_i;
      difference_q <= input_sample_q - cancel_q;
      difference_cos <= zr_cos;
      difference_sin <= zr_sin;
      difference_zr_i <= zr_i;
      difference_zr_q <= zr_q;
      res_valid <= difference_valid;
      res_i <= int'(saturate(difference_i, 14));
      res_q <= int'(saturate(difference_q, 14));
      residual_cos <= difference_cos;
      residual_sin <= difference_sin;
      residual_zr_i <= difference_zr_i;
      residual_zr_q <= difference_zr_q;
      previous_zr_i <= residual_zr_i;
      previous_zr_q <= residual_zr_q;

      // carrier loop: products, error and gains, filter, NCO, sine, cosine
      zr10_i = residual_zr_i >>> 6;
      zr10_q = residual_zr_q >>> 6;
      carrier_product_a <= int'(round_shift(longint'(res_q) * zr10_i, 8));
      carrier_product_b <= int'(round_shift(longint'(res_i) * zr10_q, 8));
      carrier_scale <= zr10_i * zr10_i + zr10_q * zr10_q;
      carrier_usable <= res_valid && !ignore;
      error = (cfg_carrier && carrier_usable) ? carrier_product_a - carrier_product_b : 0;
      carrier_prop <= int'(round_shift(error * 256, int'(cfg_carrier_kp)));
      carrier_inc <= int'(round_shift(error * 256, int'(cfg_carrier_ki)));
      carrier_sample <= lock_sample_of(!cfg_carrier, carrier_usable, error, carrier_scale);
      carrier_marks <= lock_judge(carrier_sample, !cfg_carrier, CARRIER_LOCK_SHIFT);
      if (cfg_carrier) begin
        freq_int_next = wrap24(longint'(freq_int) + carrier_inc);
        freq_int <= freq_int_next;
        freq <= wrap24(longint'(freq_int_next) + carrier_prop);
      end
      theta <= theta + 24'(freq);
      k = int'(theta[23:14]);
      sine_i = k & 255;
      lookup_quadrant <= 2'(k >> 8);
      lookup_sine <= sine[sine_i];
      lookup_cosine <= sine[256 - sine_i];
      case (lookup_quadrant)
        2'd0: begin
          cos_value <= lookup_cosine;
          sin_value <= lookup_sine;
        end
        2'd1: begin
          cos_value <= -lookup_sine;
          sin_value <= lookup_cosine;
        end
        2'd2: begin
          cos_value <= -lookup_cosine;
          sin_value <= -lookup_sine;
        end
        default: begin
          cos_value <= lookup_sine;
          sin_value <= -lookup_cosine;
        end
      endcase

      // timing loop: products, error and gains, rate and fraction
      slope_i = (difference_zr_i - previous_zr_i) >>> 7;
      slope_q = (difference_zr_q - previous_zr_q) >>> 7;
      timing_product_i <= int'(round_shift(longint'(res_i) * slope_i, 8));
      timing_product_q <= int'(round_shift(longint'(res_q) * slope_q, 8));
      timing_scale <= slope_i * slope_i + slope_q * slope_q;
      timing_usable <= res_valid && !ignore;
      error = (cfg_timing && timing_usable) ? timing_product_i + timing_product_q : 0;
      scaled = longint'(error) <<< 16;
      timing_prop <= round_shift(scaled, int'(cfg_timing_kp));
      timing_inc <= round_shift(scaled, int'(cfg_timing_ki));
      timing_sample <= lock_sample_of(!cfg_timing, timing_usable, error, timing_scale);
      timing_marks <= lock_judge(timing_sample, !cfg_timing, TIMING_LOCK_SHIFT);
      if (cfg_timing) begin
        omega <= saturate(omega + timing_inc, 32);
        mu_next = mu + omega + timing_prop - longint'(base_mark) * ONE_SAMPLE;
      end else begin
        mu_next = mu - longint'(base_mark) * ONE_SAMPLE;
      end
      if (mu_next < MU_LOW) mu_next = MU_LOW;
      if (mu_next > MU_HIGH) mu_next = MU_HIGH;
      mu <= mu_next;

      // slip requests and window bits
      want_advance = cfg_timing && !slip_pending && !offset_load && mu >= ADVANCE_LEVEL;
      want_retard = cfg_timing && !slip_pending && !offset_load && mu < RETARD_LEVEL;
      set_advance = want_advance && advance_ok;
      set_retard = want_retard && retard_ok;
      if (sym_edge && (slip_advance || slip_retard)) begin
        slip_advance <= 1'b0;
        slip_retard <= 1'b0;
      end else begin
        if (set_advance) slip_advance <= 1'b1;
        if (set_retard) slip_retard <= 1'b1;
      end
      slip_pending <= set_advance || set_retard || (slip_pending && base_mark == 0);
      if (offset_load) begin
        window_low <= 1'b0;
        window_high <= 1'b0;
      end else begin
        if (want_advance && !advance_ok) window_low <= 1'b1;
        if (want_retard && !retard_ok) window_high <= 1'b1;
      end

      // ignored residuals; a slip never shortens a longer count
      count_next = ignore_count == 0 ? 0 : ignore_count - 1;
      if (offset_load && !phase[0]) count_next = 128;
      if (sym_edge && (slip_advance || slip_retard) && count_next < 48) count_next = 48;
      ignore_count <= count_next;

      // records for the gradient
      weight_record[cycle] <= weight_index;
      table_record[cycle] <= weight_table;
      derotated_i[cycle] <= int'(round_shift(longint'(res_i) * residual_cos + longint'(res_q) * residual_sin, 10));
      derotated_q[cycle] <= int'(round_shift(longint'(res_q) * residual_cos - longint'(res_i) * residual_sin, 10));
      derotated_usable[cycle] <= res_valid && !ignore;
    end
  end

  // ---------------------------------------------------------------------
  // ring side

  logic        ring_reset_pin_n;
  logic        ring_reset_1;
  logic        ring_reset_n;

  assign ring_reset_pin_n = ring_rst_n || test_mode;

  always_ff @(posedge ring_clk or negedge ring_reset_pin_n) begin
    if (!ring_reset_pin_n) begin
      ring_reset_1 <= 1'b0;
      ring_reset_n <= 1'b0;
    end else begin
      ring_reset_1 <= 1'b1;
      ring_reset_n <= ring_reset_1;
    end
  end

  // synchronizers into ring (not reset)
  logic        acknowledge_sync_1;
  logic        acknowledge_sync_2;
  logic [3:0]  status_sync_1;
  logic [3:0]  status_sync_2;
  logic        ready_synced;
  logic        window_low_synced;
  logic        window_high_synced;
  logic        cleared_synced;
  logic [1:0]  lock_sync_1;
  logic [1:0]  lock_sync_2;

  always_ff @(posedge ring_clk) begin
    acknowledge_sync_1 <= acknowledge_toggle;
    acknowledge_sync_2 <= acknowledge_sync_1;
    status_sync_1 <= {clear_done, window_high, window_low, ready};
    status_sync_2 <= status_sync_1;
    lock_sync_1 <= {carrier_lock, timing_lock};
    lock_sync_2 <= lock_sync_1;
  end

  assign ready_synced = status_sync_2[0];
  assign window_low_synced = status_sync_2[1];
  assign window_high_synced = status_sync_2[2];
  assign cleared_synced = status_sync_2[3];

  // copies and node state
  logic [15:0] copy [6];
  logic        waiting;
  logic        result_valid;
  logic [15:0] result_data;
  logic        loaded;
  logic [2:0]  reload_step;
  logic        crossing_free;
  logic        status_ready;
  logic        status_timing_lock;
  logic        status_carrier_lock;
  logic [15:0] status_word;

  assign crossing_free = (request_toggle == acknowledge_sync_2) && !waiting;
  assign status_ready = loaded && ready_synced;

  // each lock bit also needs READY and its loop's bit in the CONTROL copy
  assign status_timing_lock = status_ready && copy[0][2] && lock_sync_2[0] && !status_lock_hidden;
  assign status_carrier_lock = status_ready && copy[0][3] && lock_sync_2[1] && !status_lock_hidden;
  assign status_word = {9'd0, status_carrier_lock, status_timing_lock, cleared_synced, !crossing_free, window_high_synced,
                        window_low_synced, status_ready};

  function automatic logic [15:0] copy_value(input logic [2:0] address, input logic [15:0] data);
    case (address)
      3'd0: return {12'd0, data[3:0]};
      3'd1: return 16'(clamp_offset(int'(data[12:0])));
      3'd2: return {8'd0, data[7:0]};
      3'd3: return {11'd0, data[4:0]};
      default: return {3'd0, data[12:8], 3'd0, data[4:0]};
    endcase
  endfunction

  // node decision for the word sampled at this edge
  logic        for_node;
  logic        word_write;
  logic [9:0]  word_address;
  logic [15:0] word_data;
  logic        register_address;
  logic        fetched;
  logic        result_matches;
  logic        accept_write;
  logic        start_fetch;
  logic [31:0] forward_data;

  always_comb begin
    for_node = ring_in_valid && ring_in_data[29:26] == NODE_ID && !ring_in_data[30];
    word_write = ring_in_data[31];
    word_address = ring_in_data[25:16];
    word_data = ring_in_data[15:0];
    register_address = word_address <= 10'h005;
    fetched = word_address[9:8] == 2'b01 || (word_address == 10'h009 && !word_write);
    result_matches = result_valid && word_write == request_write && word_address == request_address &&
                     (!word_write || word_data == request_data);
    accept_write = for_node && register_address && word_write && crossing_free && status_ready;
    start_fetch = for_node && fetched && !result_matches && crossing_free && status_ready;

    forward_data = ring_in_data;
    if (for_node) begin
      if (fetched) begin
        if (result_matches) begin
          forward_data[30] = 1'b1;
          if (!word_write) forward_data[15:0] = result_data;
        end
      end else if (!word_write) begin
        forward_data[30] = 1'b1;
        if (register_address) forward_data[15:0] = copy[word_address[2:0]];
        else if (word_address == 10'h008) forward_data[15:0] = status_word;
        else forward_data[15:0] = 16'h0000;
      end else if (!register_address || accept_write) begin
        forward_data[30] = 1'b1;
      end
    end
  end

  // forwarding register, reset at once
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= forward_data;
    end
  end

  // The node state leaves and enters reset two edges after the forwarding
  // register, so an assertion near an edge never catches the held request
  // half loaded.
  logic        state_reset_1;
  logic        state_reset_n;

  always_ff @(posedge ring_clk) begin
    state_reset_1 <= ring_reset_n;
    state_reset_n <= state_reset_1;
  end

  always_ff @(posedge ring_clk) begin
    logic [2:0]  step_address;
    logic [15:0] new_copy;

    if (!state_reset_n) begin
      copy[0] <= 16'h0000;
      copy[1] <= 16'd64;
      copy[2] <= 16'h0000;
      copy[3] <= 16'd12;
      copy[4] <= {3'd0, 5'd31, 3'd0, 5'd24};
      copy[5] <= {3'd0, 5'd20, 3'd0, 5'd12};
      waiting <= 1'b0;
      result_valid <= 1'b0;
      result_data <= 16'h0000;
      loaded <= 1'b0;
      reload_step <= 3'd0;
    end else begin
      // response taken one edge before the crossing is free
      if (waiting && request_toggle == acknowledge_sync_2) begin
        waiting <= 1'b0;
        if (request_address[9:8] == 2'b01 || (request_address == 10'h009 && !request_write)) begin
          result_valid <= response_done;
          result_data <= response_data;
        end
        if (request_reload) begin
          if (!response_done) begin
            reload_step <= 3'd0;
          end else if (reload_step == 3'd5) begin
            reload_step <= 3'd0;
            loaded <= 1'b1;
          end else begin
            reload_step <= reload_step + 3'd1;
          end
        end
      end

      // reload
      if (loaded && crossing_free && !ready_synced) loaded <= 1'b0;
      if (!loaded && crossing_free) begin
        step_address = reload_step == 3'd5 ? 3'd0 : reload_step + 3'd1;
        request_write <= 1'b1;
        request_reload <= 1'b1;
        request_address <= {7'd0, step_address};
        request_data <= copy[step_address];
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end

      // master words
      if (accept_write) begin
        new_copy = copy_value(word_address[2:0], word_data);
        copy[word_address[2:0]] <= new_copy;
        request_write <= 1'b1;
        request_reload <= 1'b0;
        request_address <= word_address;
        request_data <= new_copy;
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end
      if (start_fetch) begin
        request_write <= word_write;
        request_reload <= 1'b0;
        request_address <= word_address;
        request_data <= word_data;
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end
      if (start_fetch || (for_node && fetched && result_matches)) result_valid <= 1'b0;
    end
  end

endmodule
