# Counts the clock gates on each net that feeds clock-gate SE pins (run 014).
# Run as: SE_DB=DATABASE openroad -no_splash -exit runs/014_se_nets.tcl
if {![info exists ::env(SE_DB)]} { error "usage: SE_DB=DATABASE openroad -exit runs/014_se_nets.tcl" }
read_db $::env(SE_DB)
set block [ord::get_db_block]
set seen {}
foreach name {icg_split_634 icg_split_633} {
  set net [[[$block findInst $name] findITerm SE] getNet]
  puts "$name SE net [$net getName]: [llength [$net getITerms]] pins"
}
set counts {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} continue
  dict incr counts [$net getName]
}
set sizes [lsort -integer -decreasing [dict values $counts]]
puts "clock-gate SE nets: [dict size $counts], gates on the largest: [lrange $sizes 0 5]"
