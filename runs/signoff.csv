name,figure,value
onaway_ldpc,bench_core_cycles,1943
onaway_ldpc,bench_harq_cycles,1584
onaway_ldpc,cell_area_um2,24300.5
onaway_ldpc,core_area_um2,88597.4
onaway_ldpc,die_area_um2,91224.1
onaway_ldpc,excepted_endpoints,3600
onaway_ldpc,exceptions,14
onaway_ldpc,hold_slack_ns,-0.063887
onaway_ldpc,max_delays_ns,0.9412
onaway_ldpc,period_ns,0.9412
onaway_ldpc,power_mw,123.178
onaway_ldpc,setup_slack_ns,-0.026401
onaway_ldpc,synth_cells,124355
onaway_ldpc,timed_endpoints,188395
onaway_ldpc,wire_length_um,1.5008e+06
