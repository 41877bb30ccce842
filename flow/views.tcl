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

# PHYSICAL VIEWS
if {$::env(VIEWS_PHYSICAL)} {
  # Every layer with a shape of the block (M1 to M7 and the implants) is
  # closed over the whole die, so the top routes over the block on M8 and M9
  # only. flow/lef_keepout.py then opens the keep-out below M6. The pin
  # shapes lie inside these obstructions.
  log_cmd write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v

  if {$::env(VIEWS_SPEF)} {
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
  }
}

# PARASITICS
if {$::env(VIEWS_SPEF)} {
  log_cmd read_spef $spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the port registers, as
# in the tree stage.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
# The model would carry the SDC's driving cell on clk and pclk in every arc (about 20 ps), so it is dropped there.
foreach port [get_ports {clk pclk}] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
log_cmd write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
