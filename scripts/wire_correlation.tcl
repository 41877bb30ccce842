# WIRE MODELS AGAINST EXTRACTION
# Times one routed database at the slow corner three ways: the platform's
# wire values, clock wires as M4, M5 and M6 (the tree stage takes M6),
# and the extracted SPEF. Placement estimates are what the tree stage's
# repair sees, so their gap to extraction is its error.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach input [list $::env(CORR_DB) $::env(CORR_SPEF)] {
  if {![file exists $input] || [file size $input] == 0} {
    error "wire_correlation: $input is missing or empty"
  }
}
read_db $::env(CORR_DB)
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]

# Registers clocked by clk, sampled once so every model reads the same pins
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] == 0} {
  error "wire_correlation: no register clock pins"
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend values $arrival
    }
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set count [llength $values]
  return [list $count [lindex $values 0] [expr {$sum / $count}] [lindex $values end]]
}

proc measure {model} {
  lassign [arrivals $::clock_pins] count least mean most
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  puts [format "correlation %-10s clock arrival min %6.1f mean %6.1f max %6.1f ps (%d pins)  setup WNS %7.1f TNS %10.0f  hold WNS %6.1f" \
    $model $least $mean $most $count $setup $tns $hold]
}

# PLATFORM VALUES
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
measure platform

# FLOW VALUES
# Clock wires as each of the middle layers, to show which one lies closest
# to extraction.
foreach layer {M4 M5 M6} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
  measure clock-$layer
}

# EXTRACTION
read_spef $::env(CORR_SPEF)
measure extracted
