Timing and clocks of run 11's layout
====================================

``make timing-tables`` on the final layout of run 11 (commit 66cb9cd for the
scripts) times each mode at each corner in a session of its own, with only
that corner's Liberty, wires extracted with the corner's RC rules, and the
committed SDC with its 5% derate, read as sign-off reads it. Every worst
slack below equals sign-off's figure of the same mode and corner to four
decimals. Nothing fails, so TNS is 0 and no endpoint fails in any row. The
hold rows include removal checks. Figures that involve the SRAMs rest on
their typical-only view and are estimates.

.. list-table:: Timing of the final layout by mode and corner
   :header-rows: 1
   :widths: 6 10 5 7 7 7 40 8

   * - mode
     - corner
     - check
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - worst path
     - launch and capture clock
   * - func
     - ss_100C_1v60
     - setup
     - 0.596
     - 0.000
     - 0
     - ``u_interp.weight[1][2]$_DFF_P_/Q`` to ``u_interp.product_i[1][17]$_DFF_P_/D``
     - smp to smp
   * - func
     - ss_100C_1v60
     - hold
     - 0.519
     - 0.000
     - 0
     - ``u_ring.u_ring_reset.sync_rst_n$_DFF_PP0_/Q`` to ``u_ring.ring_out_data[0]$_DFF_PP0_/RESET_B``
     - ring to ring
   * - func
     - tt_025C_1v80
     - setup
     - 3.326
     - 0.000
     - 0
     - ``smp_rst_n`` to ``u_clocks.phase[1]$_DFF_P_/D``
     - smp to smp
   * - func
     - tt_025C_1v80
     - hold
     - 0.267
     - 0.000
     - 0
     - ``u_ring.u_ring_reset.sync_rst_n$_DFF_PP0_/Q`` to ``u_ring.ring_out_data[12]$_DFF_PP0_/RESET_B``
     - ring to ring
   * - func
     - ff_n40C_1v95
     - setup
     - 3.836
     - 0.000
     - 0
     - ``smp_rst_n`` to ``u_clocks.phase[1]$_DFF_P_/D``
     - smp to smp
   * - func
     - ff_n40C_1v95
     - hold
     - 0.148
     - 0.000
     - 0
     - ``u_filter.product_q[0][22]$_DFF_P_/Q`` to ``u_filter.product_q[0][5]$_DFF_P_/SCD``
     - sym to sym
   * - shift
     - ss_100C_1v60
     - setup
     - 6.481
     - 0.000
     - 0
     - ``u_tap_update.slot_taken[11]$_DFF_P_/Q`` to ``u_tap_update.write_data_i[3]$_DFFE_PP_/D``
     - upd to upd
   * - shift
     - ss_100C_1v60
     - hold
     - 0.593
     - 0.000
     - 0
     - ``ring_in_data[31]`` to ``u_ring.ring_out_data[31]$_DFF_PP0_/D``
     - ring to ring
   * - shift
     - tt_025C_1v80
     - setup
     - 14.632
     - 0.000
     - 0
     - ``u_ring.request_address[4]$_DFFE_PP_/Q`` to ``u_ring.cfg_offset[6]$_DFFE_PP_/D``
     - ring to sym
   * - shift
     - tt_025C_1v80
     - hold
     - 0.269
     - 0.000
     - 0
     - ``ring_in_data[31]`` to ``u_ring.ring_out_data[31]$_DFF_PP0_/D``
     - ring to ring
   * - shift
     - ff_n40C_1v95
     - setup
     - 15.965
     - 0.000
     - 0
     - ``u_ring.request_address[4]$_DFFE_PP_/Q`` to ``u_ring.cfg_offset[6]$_DFFE_PP_/D``
     - ring to sym
   * - shift
     - ff_n40C_1v95
     - hold
     - 0.148
     - 0.000
     - 0
     - ``u_filter.product_q[0][22]$_DFF_P_/Q`` to ``u_filter.product_q[0][5]$_DFF_P_/SCD``
     - sym to sym

.. list-table:: Clock arrivals of the final layout by corner
   :header-rows: 1
   :widths: 10 5 7 8 7 14 14

   * - corner
     - clock
     - register and SRAM clock pins
     - insertion (ns)
     - skew (ns)
     - latency at smp and sym crossing registers (ns)
     - latency at smp and upd crossing registers (ns)
   * - ss_100C_1v60
     - smp
     - 1951
     - 3.721
     - 0.312
     - 3.410 to 3.681
     - 3.578 to 3.695
   * - ss_100C_1v60
     - sym
     - 6998
     - 3.690
     - 0.310
     - 3.380 to 3.690
     -
   * - ss_100C_1v60
     - upd
     - 1438
     - 3.632
     - 0.138
     -
     - 3.494 to 3.631
   * - ss_100C_1v60
     - ring
     - 175
     - 2.230
     - 0.116
     -
     -
   * - tt_025C_1v80
     - smp
     - 1951
     - 2.053
     - 0.185
     - 1.869 to 2.027
     - 1.964 to 2.035
   * - tt_025C_1v80
     - sym
     - 6998
     - 2.058
     - 0.176
     - 1.881 to 2.058
     -
   * - tt_025C_1v80
     - upd
     - 1438
     - 2.023
     - 0.095
     -
     - 1.928 to 2.022
   * - tt_025C_1v80
     - ring
     - 175
     - 1.248
     - 0.072
     -
     -
   * - ff_n40C_1v95
     - smp
     - 1951
     - 1.353
     - 0.124
     - 1.229 to 1.334
     - 1.293 to 1.340
   * - ff_n40C_1v95
     - sym
     - 6998
     - 1.382
     - 0.119
     - 1.263 to 1.382
     -
   * - ff_n40C_1v95
     - upd
     - 1438
     - 1.353
     - 0.070
     -
     - 1.283 to 1.353
   * - ff_n40C_1v95
     - ring
     - 175
     - 0.841
     - 0.047
     -
     -

