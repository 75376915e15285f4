// Metal-only patch of release 1.3: the two lock detectors and the lock bits
// of the DISTANCE answer, on nets that release 1.2's layout already has.
// Every input is a tap of eco/lock/taps.txt, and the detectors are the RTL's
// own module, so the patch holds no copy of the design's logic.
module lock_patch (
  input  logic        smp_clk,
  input  logic        upd_clk,
  input  logic        rst_dp,
  input  logic        cfg_timing,
  input  logic        cfg_carrier,
  input  logic        timing_usable,
  input  logic        carrier_usable,
  input  logic [16:0] timing_error,
  input  logic [16:0] carrier_error,
  input  logic        answer_enable,
  input  logic        answer_map,
  input  logic        answer_distance,
  input  logic        response_13,
  input  logic        response_14,
  output logic        response_13_next,
  output logic        response_14_next
);

  logic timing_lock;
  logic carrier_lock;
  logic distance_answer;

  pcc_lock_detect #(
    .SMALL_BITS (`TIMING_SMALL_BITS),
    .LEVEL_BITS (`TIMING_LEVEL_BITS),
    .DOWN       (`TIMING_DOWN)
  ) u_timing_lock (
    .smp_clk (smp_clk),
    .upd_clk (upd_clk),
    .rst     (rst_dp),
    .enable  (cfg_timing),
    .counted (timing_usable),
    .error   (timing_error),
    .lock    (timing_lock)
  );

  pcc_lock_detect #(
    .SMALL_BITS (`CARRIER_SMALL_BITS),
    .LEVEL_BITS (`CARRIER_LEVEL_BITS),
    .DOWN       (`CARRIER_DOWN)
  ) u_carrier_lock (
    .smp_clk (smp_clk),
    .upd_clk (upd_clk),
    .rst     (rst_dp),
    .enable  (cfg_carrier),
    .counted (carrier_usable),
    .error   (carrier_error),
    .lock    (carrier_lock)
  );

  // The base answers a distance read with 0 in bits 13 and 14, so the old
  // next state of those bits is kept and the flags are ORed in. The bank
  // answers while an answer is pending and rst_dp is low.
  assign distance_answer = answer_enable && !answer_map && answer_distance;
  assign response_13_next = response_13 || (distance_answer && timing_lock);
  assign response_14_next = response_14 || (distance_answer && carrier_lock);

endmodule
