source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# MEMORIES
# Arrays such as the transposer's fill buffer read as memories. Left to the
# coarse pass, memory_share widens them, and the flops come out named after
# the first word with a running bit index (fill_buf[0][1000]), so the
# register matching against the RTL loses them. Mapped here without
# widening, each word keeps its RTL name (fill_buf[7][104]).
yosys proc
yosys memory -nowiden

# COARSE SYNTHESIS
# Hierarchy is kept until after mapping so that the unit report counts
# real cells for each module.
synth -top $::env(DESIGN_NAME) -run :fine

# FINE SYNTHESIS
synth -top $::env(DESIGN_NAME) -run fine:check {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# clockgate only takes the fine-grained flops. SE is tied low here and moved
# onto scan_en by the scan swap after floorplan.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOP NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOPS
# DFFHQx4 has no scan twin, so it stays in DONT_USE_CELLS and every flop
# maps to DFFHQN, which the scan swap turns into SDFH.
set lvt_only [concat $lib_dont_use_args -dont_use *_ASAP7_75t_SL]
dfflibmap {*}$lib_args {*}$lvt_only
opt

# LOGIC
setundef -zero
abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# UNIT REPORT
tee -o $::env(REPORTS_DIR)/synth_units.txt stat -top $::env(DESIGN_NAME) {*}$lib_args

# FLATTEN
flatten
opt_clean -purge
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
