# Synthesis maps to LVT alone, and timing repair later swaps critical
# cells to SLVT.
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 941.2
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS   = 4
