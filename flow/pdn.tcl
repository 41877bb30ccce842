# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps, and M7 straps that are
# the block's supply pins. The top's M8 straps land on the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M2-to-M5 via stacks stand wherever an M5 strap crosses a rail, and
# each blocks M3 and M4 tracks. At a 5.4 um pitch they stood every 2.7 um
# across every row, under most of the first route's M3 spacing markers.
# A pitch of 21.6 um keeps a stack every 21.6 um on each rail, which adds
# about 0.15% of rail drop (derived in the floorplan note).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 10.68 -pitch 21.6 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the DRC deck wants 45, so the cuts
# get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MEMORY GRID
# The fakeram supply pins are M4 bars across each macro. M5 straps over the
# macros join them to the core grid's M6 straps.
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend rams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $rams] \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
