#!/usr/bin/env python3
# Writes a short activity file in the simulator's SAIF layout whose line 15
# (desc_tready) has no toggle count, which the activity reader must refuse.
import sys

LINES = """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(PROGRAM_NAME "Verilator")
(DIVIDER / )
(TIMESCALE 1ns)
(DURATION 60)
 (INSTANCE workload_window
  (INSTANCE bench
   (INSTANCE dut
    (NET
     (clk (T0 30) (T1 25) (TZ 0) (TX 0) (TB 0) (TC 100))
     (desc_tvalid (T0 40) (T1 10) (TZ 0) (TX 0) (TB 0) (TC 4))
     (desc_tready (T0 45) (T1 5) (TZ 0) (TX 0) (TB 0))
    )
   )
  )
 )
)
"""

with open(sys.argv[1], "w") as out:
    out.write("// Planted bad case written by tests/cases/power_bad/make_saif.py\n")
    out.write(LINES)
