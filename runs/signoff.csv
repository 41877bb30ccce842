name,figure,value
onaway_ldpc,bench_core_cycles,1943
onaway_ldpc,bench_harq_cycles,1584
onaway_ldpc,cell_area_um2,25100.2
onaway_ldpc,core_area_um2,88597.4
onaway_ldpc,die_area_um2,91224.1
onaway_ldpc,excepted_endpoints,99849
onaway_ldpc,exceptions,15
onaway_ldpc,hold_slack_ns,0.000533
onaway_ldpc,max_delays_ns,10.9412
onaway_ldpc,period_ns,0.9412
onaway_ldpc,power_mw,124.184
onaway_ldpc,setup_slack_ns,0.020906
onaway_ldpc,synth_cells,123582
onaway_ldpc,timed_endpoints,220299
onaway_ldpc,wire_length_um,1.51319e+06
