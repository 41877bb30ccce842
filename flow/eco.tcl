# The routed and filled database of the route stage (5_3_fillcell.odb) is
# never written here, so the stage can run again from the same start. Its
# result is 5_route.odb, which the final stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Port budgets count from the mean clock arrival at the port registers, as
# in the tree stage.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]

proc extract {tag} {
  set spef $::env(RESULTS_DIR)/5_eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc summary {tag} {
  puts "eco $tag: setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold WNS [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# Each net's pins and their places, so that nets whose pins changed or
# moved lose their wires and are routed again.
proc pin_map {block} {
  set map [dict create]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set map [$net getName] [lsort $pins]
  }
  return $map
}

define_process_corner -ext_model_index 0 X
extract before
summary before

source $::env(PROJECT_DIR)/flow/port_skew.tcl
set apart [port_registers_apart [port_offsets]]
puts "eco: $apart port registers outside the clock window at the slow corner"

set slack_setup [sta::worst_slack_cmd max]
set slack_hold [sta::worst_slack_cmd min]
if {$slack_setup >= 0 && $slack_hold >= 0 && $apart == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Hold keeps the tree stage's 5 ps margin, since the top adds a few ps of
# hold miss that the block alone does not show.
set setup_margin 0
set hold_margin 5
set before [pin_map $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# The new clock nets are timed by their pin loads until the extraction
# after the route.
balance_port_clocks eco

# The SLVT allowance is 28% of the cells. The swap stops at 20%, so that
# repair keeps room for its own swaps.
if {[sta::worst_slack_cmd max] < 0} {
  source $::env(PROJECT_DIR)/flow/slvt_swap.tcl
  slvt_swap 20 20000
  summary slvt
}
# Setup repair works on the worst path only, as in the tree stage. Over
# every endpoint it ran for over half an hour on run 016's route without
# ending, and in run 015's tree it stalled on clock-gate enables.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap \
    -repair_tns 0 -skip_last_gasp -verbose
  balance_port_clocks eco_setup
}

# The HB delay cells are barred by the platform's *xp* pattern, and hold
# repair needs a third as many of them as of plain buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}

# SHIFT AND CAPTURE HOLD
# Both test modes run the same tree with slow clocks and the same minimum
# port delays as func, so only their case analysis changes their hold
# paths: shift selects every SI pin. Setup in those modes has 10 ns and is
# left to sign-off.
foreach {mode scan_en} {shift 1 capture 0} {
  set_case_analysis $scan_en [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
  puts "eco $mode: hold WNS [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  }
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# Only new and resized cells may move: the others are locked around the
# legalization and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [pin_map $block]
set changed 0
foreach name [dict keys $after] {
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets with new or moved pins lose their wires"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7 -save_guide_updates -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract after
summary after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
