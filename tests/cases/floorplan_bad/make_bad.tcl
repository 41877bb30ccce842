# Plants six floorplan faults in a copy of the placed design: a HARQ-out
# pin moved to the north edge, a check-store macro turned so that its pins
# face away from its channel, a posterior bank moved half a track down onto
# the bank below it, the table set directly on the bank below it, a cell
# moved into the keep-out and a signal wire on M2 inside it.
foreach name {CHECK_DB BAD_DB} {
  if {![info exists ::env($name)]} {
    puts "make_bad: $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set bterm [$block findBTerm {harq_out_tdata[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 500}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}

set below [$block findInst {u_decoder.u_posterior.g_bank\[0\].macro.macro}]
set bank [$block findInst {u_decoder.u_posterior.g_bank\[1\].macro.macro}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {[[$below getBBox] yMax] - 24}]
$bank setPlacementStatus FIRM

set below [$block findInst {u_decoder.u_posterior.g_bank\[2\].macro.macro}]
set table [$block findInst {u_decoder.u_scheduler.table_macro.macro}]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setLocation $x [[$below getBBox] yMax]
$table setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match TAP* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 10000}] [expr {[$die yMax] - 10000}]
    break
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint [expr {[$die xMax] - 15000}] [expr {[$die yMax] - 5000}]
    $encoder addPoint [expr {[$die xMax] - 5000}] [expr {[$die yMax] - 5000}]
    $encoder end
    break
  }
}

write_db $::env(BAD_DB)
