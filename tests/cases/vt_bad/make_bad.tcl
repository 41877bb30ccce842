# Copy of the placed design with every third LVT cell swapped to its SLVT
# twin, which lifts SLVT past a third of the cells.
foreach name {CHECK_DB BAD_DB} {
  if {![info exists ::env($name)]} {
    puts "make_bad: $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    continue
  }
  incr seen
  if {$seen % 3} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "make_bad: $swapped of $seen LVT cells swapped to SLVT"
write_db $::env(BAD_DB)
