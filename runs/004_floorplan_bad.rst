Floorplan check on a bad input
==============================

``make check-floorplan-bad`` plants three faults in a copy of the placed
database of run 003 (``tests/cases/floorplan_bad/make_bad.tcl``) and runs
``scripts/check_floorplan.tcl`` on it: a HARQ-out pin moved to the north
edge on M5, a check-store macro turned from R0 to MY so that its pins face
away from its channel, and a cell moved into the keep-out. The check failed
on all three, and the target passes only when it does:

.. code-block:: text

   FAIL keepout: 1 instances in the north-east keep-out _133063_
   FAIL pins: harq_out_t*: 131 ports on the east edge on M4 or M6 {harq_out_tdata[0] on M5 at 178.19 255.46}
   FAIL macros: u_decoder.u_check.g_macro\[0\].macro.macro (MY) faces no macro across its pin channel
   FAIL macros: u_decoder.u_check.g_macro\[1\].macro.macro (MY) faces no macro across its pin channel

On the unchanged database of run 003 every item passed, with 54.9%
utilization against the target of 53%, an aspect of 1.39 and one SLVT cell.
