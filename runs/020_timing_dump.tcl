set stage $::env(CORR_STAGE)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set out $::env(OUTPUT_DIR)/${stage}_${mode}

source $::env(SCRIPTS_DIR)/load.tcl
if {$stage eq "tree"} {
  load_design 4_cts.odb 4_cts.sdc
} elseif {$stage eq "grt" || $stage eq "grt_again"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
} elseif {$stage eq "routed"} {
  load_design 5_3_fillcell.odb 5_route.sdc
} else {
  error "timing_dump: unknown stage $stage"
}
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$stage eq "tree"} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
} elseif {$stage eq "grt" || $stage eq "grt_again"} {
  # The global route is taken from the guides kept in the database. Where
  # they give no route, or for grt_again, it is run again with the stage's
  # own settings.
  if {$stage eq "grt_again" || [catch {estimate_parasitics -global_routing} message]} {
    if {$stage eq "grt"} {
      puts "timing_dump: no global route from the guides ($message), routing again"
    }
    pin_access
    source $::env(PROJECT_DIR)/flow/pre_grt.tcl
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  }
} else {
  set spef $::env(RESULTS_DIR)/5_eco_routed.spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PATH ENDS
proc db_pin {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
}

proc is_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  return [expr {($name eq "CLK" || $name eq "clk") && ([$master isBlock]
    || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]])}]
}

# Launch point of a path end: the register or macro clock pin, or the input
# port, with the cells of the data path between it and the end.
proc launch_point {end} {
  set cells 0
  set previous ""
  foreach pin [[$end path] pins] {
    set iterm [db_pin $pin]
    if {$iterm eq "NULL"} {
      return [list [get_full_name $pin] port - $cells]
    }
    if {[is_clock_pin $iterm]} {
      return [list [get_full_name $pin] [[[$iterm getInst] getMaster] getName] [[$iterm getNet] getName] [incr cells]]
    }
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && $inst ne $previous} {
      incr cells
    }
    set previous $inst
  }
  return [list - - - $cells]
}

proc end_point {end} {
  set pin [$end pin]
  set iterm [db_pin $pin]
  if {$iterm eq "NULL"} {
    return [list [get_full_name $pin] port port -]
  }
  set clock_net -
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set clock_iterm [db_pin [$target pin]]
    if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
      set clock_net [[$clock_iterm getNet] getName]
    }
  }
  return [list [get_full_name $pin] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $clock_net]
}

# Every endpoint's slack, and the launch and capture side of the worst ones
proc dump {check corner count} {
  global out
  set ends [find_timing_paths -corner $corner -path_delay $check -group_path_count 100000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "timing_dump: no $check paths at $corner"
  }
  set all [open ${out}_${check}_all.tsv w]
  set worst [open ${out}_${check}_worst.tsv w]
  puts $worst "slack\tend\tend_cell\tend_pin\tcapture_net\tstart\tstart_cell\tlaunch_net\tcells\tcapture_clock\tskew"
  set rank 0
  foreach end $ends {
    set slack [format %.2f [expr {[$end slack] * 1e12}]]
    set capture_clock [format %.2f [expr {[$end target_clk_delay] * 1e12}]]
    set skew [format %.2f [expr {[$end clk_skew] * 1e12}]]
    puts $all "[get_full_name [$end pin]]\t$slack\t$capture_clock\t$skew"
    if {[incr rank] <= $count} {
      lassign [end_point $end] end_name end_cell end_pin capture_net
      lassign [launch_point $end] start start_cell launch_net cells
      puts $worst [join [list $slack $end_name $end_cell $end_pin $capture_net $start $start_cell $launch_net $cells \
        $capture_clock $skew] "\t"]
    }
  }
  close $all
  close $worst
  puts "timing_dump: $::stage $::mode $check at $corner, [llength $ends] endpoints"
}

dump max slow 800
dump min fast 800

# PORT REGISTERS
if {$mode eq "func"} {
  source $::env(PROJECT_DIR)/flow/eco_procs.tcl
  source $::env(PROJECT_DIR)/flow/port_skew.tcl
  set ports [port_register_pins [clock_arrivals clk slow]]
  set file [open ${out}_port_registers.txt w]
  puts $file [join $ports "\n"]
  close $file
  puts "timing_dump: [llength $ports] port registers"
}

# HOLD PATHS
if {$stage eq "routed"} {
  report_checks -corner fast -path_delay min -group_path_count 80 -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pins fanout} -digits 2 > ${out}_hold_paths.txt
}
