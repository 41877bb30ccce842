# DATABASE NAMES
# The timer names an instance as written in the netlist, while the
# database keeps the brackets of a bus bit escaped, so a name such as
# u_lane.slot[13][8]_reg is found through the timer's own instance.
# Returns NULL where the timer knows no such instance.
proc eco_db_inst {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}
