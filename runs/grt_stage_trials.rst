Global-route repair: margins, modes and design rules
=====================================================

The next chain's global-route stage (``flow/post_grt_next.tcl``, with its
procedures in ``flow/grt_procs.tcl``) repairs the block with global-route parasitics so
that the detailed route starts with timing met. A review of run 021's stage
found that its hold margins removed the setup uncertainty of about 31,000
capture pins, that setup repair stopped 24 ps short of its margin, that the
hold repair could take the setup margin back, and that shift and capture
were never timed from their own constraints. This note covers the changes
and the trials behind them. The chain in use keeps ``flow/post_grt.tcl``
and ``flow/route.mk`` unchanged, so that run 021's global route stays
current, and ``make -f flow/grt_checks.mk`` passes the new script and its
settings (slew margin 20%, capacitance margin 10%, cell cap 5%, three
rounds) on the command line. The next chain moves them into the stage.
Only the first steps ran on the full design (the trial below).

The stage
---------

The stage now runs these steps, each in func unless a mode is named:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Limit
   * - Design rules
     - ``repair_design``
     - slew and capacitance to 80% and 90% of their limits
   * - Setup
     - ``repair_timing -setup``
     - 35 ps margin
   * - Hold, func, shift, capture
     - ``repair_timing -hold -setup_margin 0``
     - class margins, setup down to 0 ps
   * - Setup margin
     - ``repair_timing -setup -sequence vt_swap``
     - 35 ps, LVT to SLVT swaps only
   * - Hold after the swap, three modes
     - ``repair_timing -hold -setup_margin 35``
     - class margins, setup margin kept
   * - Legalization
     - ``detailed_placement``, incremental global route
     -
   * - Check, three modes
     - every endpoint against its margin
     - the stage fails on any miss

The swap, the hold repair and the legalization repeat up to
``GRT_REPAIR_ROUNDS`` (3) times while the check finds misses and each
round changes them. One cap
(``GRT_CELL_PERCENT``, 5% of the instances at the start) covers every cell
that the stage adds. Each hold repair gets what is left of it as its
``-max_buffer_percent``, and it is not run with fewer than 100 cells left,
because ``repair_timing`` never allows fewer than 100. On a failure the
stage writes ``5_1_grt-failed.odb`` and stops.

The log gives the instance count and the SLVT count at the start, after
setup, after each swap and at the end, the slew and capacitance misses
before and after the design repair, the endpoints still below 35 ps after
setup, and for each swap pass the hold slack lost at the outputs of the
swapped cells.

Hold margins as clock uncertainty
---------------------------------

In OpenSTA an uncertainty set on a pin replaces the clock's values there,
and a pin given only ``-hold`` has no setup value at all. Run 021's stage
set ``-hold 15`` (20 on SRAM pins) on the capture clock pins and cleared
them with ``-hold 0``, so those pins kept 0 ps of setup and 0 ps of hold
uncertainty, against the SDC's 28 ps and 8 ps. ORFS writes
``5_1_grt.sdc`` from the same session right after the hook, so the route
and the ECO read those values too. The ``5_1_grt.sdc`` of run 021 built again holds
``set_clock_uncertainty -hold 0.0000`` on 32,168 pins and no setup value
on any of them. Its stage reported setup +0.2 ps at the end with those
pins at 0 ps, so their endpoints may lose up to 28 ps against the SDC's
uncertainty. That was not timed.

``tests/cases/pin_uncertainty`` shows it in ``sta`` on two registers with
the ASAP7 SS Liberty (``make -f flow/grt_checks.mk grt-uncertainty``):

=========================================  ==============  =============
Pin value on the capture clock pin         Setup required  Hold required
=========================================  ==============  =============
``-hold 23`` alone                         +28.0 ps        +15.0 ps
``-hold 0``                                +28.0 ps        -8.0 ps
``unset_clock_uncertainty -setup -hold``   0.0 ps          0.0 ps
Stage's margin (setup 28, hold 8 + 15)     0.0 ps          +15.0 ps
After the stage clears it                  0.0 ps          0.0 ps
=========================================  ==============  =============

The stage now reads the clocks' setup and hold values from the SDC as the
session holds it (through ``write_sdc``), sets both on every pin of a
class, and removes them with ``unset_clock_uncertainty``. Before ORFS
writes its SDC the stage writes one of its own and fails if any pin or
port carries an uncertainty. ``make -f flow/grt_checks.mk grt-sdc-bad``
plants one leftover pin value and expects
``FAIL grt_sdc: clock uncertainty on 1 pin, first launch[0]/CLK``.

Setup repair in run 021 built again
-----------------------

