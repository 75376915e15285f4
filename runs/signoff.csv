name,figure,value
pcc,bench_carrier_latency_cycles,10
pcc,bench_residuals_per_kcycle,1000
pcc,bench_sample_latency_cycles,3
pcc,cell_area_um2,1.14904e+06
pcc,core_area_um2,4.99412e+06
pcc,die_area_um2,5.08888e+06
pcc,excepted_endpoints,546
pcc,exceptions,20
pcc,hold_slack_ns,0.141778
pcc,max_delays_ns,43.18
pcc,period_ns,9.09
pcc,power_mw,119.714
pcc,setup_slack_ns,0.695941
pcc,synth_cells,89766
pcc,timed_endpoints,52417
pcc,wire_length_um,5.38539e+06
