# TIMING REPAIR WITH GLOBAL-ROUTE PARASITICS
# The detailed route must start from a database that meets setup and the
# hold margins in every mode: an ECO route after it does not fit in memory
# (run 019's ECO route passed 44 GB at 12% of its first pass). Global-route
# parasitics track extraction far better than the tree stage's estimates
# (runs/020_correlation.rst), so setup and hold are repaired here with
# margins taken from that comparison.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/eco_procs.tcl
source $::env(PROJECT_DIR)/flow/port_skew.tcl
summary grt
test_mode_hold grt
set start [clock seconds]
set cells_before [llength [$block getInsts]]

global_route -start_incremental

# SETUP
# Every failing endpoint, within an iteration bound, since repair over all
# endpoints at the tree ran for over an hour without ending (run 015).
# Extraction after the route read setup 36 ps worse than the global route
# on average over run 019's 500 worst func endpoints, so that is the margin.
set setup_margin $::env(GRT_SETUP_MARGIN)
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap \
    -max_iterations $::env(GRT_SETUP_ITERATIONS) -verbose
  balance_port_clocks grt_setup {estimate_parasitics -global_routing}
}

# HOLD MARGINS
# Each class of capture pin gets the hold margin measured for it, as clock
# uncertainty on its clock pins while hold is repaired. Classes without a
# measured gap get none. The cell budget is a share of the instances.
proc capture_pins {class} {
  set pins {}
  switch $class {
    enable - sram {
      set pattern [expr {$class eq "enable" ? "ICG*" : "fakeram*"}]
      set inputs [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern"] -filter "direction == input"]
      foreach pin $inputs {
        if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
    port {
      foreach name $::port_registers {
        lappend pins [dict get $::clock_pins $name]
      }
    }
    register {
      set pins [all_registers -edge_triggered -clock_pins]
    }
  }
  return $pins
}

proc set_hold_margins {margins} {
  foreach class {register port sram enable} {
    if {[dict exists $margins $class] && [dict get $margins $class] > 0} {
      set_clock_uncertainty -hold [dict get $margins $class] [capture_pins $class]
    }
  }
}

proc clear_hold_margins {} {
  foreach class {register sram enable} {
    set_clock_uncertainty -hold 0 [capture_pins $class]
  }
}

unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
port_offsets
set margins $::env(GRT_HOLD_MARGINS)
puts "post_grt: hold margins $margins (ps), budget $::env(GRT_HOLD_BUFFER_PERCENT)% of instances"
set_hold_margins $margins
# Hold repair may not break setup here: with -allow_setup_violations on
# run 019's tree it put five delay cells in series on a path at -62 ps,
# which then read -222.6 ps.
repair_timing -hold -hold_margin 0 -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT)
test_mode_hold margins [list repair_timing -hold -hold_margin 0 \
  -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT)]
clear_hold_margins

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
global_connect
estimate_parasitics -global_routing
puts [format "post_grt: %d cells added in %d s" [expr {[llength [$block getInsts]] - $cells_before}] \
  [expr {[clock seconds] - $start}]]
summary repaired
test_mode_hold repaired
puts "post_grt: [port_registers_apart [port_offsets]] port registers outside the clock window at the slow corner"
write_guides $::env(RESULTS_DIR)/route.guide
