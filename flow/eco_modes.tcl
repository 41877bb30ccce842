# LOADING
# A session times one mode from the project's constraints alone, the way
# sign-off does: libraries, database and extracted parasitics first, then
# the SDC, whose port budgets read the mean clock arrival with the SPEF in
# place. The route's SDC is never read here, since it carries the clock
# uncertainty that the repair after global routing put on capture pins.
proc load_mode {odb mode spef} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_parasitics $spef
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
  set_propagated_clock [all_clocks]
  set_thread_count $::env(NUM_CORES)

  # A clock gate whose SE is held at 1 passes no clock edge in OpenSTA, so
  # in shift the gates' own SE pins are held at 0 while every register's SE
  # stays at 1 from scan_en. The registers behind the gates are then timed
  # on their SI paths, and the gates pass the clock as they do on silicon.
  if {$mode eq "shift"} {
    set gate_enables {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] {
      if {[string match */SE [get_full_name $pin]]} {
        lappend gate_enables $pin
      }
    }
    set_case_analysis 0 $gate_enables
    puts "eco: [llength $gate_enables] clock-gate SE pins held at 0 in shift"
  }
  puts "eco: $odb timed in $mode from the project SDC"
}

# Every clock pin that a capture class can carry: registers, memories and
# clock gates.
proc capture_clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram* || ref_name =~ ICG*"] \
                 -filter "direction == input"] {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# REPORTS
proc mode_summary {tag mode} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $tag $mode $setup $tns $hold $hold_tns]
}

proc worst_paths {tag} {
  set file $::env(REPORTS_DIR)/5_eco_paths_$tag.txt
  report_checks -path_delay max -format full_clock_expanded -digits 1 > $file
  report_checks -path_delay min -format full_clock_expanded -digits 1 >> $file
  foreach line [split [exec cat $file] \n] {
    if {[regexp {clock uncertainty|slack \(} $line]} {
      puts "eco paths $tag: [string trim $line]"
    }
  }
}

proc vt_shares {tag} {
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  puts [format "eco %s: %d cells, SLVT %d (%.2f%%), RVT %d (%.2f%%), LVT %d" $tag $total \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] [dict get $counts L]]
}

# SETUP AT SS FROM THE MAIN MODE
# The test modes' own setup has 10 ns, so a hold swap there is judged
# against func setup, saved by the func session for every cell output.
proc save_func_setup {file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slack [get_property [get_pins $name] slack_max]
        puts $out [list $name $slack]
      }
    }
  }
  close $out
}

proc read_func_setup {file} {
  set slacks [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set slacks {*}$line
  }
  close $in
  return $slacks
}
