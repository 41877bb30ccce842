set out $::env(CHECK_OUT)
set lib $::env(PLATFORM_LIB)
read_liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
set here [file dirname [info script]]
read_verilog $here/two_regs.v
link_design two_regs
read_sdc $here/two_regs.sdc
source $::env(PROJECT_DIR)/flow/grt_procs.tcl

# Required times at the capture register, in ps
proc required {side} {
  set end [lindex [find_timing_paths -to capture/D -path_delay $side] 0]
  return [expr {[$end data_required_time] * 1e12}]
}

set failed 0
proc expect {name value wanted} {
  if {abs($value - $wanted) < 0.05} {
    puts [format "PASS pin_uncertainty: %s moves by %.1f ps" $name $value]
  } else {
    puts [format "FAIL pin_uncertainty: %s moves by %.1f ps, not %.1f ps" $name $value $wanted]
    set ::failed 1
  }
}

set setup_sdc [required max]
set hold_sdc [required min]
lassign [sdc_clock_uncertainty $out/two_regs_written.sdc] setup hold
puts [format "pin_uncertainty: the SDC gives %.1f ps setup and %.1f ps hold" $setup $hold]

# A hold value alone on the pin drops the clock's setup value
set_clock_uncertainty -hold [expr {$hold + 15}] [get_pins capture/CLK]
expect "setup required with a hold-only pin value" [expr {[required max] - $setup_sdc}] $setup
expect "hold required with a hold-only pin value" [expr {[required min] - $hold_sdc}] 15

set_clock_uncertainty -hold 0 [get_pins capture/CLK]
expect "setup required after -hold 0" [expr {[required max] - $setup_sdc}] $setup
expect "hold required after -hold 0" [expr {[required min] - $hold_sdc}] [expr {-$hold}]

unset_clock_uncertainty -setup -hold [get_pins capture/CLK]
expect "setup required after unset" [expr {[required max] - $setup_sdc}] 0
expect "hold required after unset" [expr {[required min] - $hold_sdc}] 0

# The stage's procedures set both values and remove them again
set_hold_margins {register 15} $out/two_regs_written.sdc
expect "setup required with the stage's margin" [expr {[required max] - $setup_sdc}] 0
expect "hold required with the stage's margin" [expr {[required min] - $hold_sdc}] 15
clear_hold_margins
expect "setup required after the stage clears" [expr {[required max] - $setup_sdc}] 0
expect "hold required after the stage clears" [expr {[required min] - $hold_sdc}] 0
if {![check_stage_sdc $out/two_regs_written.sdc]} {
  set failed 1
}
exit $failed