The running chain's global-route log (run 021 built again, whose stage repeats run
021's figures: 854 endpoints, +10.9 ps, 1,121 cells resized, 116 buffers,
15 clones) shows why setup stopped short of 35 ps:

- The first phase of ``repair_timing`` (marked ``*`` in its table) ran to
  iteration 1,300 although ``-max_iterations`` was 600. A bound of 40 on
  the small block below ran to 59 in the same way, so the bound does not
  end that phase in this OpenROAD.
- WNS reached -2.9 ps and TNS -4.0 ps at iteration 1,042, and neither
  moved in the 258 iterations up to 1,300, while 27 more cells were
  resized and 5 buffers added. The phase then ended. OpenROAD names the
  cause only in debug output, so we read it as its rule that stops the
  repair after two intervals without TNS progress, not as the bound.
- The last-gasp phase and the swap of critical cells to SLVT then took
  WNS to +10.9 ps (608 more cells resized, 950 Vt swaps in all) and left
  9 endpoints below 35 ps. On the small block the last-gasp phase exits
  as soon as TNS counted against 0 ps is zero (``TNS is 0.0, exiting`` at
  a WNS of 29.7 ps), so neither late phase works towards the margin.
- The worst endpoint was ``u_combiner.staged[91]_reg/D`` in 712 of the 971
  progress rows (from iteration 310 to the end, -19.3 ps to -2.9 ps),
  ``u_decoder.u_check.g_macro[4].macro.wd_q[33]_reg/D`` in 195 (-9.7 ps,
  iterations 868 to 1,041) and ``icg_split_858/ENA`` in 45 (-19.8 ps,
  iterations 129 to 290). At the end it was ``u_combiner.tp_valid_reg/D``
  at +10.9 ps.

The new stage lists the endpoints still below the margin after setup
repair, and its SLVT-only pass and the later rounds work against 35 ps.

Test modes
----------

Shift and capture were timed on the func constraints with their case
analysis changed, so the func exceptions stayed: the resets kept
``set_false_path -hold`` and their hold in the test modes, where the SDC
gives them a 0 ps minimum input delay, was never timed. The stage now
reads each mode's own SDC.

OpenSTA 3.1.0 in OpenROAD 26Q2 has ``read_sdc -mode``, ``set_mode`` and
``define_scene -mode``, but the three modes cannot be held at once in
this flow:

- ``set_mode`` and ``read_sdc -mode`` switch the command mode only when
  they create the mode. A later ``set_mode func`` leaves commands going to
  the mode created last, so the flow's own commands (propagated clocks,
  margins, the shift-mode SE pins) could not reach func again.
- The sign-off SDC helper refuses a second mode's input delays on ports
  whose delays it has already referenced (``desc_tvalid already has an
  input delay with a reference pin``).
- With the helper's record cleared by hand, six scenes (three modes, two
  corners) loaded and ``repair_timing -hold`` repaired the shift-only
  reset miss, so it works over all scenes. The per-scene reports were not
  consistent, though (func at SS read a worst setup slack of +738.5 ps
  against a worst of -53.7 ps over all scenes). ``estimate_parasitics
  -global_routing`` crashed when the layer RC was set before the scenes
  were defined.

The stage therefore keeps one mode at a time (``read_mode``). It removes
the exceptions on ports (``unset_path_exceptions -from [all_inputs]`` and
``-to [all_outputs]``), which exist in func only, reads the mode's SDC,
propagates the clocks, and in shift holds the registers' SE pins at 1 in
place of ``scan_en``, as before. ``make -f flow/grt_checks.mk
grt-mini-modes`` compares the SDC that each mode writes after the others
with the SDC it writes when read alone: they are the same for all three.

Small block
-----------

``tests/cases/grt_mini`` is a block of about 1,300 instances with the
ports, clocks, reset synchronizers, scan chains and one clock gate of
onaway_ldpc, so the project's SDC reads unchanged. It has no SRAM, and its
``scan_en`` is not buffered, which leaves 187 slew misses on SE pins under
case analysis that ``repair_design`` does not touch. ORFS builds it to the
tree in about 5 minutes, and the stage takes under 2 minutes at 650 MB. Its cell cap is 20%, since 5% is below the 100 cells that one
hold repair call is given.

Both stages ran on the same tree database:

==============================================  ===============  ===============
Result                                          Run 021's stage  This stage
==============================================  ===============  ===============
Pins with their own uncertainty in the SDC      192              0
Reset hold paths timed in shift and capture     0                2 (-32.4 and
                                                                 -32.7 ps before
                                                                 repair)
