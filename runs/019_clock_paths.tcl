# Expanded clock paths of the worst clock-gate enable and of its launch register, at SS.
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement
report_checks -to [get_pins {u_decoder.u_check.st_next[7]_reg/D}] -path_delay max -format full_clock_expanded -digits 1
report_checks -to [get_pins {icg_split_974/ENA}] -path_delay max -format full_clock_expanded -digits 1
