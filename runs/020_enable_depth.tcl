# Worst clock-gate enable paths of the synthesized netlist at SS, ideal clocks,
# with every gate's CLK pin clocked GATE_LEAD ps early.
set_thread_count 4
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db [expr {[info exists ::env(ENABLE_DB)] ? $::env(ENABLE_DB) : "$::env(RESULTS_DIR)/1_synth.odb"}]
read_sdc $::env(PROJECT_DIR)/constraints/onaway_ldpc.sdc

# GATE LEAD
# Run 019's tree clocked its gates 179 ps ahead of their registers on average.
set lead [expr {[info exists ::env(GATE_LEAD)] ? $::env(GATE_LEAD) : 180}]
set gate_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
if {[llength $enables] == 0} {
  error "enable_depth: no clock gate in the netlist"
}
set_clock_latency -$lead $gate_clocks
puts "enable_depth: [llength $enables] gates, CLK at -$lead ps"

# PATH TABLE
# Cells are counted from the launch register's output to the gate, so buffers count.
proc report_enables {title ends} {
  puts "\n$title"
  puts [format "%8s %5s  %-50s %s" slack cells launch end]
  foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output"} {
        lappend cells [get_full_name $cell]
      }
    }
    set start [get_property $end startpoint]
    set launch [regsub {/[^/]+$} [get_full_name $start] ""]
    if {[get_cells -quiet -of_objects $start] ne ""} {
      set cells [lrange $cells 1 end]
    }
    set gate [regsub {/(ENA|D)$} [get_full_name [get_property $end endpoint]] ""]
    puts [format "%8.1f %5d  %-50s %s" [expr {[$end slack] * 1e12}] [llength $cells] $launch $gate]
  }
}

# WORST ENABLES
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 30}]
set ends [find_timing_paths -to $enables -path_delay max -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  error "enable_depth: no path to a gate enable"
}
report_enables "worst enables" $ends

# BANKS
# Each gate is named by the first register that it clocks.
set banks [dict create \
  "stream rows" {u_decoder.u_check.st_row*} \
  "combiner and transposer queue" {u_combiner.* u_transposer.queue_*} \
  "descriptor decode" {u_desc_intake.*} \
  "check-store macro registers" {u_decoder.u_check.g_macro*}]
dict for {title patterns} $banks {
  set gates {}
  foreach enable $enables {
    set gate [get_cells -of_objects $enable]
    set clocked [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] \
      -filter "direction == input"]
    set first [get_full_name [get_cells -of_objects [lindex $clocked 0]]]
    foreach pattern $patterns {
      if {[string match $pattern $first]} {
        lappend gates $enable
        break
      }
    }
  }
  if {[llength $gates] == 0} {
    error "enable_depth: no gate clocks $patterns"
  }
  puts "\n$title: [llength $gates] gates"
  report_enables "worst of $title" [find_timing_paths -to $gates -path_delay max -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
}

# COMBINE DATA
# Run 019's deepest data paths ran from the combiner's head pointer into the
# transposer's beat queue and the packed HARQ-out beat.
foreach pattern {u_transposer.queue_data* u_combiner.packed_data*} {
  set ends [find_timing_paths -to [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"] \
    -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  report_enables "worst data into $pattern" $ends
}
