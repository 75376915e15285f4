// Eurydome-PCC paired-carrier echo canceller
module pcc #(
  parameter int         NUM_TAPS = 38,
  parameter logic [3:0] NODE_ID  = 4'd1
) (
  // samples and residual, west
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        residual_valid,
  output logic [13:0] residual_i,
  output logic [13:0] residual_q,

  // symbols, north
  input  logic        symbol_valid,
  input  logic [7:0]  symbol_code,
  output logic        symbol_phase,

  // register ring, south
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // test, south
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_POSITIONS = NUM_TAPS / 2 + 1;

  initial begin
    assert (NUM_TAPS % 2 == 0 && NUM_TAPS >= 12 && NUM_TAPS <= 40)
      else $fatal(1, "NUM_TAPS must be even, from 12 to 40");
  end

  // clocks and reset
  logic       sym_clk;
  logic       upd_clk;
  logic       map_clk;
  logic       rst_dp;
  logic [1:0] phase;

  // configuration from the register bank (sym)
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

  // map access from the register bank
  logic        map_write;
  logic [7:0]  map_address;
  logic [15:0] map_write_data;
  logic [15:0] map_read_data;

  // status into the ring
  logic [12:0] distance;
  logic        window_low;
  logic        window_high;
  logic        coef_cleared;
  logic        timing_lock;
  logic        carrier_lock;

  // history read stage (sym t+1)
  logic [7:0]  read_code [2];
  logic [1:0]  read_written;
  logic [1:0]  read_shift;
  logic        read_flip;
  logic [1:0]  read_mark;
  logic        advance_ok;
  logic        retard_ok;

  // map output stage (sym t+2)
  logic [15:0] mapped_symbol [2];
  logic [1:0]  mapped_shift;
  logic        mapped_flip;
  logic [1:0]  mapped_mark;

  // tap line (sym t+3)
  logic [NUM_POSITIONS*16-1:0] taps;
  logic                        line_flip;
  logic [1:0]                  line_mark;

  // filter
  logic [NUM_TAPS*28-1:0] coef_bus;
  logic [NUM_TAPS*16-1:0] operand_bus;
  logic                   slot_odd;
  logic [15:0]            y_i;
  logic [15:0]            y_q;
  logic [1:0]             y_mark;
  logic                   y_tag_even;
  logic                   y_tag_odd;

  // interpolator and loops
  logic [43:0] mu;
  logic [1:0]  base_mark;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic [11:0] grad_weight_even;
  logic        grad_active_even;
  logic        grad_last_even;
  logic [11:0] grad_weight_odd;
  logic        grad_active_odd;
  logic        grad_last_odd;
  logic [15:0] zr_i;
  logic [15:0] zr_q;
  logic [11:0] residual_cos;
  logic [11:0] residual_sin;
  logic        slip_advance;
  logic        slip_retard;
  logic        ignore;

  // residual register
  logic        res_valid;
  logic [13:0] res_i;
  logic [13:0] res_q;

  assign residual_valid = res_valid;
  assign residual_i = res_i;
  assign residual_q = res_q;

  // scan chains are stitched in the layout flow
  assign scan_out = 8'h00;

  pcc_clocks u_clocks (
    .smp_clk      (smp_clk),
    .smp_rst_n    (smp_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .map_write    (map_write),
    .sym_clk      (sym_clk),
    .upd_clk      (upd_clk),
    .map_clk      (map_clk),
    .rst_dp       (rst_dp),
    .phase        (phase),
    .symbol_phase (symbol_phase)
  );

  pcc_ring #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .sym_clk        (sym_clk),
    .rst_dp         (rst_dp),
    .cfg_cancel     (cfg_cancel),
    .cfg_lms        (cfg_lms),
    .cfg_timing     (cfg_timing),
    .cfg_carrier    (cfg_carrier),
    .cfg_offset     (cfg_offset),
    .offset_load    (offset_load),
    .cfg_blank      (cfg_blank),
    .cfg_lms_step   (cfg_lms_step),
    .cfg_timing_kp  (cfg_timing_kp),
    .cfg_timing_ki  (cfg_timing_ki),
    .cfg_carrier_kp (cfg_carrier_kp),
    .cfg_carrier_ki (cfg_carrier_ki),
    .map_write      (map_write),
    .map_address    (map_address),
    .map_write_data (map_write_data),
    .map_read_data  (map_read_data),
    .distance       (distance),
    .window_low     (window_low),
    .window_high    (window_high),
    .coef_cleared   (coef_cleared),
    .timing_lock    (timing_lock),
    .carrier_lock   (carrier_lock)
  );

  pcc_history u_history (
    .sym_clk      (sym_clk),
    .rst_dp       (rst_dp),
    .scan_en      (scan_en),
    .symbol_valid (symbol_valid),
    .symbol_code  (symbol_code),
    .cfg_blank    (cfg_blank),
    .cfg_offset   (cfg_offset),
    .offset_load  (offset_load),
    .slip_advance (slip_advance),
    .slip_retard  (slip_retard),
    .read_code    (read_code),
    .read_written (read_written),
    .read_shift   (read_shift),
    .read_flip    (read_flip),
    .read_mark    (read_mark),
    .distance     (distance),
    .advance_ok   (advance_ok),
    .retard_ok    (retard_ok)
  );

  pcc_symbol_map u_symbol_map (
    .sym_clk        (sym_clk),
    .map_clk        (map_clk),
    .rst_dp         (rst_dp),
    .read_code      (read_code),
    .read_written   (read_written),
    .read_shift     (read_shift),
    .read_flip      (read_flip),
    .read_mark      (read_mark),
    .mapped_symbol  (mapped_symbol),
    .mapped_shift   (mapped_shift),
    .mapped_flip    (mapped_flip),
    .mapped_mark    (mapped_mark),
    .map_write      (map_write),
    .map_address    (map_address),
    .map_write_data (map_write_data),
    .map_read_data  (map_read_data)
  );

  pcc_tap_line #(
    .NUM_POSITIONS (NUM_POSITIONS)
  ) u_tap_line (
    .sym_clk       (sym_clk),
    .rst_dp        (rst_dp),
    .mapped_symbol (mapped_symbol),
    .mapped_shift  (mapped_shift),
    .mapped_flip   (mapped_flip),
    .mapped_mark   (mapped_mark),
    .taps          (taps),
    .line_flip     (line_flip),
    .line_mark     (line_mark)
  );

  pcc_filter #(
    .NUM_TAPS (NUM_TAPS)
  ) u_filter (
    .sym_clk     (sym_clk),
    .smp_clk     (smp_clk),
    .rst_dp      (rst_dp),
    .phase       (phase),
    .taps        (taps),
    .line_flip   (line_flip),
    .line_mark   (line_mark),
    .coef_bus    (coef_bus),
    .slot_odd    (slot_odd),
    .operand_bus (operand_bus),
    .y_i         (y_i),
    .y_q         (y_q),
    .y_mark      (y_mark),
    .y_tag_even  (y_tag_even),
    .y_tag_odd   (y_tag_odd)
  );

  pcc_interp u_interp (
    .smp_clk          (smp_clk),
    .rst_dp           (rst_dp),
    .y_i              (y_i),
    .y_q              (y_q),
    .y_mark           (y_mark),
    .y_tag_even       (y_tag_even),
    .y_tag_odd        (y_tag_odd),
    .mu               (mu),
    .base_mark        (base_mark),
    .z_i              (z_i),
    .z_q              (z_q),
    .grad_weight_even (grad_weight_even),
    .grad_active_even (grad_active_even),
    .grad_last_even   (grad_last_even),
    .grad_weight_odd  (grad_weight_odd),
    .grad_active_odd  (grad_active_odd),
    .grad_last_odd    (grad_last_odd)
  );

  pcc_carrier_loop u_carrier_loop (
    .smp_clk        (smp_clk),
    .upd_clk        (upd_clk),
    .rst_dp         (rst_dp),
    .cfg_carrier    (cfg_carrier),
    .cfg_carrier_kp (cfg_carrier_kp),
    .cfg_carrier_ki (cfg_carrier_ki),
    .z_i            (z_i),
    .z_q            (z_q),
    .res_valid      (res_valid),
    .res_i          (res_i),
    .res_q          (res_q),
    .ignore         (ignore),
    .zr_i           (zr_i),
    .zr_q           (zr_q),
    .residual_cos   (residual_cos),
    .residual_sin   (residual_sin),
    .lock           (carrier_lock)
  );

  pcc_timing_loop u_timing_loop (
    .smp_clk       (smp_clk),
    .upd_clk       (upd_clk),
    .rst_dp        (rst_dp),
    .phase         (phase),
    .cfg_timing    (cfg_timing),
    .cfg_timing_kp (cfg_timing_kp),
    .cfg_timing_ki (cfg_timing_ki),
    .offset_load   (offset_load),
    .zr_i          (zr_i),
    .zr_q          (zr_q),
    .res_valid     (res_valid),
    .res_i         (res_i),
    .res_q         (res_q),
    .base_mark     (base_mark),
    .advance_ok    (advance_ok),
    .retard_ok     (retard_ok),
    .mu            (mu),
    .slip_advance  (slip_advance),
    .slip_retard   (slip_retard),
    .ignore        (ignore),
    .window_low    (window_low),
    .window_high   (window_high),
    .lock          (timing_lock)
  );

  pcc_cancel u_cancel (
    .smp_clk      (smp_clk),
    .rst_dp       (rst_dp),
    .cfg_cancel   (cfg_cancel),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .zr_i         (zr_i),
    .zr_q         (zr_q),
    .res_valid    (res_valid),
    .res_i        (res_i),
    .res_q        (res_q)
  );

  pcc_tap_update #(
    .NUM_TAPS (NUM_TAPS)
  ) u_tap_update (
    .smp_clk          (smp_clk),
    .upd_clk          (upd_clk),
    .rst_dp           (rst_dp),
    .phase            (phase),
    .test_mode        (test_mode),
    .cfg_lms          (cfg_lms),
    .cfg_lms_step     (cfg_lms_step),
    .res_valid        (res_valid),
    .res_i            (res_i),
    .res_q            (res_q),
    .ignore           (ignore),
    .residual_cos     (residual_cos),
    .residual_sin     (residual_sin),
    .grad_weight_even (grad_weight_even),
    .grad_active_even (grad_active_even),
    .grad_last_even   (grad_last_even),
    .grad_weight_odd  (grad_weight_odd),
    .grad_active_odd  (grad_active_odd),
    .grad_last_odd    (grad_last_odd),
    .operand_bus      (operand_bus),
    .coef_bus         (coef_bus),
    .slot_odd         (slot_odd),
    .coef_cleared     (coef_cleared)
  );

endmodule
