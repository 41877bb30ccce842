Detailed routing of run 013, final stage and sign-off
=====================================================

Run 013's global-route database (flow at 60d20ae, RTL c4f14ec) taken on
through detailed routing, fill, the final stage and the sign-off run, on
the 15-core, 47 GB machine with a 32 GB swap file.

First attempt: every iteration
------------------------------

Detailed routing at 14 threads with the iteration limit at 20:

.. code-block:: text

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 02:30:39, elapsed time = 00:11:28, memory = 2273.49 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:35, memory = 23592.85 (MB).
       Completing 50% with 27035 violations.
       elapsed time = 00:28:21, memory = 38272.49 (MB).
       Completing 100% with 46301 violations.
       elapsed time = 01:35:57, memory = 45001.92 (MB).
   [INFO DRT-0199]   Number of violations = 64030.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    770      0   1039      0     49      0     25      0
   EOL                  0   3171      0    694      0    377      0     65      0      6      0      1
   Metal Spacing      547   1504      0   4696      0   1221      0    859      0     38      0      6
   Recheck             43   9083      0   6059      0   1973      0    507      0     54      0     10
   Short                0   5883    278   1529     47    789    143    676      8     89      3     10
   eolKeepOut           0  17211      0   2500      0   1719      0    324      0     21      0      3
   [INFO DRT-0267] cpu time = 21:20:11, elapsed time = 01:36:08, memory = 43671.71 (MB), peak = 47778.75 (MB)
   Total wire length = 1540707 um.
   Total number of vias = 1818390.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 64030 violations.
       elapsed time = 00:20:50, memory = 46771.14 (MB).

The first pass took 96 minutes, and the machine went into swap near its
end (peak 47.8 GB). The first repair iteration, which reroutes every
worker that holds a violation, was on course for about three and a half
hours, and the later iterations could not have finished within the working
session either. The run was stopped there. The router's gcell grid is
625 by 449 (0.57 um), so each iteration works through about 5,700 workers;
150,484 signal nets, none with more than 155 pins, so no single net
explains the time. The violations are mostly M2 end-of-line keep-out,
recheck and shorts, the usual pattern of a first pass on this kit; at
135,716 cells against the plan's 50,000 the route is simply large.

Second attempt: first pass only
-------------------------------

``DETAILED_ROUTE_END_ITERATION`` is now 0 (``flow/route.mk``), so the
route stage ends after the first pass and writes its dirty result, which
the final stage and the sign-off run take as it is. This is the first full
pass the plan asks for, not a routed layout that can be signed off.

The second attempt repeated the first pass exactly: 64,030 violations,
1,540,707 um of wire and 1,818,390 vias, in 1 h 46 min of routing (the
swap file was in use again near the end), with pin access before it. Fill,
the final stage (extraction, the flow's drop report, 945 s) and the GDS
merge followed in 17 minutes.

The router's report lists at most 10,000 violations of a kind, so it holds
44,523 of them. Counted in 20 um bins by ``runs/014_drc_bins.py``, they
spread over the whole logic area at 300 to 800 a bin, with nothing over
the macros or in the keep-out; no channel or macro edge stands out:

.. code-block:: text

   by layer: M2 24149, M3 11351, M4 3947, M5 1945, V4 1182, V3 817, M1 575, V2 278, ...
   densest 20 um bins (x0, y0): (80, 20) 807, (140, 140) 744, (160, 140) 692, (120, 160) 689

Cells in the final database (the flow's cell type report): 164,544 placed
instances besides fill and the macros, of them 12,942 taps, 29,225
registers, 19,809 repair buffers, 5,740 clock buffers and 1,011 clock
gates.

The flow's own drop report (its default feed, not the plan's source points)
gave 3.79% on VDD and 2.11% on VSS at the slow corner, 0.225 W.

Hand-off views
--------------

``make views`` on the final database wrote all seven views: the slow
session (with extraction of 150,476 nets) took 463 s, the fast one 291 s.
They are views of a dirty layout and are not for hand-off.

Sign-off groups
---------------

``signoff run --only timing,layout`` and ``--only decks,logic`` ran side
by side (``--record``, their own ``--out``). The function groups were not
run on this layout; the RTL and bench are those of the last function run.

LVS, traced from the GDS's metal (the kit has no LVS deck), found the
route's shorts:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 996 s
         fail shorts: 4266 shorts: _118524_ to pclk, _031525_ to dec_tdata[44], VDD to VSS to _000611_ to _000776_, ...

Worst paths read from the timing check's reports (extracted from the
dirty route, whose detours and shorts load the nets):

