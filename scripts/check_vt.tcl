proc fail {message} {
  puts "FAIL vt: $message"
  exit 1
}

if {![info exists ::env(CHECK_DB)]} {
  fail "CHECK_DB is not set"
}
set database $::env(CHECK_DB)
set limit 28
if {![file readable $database]} {
  fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# COUNT
# Fill, decap, taps and macros are left out by their LEF class. Every other
# cell must name its flavour.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP BLOCK} || [string match ENDCAP* $type]} {
    dict incr left_out $type
    continue
  }
  set name [$master getName]
  if {[regexp {_ASAP7_75t_SL$} $name]} {
    dict incr counts SLVT
  } elseif {[regexp {_ASAP7_75t_L$} $name]} {
    dict incr counts LVT
  } elseif {[regexp {_ASAP7_75t_R$} $name]} {
    dict incr counts RVT
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}

set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {$total == 0} {
  fail "no standard cells in $database"
}
set parts {}
foreach type [lsort [dict keys $left_out]] {
  lappend parts "$type [dict get $left_out $type]"
}
puts "vt: $database"
puts "vt: left out [join $parts {, }]"
foreach flavour {SLVT LVT RVT} {
  set count [dict get $counts $flavour]
  puts [format "vt: %-4s %7d  %5.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set figure [format "SLVT %d of %d cells, %.2f%% against a limit of %s%%" \
  [dict get $counts SLVT] $total $share $limit]
if {$share > $limit} {
  fail $figure
}
puts "PASS vt: $figure"
exit 0
