source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(REPORTS_DIR)/place_report.txt
set_thread_count $::env(NUM_CORES)

estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  -corner slow >> $out
report_checks -path_delay min -group_path_count 5 -format end -corner fast >> $out
report_tns -digits 1 >> $out
report_wns -digits 1 >> $out
report_worst_slack -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out

# AREA
report_design_area >> $out
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set fd [open $out a]
puts $fd "cells by threshold voltage: $counts"
close $fd

# CONGESTION
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
estimate_parasitics -global_routing
set fd [open $out a]
puts $fd "\nAFTER GLOBAL ROUTING"
close $fd
report_checks -path_delay max -group_path_count 10 -format end -corner slow >> $out
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -corner slow >> $out
report_tns -digits 1 >> $out
report_wns -digits 1 >> $out
