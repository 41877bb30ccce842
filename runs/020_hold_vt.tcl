set stage [expr {[info exists ::env(CORR_STAGE)] ? $::env(CORR_STAGE) : "routed"}]
source $::env(SCRIPTS_DIR)/load.tcl
if {$stage eq "tree"} {
  load_design 4_cts.odb 4_cts.sdc
} else {
  load_design 5_3_fillcell.odb 5_route.sdc
}
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
if {$stage eq "tree"} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
} else {
  set spef $::env(RESULTS_DIR)/5_eco_routed.spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# RVT CELLS
# The database holds no RVT masters. Their Liberty is read by the flow's
# setup when RVT is in ASAP7_USE_VT, and is read here otherwise.
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[llength [get_lib_cells -quiet */SDFHx1_ASAP7_75t_R]] == 0} {
  foreach file [glob $::env(PLATFORM_DIR)/lib/NLDM/*RVT_SS*.lib*] {
    read_liberty -corner slow $file
  }
  foreach file [glob $::env(PLATFORM_DIR)/lib/NLDM/*RVT_FF*.lib*] {
    read_liberty -corner fast $file
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Bus pins such as wd_in[40] do not match an escaped pattern, so the pin is
# looked up among its cell's pins by full name.
proc find_pin {name} {
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  foreach pin [get_pins -of_objects [get_cells [escaped $cell]]] {
    if {[get_full_name $pin] eq $name} {
      return $pin
    }
  }
  error "hold_vt: no pin $name"
}

proc set_mode {mode} {
  set values [dict get {func {0 0} shift {1 1} capture {0 1}} $mode]
  set_case_analysis [lindex $values 0] [get_ports scan_en]
  set_case_analysis [lindex $values 1] [get_ports scan_mode]
}

# The timer is brought up to date before the paths are searched, since
# OpenROAD crashes on a stale graph after a change of case analysis.
proc hold_slack {endpoint mode} {
  if {$mode ne "func"} {
    set_mode $mode
  }
  sta::worst_slack_cmd min
  set ends [find_timing_paths -to [find_pin $endpoint] -path_delay min -corner fast]
  if {$mode ne "func"} {
    set_mode func
  }
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Worst setup slack at SS, in func, of the paths through the output pins of
# the given cells.
proc setup_slack {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects [get_cells [escaped $cell]] -filter "direction == output"] {
      lappend pins $pin
    }
  }
  set ends [find_timing_paths -through $pins -path_delay max -corner slow]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc swap {cells} {
  foreach {cell master} $cells {
    replace_cell [get_cells [escaped $cell]] $master
  }
}

proc value {number} {
  return [expr {$number eq "" ? "-" : [format %.1f $number]}]
}

# SWAP TRIALS
# Each path is timed with its launch register, its data cells or both moved
# from LVT to RVT, and put back after each trial. SLVT cells stay.
set candidates [open $::env(OUTPUT_DIR)/hold_candidates.txt]
set results [open $::env(OUTPUT_DIR)/${stage}_hold_vt.tsv w]
puts $results "endpoint\tmode\treport_slack\thold\tsetup\ttrial\tcells\thold_after\tsetup_after\tcloses"
while {[gets $candidates line] >= 0} {
  lassign [split $line "\t"] mode report_slack endpoint start cells
  set launch ""
  if {[string match */CLK $start]} {
    set launch [string range $start 0 [expr {[string last / $start] - 1}]]
  }
  set data {}
  foreach entry $cells {
    lassign [split $entry =] cell master
    if {$cell ne $launch} {
      lappend data $cell $master
    }
  }

  set trials [dict create]
  if {$launch ne ""} {
    dict set trials flop [list $launch [get_property [get_cells [escaped $launch]] ref_name]]
  }
  if {[llength $data]} {
    dict set trials cells $data
  }
  if {$launch ne "" && [llength $data]} {
    dict set trials both [concat [dict get $trials flop] $data]
  }

  set hold [hold_slack $endpoint $mode]
  dict for {trial original} $trials {
    set lvt {}
    set rvt {}
    foreach {cell master} $original {
      if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R swapped]} {
        lappend lvt $cell $master
        lappend rvt $cell $swapped
      }
    }
    set names [dict keys $original]
    set setup [setup_slack $names]
    if {[llength $rvt] == 0} {
      puts $results [join [list $endpoint $mode $report_slack [value $hold] [value $setup] $trial 0 - - no] "\t"]
      continue
    }
    swap $rvt
    set hold_after [hold_slack $endpoint $mode]
    set setup_after [setup_slack $names]
    swap $lvt
    set closes [expr {$hold_after ne "" && $hold_after >= 0 && ($setup_after eq "" || $setup_after >= 0) ? "yes" : "no"}]
    puts $results [join [list $endpoint $mode $report_slack [value $hold] [value $setup] $trial \
      [expr {[llength $rvt] / 2}] [value $hold_after] [value $setup_after] $closes] "\t"]
    flush $results
  }
}
close $candidates
close $results

# The design must be back as it was.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
