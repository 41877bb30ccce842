set views $::env(VIEWS_DIR)
set design onaway_ldpc
set_thread_count 1
source $::env(PROJECT_DIR)/scripts/views_procs.tcl

proc fail {message} {
  puts "FAIL arcs $::env(CORNERS): $message"
  exit 1
}

# LIBRARIES
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set corner $::env(CORNERS)

# NETLIST AND PARASITICS
if {[catch {read_verilog $views/$design.v; link_design $design} message]} {
  fail "$views/$design.v does not link ($message)"
}
if {[catch {read_spef $views/$design.spef} message]} {
  fail "$views/$design.spef does not read ($message)"
}
lassign [rvt_problems $corner] problems summary
foreach problem $problems {
  puts "FAIL rvt $corner: $problem"
}

# CONSTRAINTS
# The func SDC as the models are written from it. write_timing_model sets
# the port delays and the derates aside, and the models are written
# without driving cells, so those commands are left out here and the top
# applies its own. The output loads stay, and scripts/views_arcs.py reads
# the model at the same loads.
set kept {}
set dropped 0
set loads {}
foreach command [sdc_commands $views/${design}_func.sdc] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_timing_derate|set_driving_cell)\M} $command]} {
    incr dropped
  } else {
    lappend kept $command
  }
  if {[regexp {^\s*set_load\s+-pin_load\s+(\S+)\s} $command -> load]} {
    foreach port [regexp -all -inline {get_ports \{[^\}]*\}} $command] {
      dict set loads [string range $port 11 end-1] $load
    }
  }
}
set flat_sdc [file join $views work ${design}_func_arcs_$corner.sdc]
file mkdir [file dirname $flat_sdc]
set handle [open $flat_sdc w]
puts $handle [join $kept "\n"]
close $handle
if {[catch {read_sdc $flat_sdc} message]} {
  fail "$flat_sdc does not read ($message)"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
}]
set arcs [file join $views work ${design}_arcs_$corner.tsv]
set out [open $arcs w]
proc ps {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# CLOCK TO OUTPUT
# The latest arrival at each output for each launching clock edge, as the
# model takes it, with the SDC's load on the port. No input delay is set
# yet, so only registers launch.
# Arrivals are searched on demand, so a slack query comes first.
sta::worst_slack_cmd max
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set latest {}
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) } [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      set key [list $clock $edge $rf]
      if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
        dict set latest $key $time
      }
    }
    $paths finish
  }
  dict for {key time} $latest {
    lassign $key clock edge rf
    if {![dict exists $loads $name]} {
      fail "no set_load on $name in $views/${design}_func.sdc"
    }
    puts $out "clock_to_output\t$name\t$clock\t$edge\t$rf\t[ps $time]\t[dict get $loads $name]"
    incr outputs
  }
}

# SETUP AND HOLD
# Each input starts at 0 on one clock at a time, and every endpoint of that
# clock gives its data arrival less its clock arrival plus its library
# check, the largest for setup and hold alike, as in the model.
set checks 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock_name} {
          continue
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        if {[$end min_max] eq "max"} {
          set kind setup
          set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
        } else {
          set kind hold
          set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
        }
        set key [list $kind $edge]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        lassign $key kind edge
        puts $out "$kind\t$name\t$clock_name\t$edge\t$rf\t[ps $value]\t0"
        incr checks
      }
    }
  }
}
close $out
puts "arcs: $outputs clock-to-output and $checks setup and hold values at the $corner corner in $arcs ($dropped commands of the func SDC left out)"