The lists behind these tables (the worst 20 endpoints of each check, every
crossing register's arrival at each corner, the path reports and the
constraints as the timer held them) are made by the same target under
``build/flow/reports/timing``. An excerpt of its summary::

  == derates as the timer holds them (write_sdc), the same in all 6 sessions
  set_timing_derate -early 0.9500
  set_timing_derate -late 1.0500
  set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_8x1024_8}]
  set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_8x1024_8}]
  set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8}]
  set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8}]
  == func at ss_100C_1v60
  SLACK func ss_100C_1v60 setup wns 0.5958 tns 0.0000 failing 0
  WORST func ss_100C_1v60 setup slack 0.5958 start u_interp.weight[1][2]$_DFF_P_/Q end u_interp.product_i[1][17]$_DFF_P_/D launch smp capture smp
  SLACK func ss_100C_1v60 hold wns 0.5188 tns 0.0000 failing 0
  WORST func ss_100C_1v60 hold slack 0.5188 start u_ring.u_ring_reset.sync_rst_n$_DFF_PP0_/Q end u_ring.ring_out_data[0]$_DFF_PP0_/RESET_B launch ring capture ...
  == func at tt_025C_1v80
  SLACK func tt_025C_1v80 setup wns 3.3256 tns 0.0000 failing 0
  WORST func tt_025C_1v80 setup slack 3.3256 start smp_rst_n end u_clocks.phase[1]$_DFF_P_/D launch smp capture smp
  SLACK func tt_025C_1v80 hold wns 0.2671 tns 0.0000 failing 0
  WORST func tt_025C_1v80 hold slack 0.2671 start u_ring.u_ring_reset.sync_rst_n$_DFF_PP0_/Q end u_ring.ring_out_data[12]$_DFF_PP0_/RESET_B launch ring capture...
  == func at ff_n40C_1v95
  SLACK func ff_n40C_1v95 setup wns 3.8359 tns 0.0000 failing 0
  WORST func ff_n40C_1v95 setup slack 3.8359 start smp_rst_n end u_clocks.phase[1]$_DFF_P_/D launch smp capture smp
  SLACK func ff_n40C_1v95 hold wns 0.1479 tns 0.0000 failing 0
  WORST func ff_n40C_1v95 hold slack 0.1479 start u_filter.product_q[0][22]$_DFF_P_/Q end u_filter.product_q[0][5]$_DFF_P_/SCD launch sym capture sym
  == shift at ss_100C_1v60
  SLACK shift ss_100C_1v60 setup wns 6.4806 tns 0.0000 failing 0
  WORST shift ss_100C_1v60 setup slack 6.4806 start u_tap_update.slot_taken[11]$_DFF_P_/Q end u_tap_update.write_data_i[3]$_DFFE_PP_/D launch upd capture upd
  SLACK shift ss_100C_1v60 hold wns 0.5933 tns 0.0000 failing 0
  WORST shift ss_100C_1v60 hold slack 0.5933 start ring_in_data[31] end u_ring.ring_out_data[31]$_DFF_PP0_/D launch ring capture ring
  == shift at tt_025C_1v80
  SLACK shift tt_025C_1v80 setup wns 14.6320 tns 0.0000 failing 0
  WORST shift tt_025C_1v80 setup slack 14.6320 start u_ring.request_address[4]$_DFFE_PP_/Q end u_ring.cfg_offset[6]$_DFFE_PP_/D launch ring capture sym
  SLACK shift tt_025C_1v80 hold wns 0.2685 tns 0.0000 failing 0
  WORST shift tt_025C_1v80 hold slack 0.2685 start ring_in_data[31] end u_ring.ring_out_data[31]$_DFF_PP0_/D launch ring capture ring
  == shift at ff_n40C_1v95
  SLACK shift ff_n40C_1v95 setup wns 15.9646 tns 0.0000 failing 0
  WORST shift ff_n40C_1v95 setup slack 15.9646 start u_ring.request_address[4]$_DFFE_PP_/Q end u_ring.cfg_offset[6]$_DFFE_PP_/D launch ring capture sym
  SLACK shift ff_n40C_1v95 hold wns 0.1479 tns 0.0000 failing 0
  WORST shift ff_n40C_1v95 hold slack 0.1479 start u_filter.product_q[0][22]$_DFF_P_/Q end u_filter.product_q[0][5]$_DFF_P_/SCD launch sym capture sym
  == clocks at ss_100C_1v60
  == clocks at tt_025C_1v80
  == clocks at ff_n40C_1v95
