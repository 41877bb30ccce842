# DONT USE
# The tree stage sets DONT_USE_CELLS only after this hook, so the repairs
# below would choose barred cells: run 021's tree database held 392 RVT
# cells and 0 after placement (runs/022_trials.rst).
set_dont_use $::env(DONT_USE_CELLS)

# The clock gates are split first, so that the scan-enable repair sees
# every copy's SE pin. In the reverse order the copies joined their
# originals' buffered SE nets, and one leaf net drove 99 gates.
source $::env(PROJECT_DIR)/flow/icg_split.tcl
source $::env(PROJECT_DIR)/flow/scan_enable.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on the middle layers. Against extraction of two routed databases (runs 014
# and 017) the M6 values came within 6 ps of the mean clock arrival, where
# M5 was 22 ps late (scripts/wire_correlation.tcl).
set_wire_rc -clock -layer M6

# SRAM CLOCKS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the registers that drive them. Their clock pins are taken off here
# and hung on the register tree after it is built (post_cts.tcl). Each macro
# remembers its clock net in a property.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock"
  }
  odb::dbStringProperty_create $inst sram_clock [$net getName]
  $pin disconnect
}
