# Cell changes that the Vt swap could not avoid, and the route of the nets
# they touch. The ECO stage's database (5_4_eco.odb) is never written here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/eco_procs.tcl

# The wires are those of the ECO stage's extraction.
define_process_corner -ext_model_index 0 X
read_parasitics $::env(RESULTS_DIR)/5_eco_routed.spef
summary swapped

source $::env(PROJECT_DIR)/flow/port_skew.tcl
set apart [port_registers_apart [port_offsets]]
puts "eco_route: $apart port registers outside the clock window at the slow corner"
set test_hold [test_mode_hold swapped]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $test_hold >= 0 && $apart == 0} {
  puts "eco_route: nothing to repair, the route stays"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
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

# Hold repair here reads extracted wires, so it keeps only a 5 ps margin,
# for the few ps of hold miss that the top adds and the block alone does
# not show.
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

test_mode_hold repaired [list repair_timing -hold -hold_margin $hold_margin -allow_setup_violations]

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
puts "eco_route: [llength $locked] unchanged cells locked for legalization"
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
puts "eco_route: $changed nets with new or moved pins lose their wires"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -save_guide_updates -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract rerouted
summary rerouted
test_mode_hold rerouted
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
