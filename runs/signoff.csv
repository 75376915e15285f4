name,figure,value
pcc,bench_carrier_latency_cycles,10
pcc,bench_residuals_per_kcycle,1000
pcc,bench_sample_latency_cycles,3
pcc,cell_area_um2,1.15016e+06
pcc,core_area_um2,4.99412e+06
pcc,die_area_um2,5.08888e+06
pcc,excepted_endpoints,542
pcc,exceptions,20
pcc,hold_slack_ns,0.132551
pcc,max_delays_ns,43.18
pcc,period_ns,9.09
pcc,power_mw,118.169
pcc,setup_slack_ns,0.779326
pcc,synth_cells,91317
pcc,timed_endpoints,52917
pcc,wire_length_um,5.19241e+06
