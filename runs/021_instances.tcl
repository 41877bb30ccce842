# Writes every instance of a database with its master and box in um, for
# runs/021_pass_markers.py.
# openroad -exit runs/021_instances.tcl, with MARKER_DB and INSTANCES set.
read_db $::env(MARKER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(INSTANCES) w]
set count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [format "%s %s %.4f %.4f %.4f %.4f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr count
}
close $out
if {$count == 0} {
  error "no instances in $::env(MARKER_DB)"
}
puts "instances: $count"
