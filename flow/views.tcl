source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set out $::env(VIEWS_OUT)
set spef $out/$design.spef
set step $::env(VIEWS_STEP)

source $::env(PROJECT_DIR)/scripts/views_procs.tcl
lassign [rvt_problems $corner] problems summary
if {[llength $problems]} {
  error "views: [join $problems {, }]"
}
puts "views: $summary"

# PHYSICAL VIEWS
if {$step eq "physical"} {
  # Every layer with a shape of the block (M1 to M7 and the implants) is
  # closed over the whole die, so the top routes over the block on M8 and M9
  # only. flow/lef_keepout.py then opens the keep-out below M6. The pin
  # shapes lie inside these obstructions.
  log_cmd write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v

  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  file delete $design.totCap
  set nets 0
  catch {set nets [exec grep -c {^\*D_NET} $spef]}
  if {$nets == 0} {
    error "views: extraction wrote no nets to $spef"
  }
  puts "views: $nets nets extracted"
  exit
}

# PARASITICS
log_cmd read_spef $spef

# MODE CONSTRAINTS
# Port budgets count from the mean clock arrival at the port registers, as
# in the tree stage. The register chosen as reference is the one nearest
# the mean at this session's corner, so these files come from the slow
# session only.
if {$step eq "constraints"} {
  set mode $::env(VIEWS_MODE)
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
  write_sdc -no_timestamp -digits 4 $out/${design}_$mode.sdc
  set pinned [pin_uncertainty $out/${design}_$mode.sdc]
  if {[llength $pinned]} {
    error "views: [llength $pinned] set_clock_uncertainty commands on pins in $out/${design}_$mode.sdc"
  }
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# TIMING MODEL
# write_timing_model adds the driving cell of the clock port into every
# arc (about 20 ps on clk and pclk), and its clock-to-output tables hold
# the SDC's output load and then add the top's load again (12 to 18 ps at
# 5 fF on the stand-in of tests/cases/views_small). So the func
# constraints are read without their set_driving_cell and set_load
# commands.
set commands [sdc_commands $out/${design}_func.sdc]
set kept {}
set dropped 0
foreach command $commands {
  if {[regexp {^\s*(set_driving_cell|set_load)\M} $command]} {
    incr dropped
  } else {
    lappend kept $command
  }
}
set model_sdc $out/work/${design}_func_model_$corner.sdc
file mkdir $out/work
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "views: $dropped set_driving_cell and set_load commands left out of $model_sdc"
if {[llength [pin_uncertainty $model_sdc]]} {
  error "views: $model_sdc sets clock uncertainty on pins"
}

read_sdc $model_sdc
report_worst_slack -max
report_worst_slack -min

set library $out/${design}_$corner.lib
log_cmd write_timing_model -library_name ${design}_$corner -cell_name $design $library

# The header names what the model leaves out. Liberty comments go before
# the library group, where every reader skips them.
set handle [open $library]
set body [read $handle]
close $handle
set corner_name [dict get {slow SS fast FF} $corner]
set header [string map [list @CORNER@ $corner_name @SOURCE@ $::env(VIEWS_SOURCE) @COMMIT@ $::env(VIEWS_COMMIT) @MODEL_SDC@ [file tail $model_sdc]] {/*
 * onaway_ldpc timing model, @CORNER@ corner, func mode.
 * Written by write_timing_model from @SOURCE@ with the flow at @COMMIT@.
 * Func constraints read from work/@MODEL_SDC@ in the views folder.
 * Every figure in this file is an estimate, for these reasons:
 *  - The ten SRAM macros have typical views only. They are timed at the
 *    typical figures in both corners, so arcs that start or end at a
 *    macro are not true @CORNER@ figures.
 *  - write_timing_model sets the SDC's derates aside (5% on cells and
 *    nets, 10% on the macros), so the top applies its own.
 *  - Only the func mode is modelled. The shift and capture modes are
 *    covered by their own SDC files against the netlist and SPEF.
 *  - The driving cells and output loads of the SDC are left out.
 *    Clock-to-output arcs are indexed by the output load.
 *  - No power, leakage, noise or CCS data is given.
 *  - Delays rest on parasitics extracted from the database above.
 */
}]
set note "Estimate. SRAM arcs rest on typical views, no derates. Func mode only, no power data."
set body [regsub {comment\s*:\s*"";} $body "comment : \"$note\";"]
set handle [open $library w]
puts -nonewline $handle $header$body
close $handle
