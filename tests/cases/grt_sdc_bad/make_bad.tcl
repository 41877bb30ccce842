set out $::env(CHECK_OUT)
set lib $::env(PLATFORM_LIB)
read_liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
set cases [file dirname [file dirname [info script]]]
read_verilog $cases/pin_uncertainty/two_regs.v
link_design two_regs
read_sdc $cases/pin_uncertainty/two_regs.sdc
source $::env(PROJECT_DIR)/flow/grt_procs.tcl

# A margin left on one capture pin, as run 021's stage left about 31,000
set_hold_margins {register 15} $out/grt_sdc_bad.sdc
unset_clock_uncertainty -setup -hold [get_pins capture/CLK]
exit [expr {![check_stage_sdc $out/grt_sdc_bad.sdc]}]
