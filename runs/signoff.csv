name,figure,value
pcc,bench_carrier_latency_cycles,10
pcc,bench_residuals_per_kcycle,1000
pcc,bench_sample_latency_cycles,3
pcc,cell_area_um2,1.11331e+06
pcc,core_area_um2,4.99412e+06
pcc,die_area_um2,5.08888e+06
pcc,eco_added_share,0.0209957
pcc,eco_disturbed_share,0.018309
pcc,excepted_endpoints,538
pcc,exceptions,20
pcc,hold_slack_ns,0.147861
pcc,max_delays_ns,43.18
pcc,period_ns,9.09
pcc,power_mw,145.221
pcc,setup_slack_ns,0.164476
pcc,synth_cells,89537
pcc,timed_endpoints,51661
pcc,wire_length_um,5.24467e+06