Setup WNS at the end, func                      +62.7 ps [1]_    +35.2 ps
Hold WNS at the end                             +15.3 ps         +15.2 ps
Endpoints below their margins at the end        not checked      0 (round 2)
Cells added                                     103              156
SLVT cells                                      not counted      149 to 190
==============================================  ===============  ===============

.. [1] With the setup uncertainty of the 192 capture pins at 0 ps.

In round 1, legalization took one endpoint to 34.7 ps of setup and one to
-0.5 ps of hold against its margin; round 2 swapped one cell and added one
hold buffer, and every margin held. The setup pass swapped 37 cells to
SLVT, and the hold slack at the outputs of the 18 of them that were timed
before the pass fell by 4.8 ps on average and 15.9 ps at most. These
figures include the other resizes on the same paths.

A deeper variant of the block (its multiplier at 8 by 8 in place of 6 by
6) ended 13 endpoints below the setup margin, the worst at -4.7 ps. With three
rounds the last two swapped 2 cells and none and changed nothing, so the
stage now stops once a round leaves the same misses as the one before. It
then stopped after round 2 and failed with ``5_1_grt-failed.odb``
written.

Commands
--------

::

   make -f flow/grt_checks.mk grt-uncertainty grt-sdc-bad
   make -f flow/grt_checks.mk grt-mini grt-mini-modes MINI_THREADS=2

The stage alone on a full tree database, in its own build under
``build/grt_trial`` (about 6 GB at 8 threads, so not beside the router):

::

   make -f flow/grt_checks.mk grt-trial TRIAL_SRC=<folder with 4_cts.odb and 4_cts.sdc> TRIAL_THREADS=8

Trial on run 021's tree database
--------------------------------

``make -f flow/grt_checks.mk grt-trial`` ran the stage from a copy of the
tree database of run 021 built again (``TRIAL_THREADS=8``), in a build
folder of its own, from 16:45 UTC, beside the project's CI run for half an
hour. It was stopped at 18:10 in its first hold repair, so the figures
below are the stage's first steps only:

.. code-block:: text

   eco grt: setup WNS -136.1 ps, hold WNS -26.1 ps
   post_grt: 157948 instances, 2716 SLVT, the stage may add 7897 cells (5%)
   post_grt: before the design repair 5 slew and 0 capacitance misses
   post_grt: design repair in 433 s, 330 cells added, after it 0 slew and 0 capacitance misses
   post_grt setup: 701 LVT to SLVT swaps, 236 other changes; hold at the swapped
     outputs lost 7.04 ps on average, 41.86 ps at most (388 cells timed)
   post_grt setup: 1210 s, 9 endpoints below 35 ps, 3504 SLVT cells
   post_grt setup:     10.9 ps  u_combiner.tp_valid_reg/D
   post_grt setup:     28.5 ps  icg_split_2036/ENA
   ...
   post_grt setup:     34.4 ps  icg_split_1543/ENA
   post_grt hold func: hold repair with 7434 cells left (4.693%)
   [INFO RSZ-0046] Found 6316 endpoints with hold violations.
   0 | ... | -41.143 | -43905.703 | u_decoder.u_posterior.queue_data[0][78]_reg/SI

- Global-route parasitics see only 5 slew misses where run 021's
  extraction saw 169, so the margins must come from the comparison with
  extraction, not from the misses at the global route. The repair took
  7 min 13 s and 330 cells.
- Setup repair ends where run 021's did (+10.9 ps at
  ``u_combiner.tp_valid_reg/D``), with eight clock-gate enables and one
  check-store register between 28 and 35 ps. SLVT rose from 2,716 to
  3,504 cells (2.2%). The hold figure at the swapped outputs is pin
  slack across corners, not the FF cost of the swap alone.
- With the SDC's uncertainty kept on the capture pins, 6,316 endpoints
  miss the hold margins at -41.1 ps worst, against 2,185 at -33.1 ps in
  run 021's stage, where the pins had lost the SDC's 8 ps. The first hold
  repair printed no iteration in 50 minutes on this machine, so the
  stage's time on the full design is not known.

Not done
--------

- The stage has run on the full design only to its first hold repair
  (above). Its run time there is not known: each mode change times the
  design again, and a round reads up to six modes.
- The slew and capacitance margins (20% and 10%) are proposed, not
  measured against extraction. With them the design repair cleared the
  5 misses seen at the global route; whether that covers run 021's 169
  extracted misses is not known.
- The hold cost per swap was read on 18 cells of the small block only,
  not at the FF corner alone, and not against the 1.6 to 2.0 ps expected.
- Whether the reference pins of the port budgets in shift, where the
  clock gates' SE pins are held at 1 while the SDC is read, match those
  that sign-off takes was not checked.
- ``flow/grt_checks.mk`` is not included by the project's Makefile.
