# Every tenth LVT logic cell of the routed stand-in goes to its RVT twin,
# which has the same footprint, so the routing is kept.
read_db $::env(SWAP_DB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match {*TAP*} $base] || [string match {*FILL*} $base] || [string match {DECAP*} $base]} {
    continue
  }
  if {[incr index] % 10} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "rvt_swap: $swapped cells swapped to RVT"
write_db $::env(SWAP_DB)