.. code-block:: text

   func SS setup  -219.1 ps  u_transposer.q_pick[0]_reg -> u_transposer.ext_wr_data[52]_reg
   func SS setup  -210.7 ps  u_core_reset.rst_reg -> icg_split_685 (clock gating check)
   func SS setup  -200.3 ps  u_decoder.u_posterior.c_sel_reg -> u_decoder.u_rotate.stage1[64]_reg
   func SS hold   -127.5 ps  u_transposer.fill_buf[2][673]_reg -> u_decoder.u_posterior.capture[2][218]_reg
   func FF hold   -139.5 ps
   capture SS setup +223.4 ps, shift FF setup +531.9 ps; hold -127.5 / -139.5 ps in both test modes

The timing and layout group's verdicts that had come in when the session
ended:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 157 s
   PASS  grid         7 of 7 items passed, 363 s
   PASS  macros       15 of 15 items passed, 1671 s
   PASS  parasitics   3 of 3 items passed, 2161 s
   FAIL  electrical   0 of 19 items passed, 2162 s
         fail slew/func/SS: 2382 pins over; worst icg_split_634/SE 3.665 ns (at most 0.32), icg_split_633/SE 3.665 ns (at most 0.32)
         fail capacitance/func/SS: 14 pins over; worst u_decoder.g_lane[14].u_lane.signs[18]_reg/QN 55.55 fF (at most 46.08)
   PASS  corners      14 of 14 items passed, 2175 s
   FAIL  slack        44 of 54 items passed, 2176 s
         fail setup/func/SS: -0.21908 ns (at least 0), u_transposer.q_pick[0]_reg/QN to u_transposer.ext_wr_data[52]_reg/D; 1091 of 60429 endpoints miss, by 52.62 ns in all
         fail hold/func/FF: -0.13948 ns (at least 0), u_transposer.fill_buf[2][673]_reg/QN to u_decoder.u_posterior.capture[2][218]_reg/SI; 1194 of 60443 endpoints miss, by 14.57 ns in all

and of the deck and logic group:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  crossings    10 of 10 items passed, 332 s
   FAIL  lvs          6 of 7 items passed, 996 s
   FAIL  rtl          5 of 6 items passed, 2611 s
         fail registers: 6196 of 26508 registers' next states differ from the RTL: u_combiner.aligner_want[0], ...
         note: 2754 registers of the RTL have no partner: u_combiner.read_slot[4][2], ..., u_transposer.fill_buf[23][127] and 2749 more
         note: 2725 registers of the final netlist have no partner: _142987_, _142988_, ... and 2720 more

``power`` passed as well (4 of 4 items, 2,235 s; activity from the bench's
workload without cell delays). Both runs were stopped at 02:25, 62 minutes
after they started, to end the session: the ``routing``, ``ir``,
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks of the first
and ``drc`` of the second had not reported, and neither run wrote its
report or its figures to ``runs/signoff.csv``.

The ``rtl`` failure is new: no earlier run reached a final netlist. The
final netlist is proved equal to the synthesized one (``equiv`` passes),
and about 2,700 registers on each side found no partner, so the matching
of registers from the RTL to synthesis is the first suspect; it has not
been examined.

Setup in the capture and shift modes passes; hold fails in all three
modes, on the same scan-in path.

The slew failure is a flow fault, not a routing one: ``flow/pre_cts.tcl``
buffers the scan-enable net (``flow/scan_enable.tcl``) before it splits
the clock gates (``flow/icg_split.tcl``), and each split copy joins its
original's SE net with no repair after. In the final database 167 nets
feed clock-gate SE pins; the largest, net23936 (which drives
icg_split_633 and 634), has 112 pins, 99 of them clock gates, and the
next ones 33, 32, 32 and 30 gates (``runs/014_se_nets.tcl``). Splitting first is the fix;
it changes the tree stage and has not been run.
