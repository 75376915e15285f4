// Metal-only patch of release 1.5: the lock flags of the two loops in STATUS,
// on nets that release 1.4's layout already has. Every input is a tap of
// eco/status/taps.txt, and the synchronizers are the RTL's own module.
module status_patch (
  input  logic ring_clk,
  input  logic timing_lock,
  input  logic carrier_lock,
  input  logic loaded,
  input  logic ready_sync,
  input  logic timing_on,
  input  logic carrier_on,
  input  logic other_word,
  input  logic address_high,
  input  logic address_middle,
  input  logic [3:0] address_low,
  input  logic write,
  input  logic response_5,
  input  logic response_6,
  output logic response_5_next,
  output logic response_6_next
);

  logic timing_lock_sync;
  logic carrier_lock_sync;
  logic ready;
  logic status_read;

  pcc_sync #(
    .WIDTH (2)
  ) u_lock_sync (
    .clk      (ring_clk),
    .async_in ({carrier_lock, timing_lock}),
    .sync_out ({carrier_lock_sync, timing_lock_sync})
  );

  assign ready = loaded && ready_sync;
  assign status_read = !other_word && !write && !address_high && !address_middle && address_low == 4'h8;

  // The base forwards a STATUS read with 0 in bits 5 and 6, so the old next
  // state of those bits is kept and the lock bits are ORed in.
  assign response_5_next = response_5 || (status_read && ready && timing_on && timing_lock_sync);
  assign response_6_next = response_6 || (status_read && ready && carrier_on && carrier_lock_sync);

endmodule
