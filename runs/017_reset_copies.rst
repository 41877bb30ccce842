Copies of the core reset, port-register balance and HB hold cells (run 017)
==========================================================================

Run 017 built the RTL of commit 981a33e (the core reset leaves its
synchronizer from eleven equal registers) with the flow at 041c1a9 (run
016's grid and padding, the port-register balance of run 018 after the tree
and after setup repair, and the HB delay cells freed for hold repair), from
an empty build: synthesis and placement at 4 threads, the tree stage at 4,
routing at 8.

Function checks on the RTL
--------------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 520 s
   PASS  coverage     3 of 3 items passed, 549 s      (lines 97.99%, branches 96.61%)
   PASS  mutants      2 of 2 items passed, 1703 s     (26 of 30, 17 of 20; same seven survivors as run 016)
   PASS reset-x: no unknown control output; core_first 5126 clk and 660 pclk cycles,
     apb_first 3446 clk and 966 pclk cycles, 4 Icarus workarounds, 37 s
   FAIL  rtl          7 of 8 items passed, 1006 s
         fail pending/*: nothing fails under the pending row onaway_ldpc:rtl: remove the row
         note: not a full proof: 6 of 89144 compare points rest on 20000 random cycles

The ``rtl`` check ran on the synthesized netlist (``1_synth.odb``) through a
scratch copy of the configuration. Every compare item passed. It fails only
because the pending row, written for run 014's final netlist, has nothing
under it on this netlist. The row stays until a final netlist of the
current flow has been checked.

Tree stage
----------

=====================================  ==================  ==================
Figure                                 Run 016             Run 017
=====================================  ==================  ==================
Cells after synthesis                  125,011             125,031
Legalized HPWL                         1,121,462 um        1,134,292 um
Setup WNS before repair                -407.2 ps, 6,878    -403.3 ps, 2,411
Setup WNS after worst-path repair      -181.1 ps, 6,329    -134.2 ps, 1,365
Setup TNS after repair (endpoints)     -443.0 ns           -37.8 ns
Hold endpoints before repair           4,438               4,355
Hold cells inserted                    9,761 BUFx2         4,762 (HB cells)
Port registers from the mean, SS       not balanced        -20.0 to +26.6 ps
Tree stage time                        16 min (8 threads)  21.6 min (4)
=====================================  ==================  ==================

.. code-block:: text

   port_skew tree pass 0: mean 501.9 ps, 830 port registers from -23.9 to +56.9 ps, 78 early, 20 late
   port_skew tree pass 3: mean 501.8 ps, 830 port registers from -15.2 to +20.6 ps, 0 early, 0 late
   [INFO RSZ-0094] Found 2411 endpoints with setup violations.
       0* | ... | -403.316 |   -33620.1 |  -247635.4 |   2411 | icg_split_249/ENA
    final | ... | -134.203 |    -7460.9 |   -37801.9 |   1365 | icg_split_506/ENA
   port_skew setup pass 3: mean 484.4 ps, 830 port registers from -20.0 to +26.6 ps, 0 early, 15 late
   [INFO RSZ-0032] Inserted 4762 hold buffers.

The copies of the reset took the reset paths off the top of the list and
cut the failing endpoints after repair from 6,329 to 1,365. The worst path
is now a clock-gate enable again.

Global routing
--------------

No overflow, 28.26% of the resources, 1,849,696 um of wire and 1,469,700
vias.

Detailed routing
----------------

The first pass at 8 threads took 71 minutes and left 39,802 violations,
with the same mix as run 016 (peak 44.4 GB). The first repair iteration
then ran at about 13 minutes for each tenth of the die:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39802.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0   1517      0    174      0    276      0     61      0     21
   Metal Spacing      511    829      0    924      0   1016      0    853      0     71
   Recheck             40   7395      0   4591      0   1479      0    335      0     24
   Short                0   2177     75    405     10    611    186    683      5     96
   eolKeepOut           0  11247      0    704      0   1321      0    234      0     63
   [INFO DRT-0267] cpu time = 08:58:14, elapsed time = 01:10:59, memory = 41523.96 (MB), peak = 44414.85 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 39802 violations.
       elapsed time = 00:12:58, memory = 43308.68 (MB).
       Completing 20% with 30960 violations.
       elapsed time = 00:25:49, memory = 44885.93 (MB).
       Completing 30% with 29024 violations.
       elapsed time = 00:34:24, memory = 44927.73 (MB).

At that pace one repair iteration takes about two hours, and the count
fell by 27% over the first 30% of it. The route was stopped there, at
15:09, to leave the machine's memory to CI and the ECO trial: with the
router at 45 GB nothing else fits on the 47 GB machine, and no route of
this size can finish its repair within a working session at this speed.
The first pass's database is kept as the router's snapshot
(``drt_snapshots/drt_iter0.odb``).

ECO trial on the first pass
---------------------------

``flow/eco.tcl`` (at 735a7a3) was run on the first pass's database up to
its incremental route, through a scratch copy that stops there, since the
route of a database with 39,802 violations would be the whole repair
again. Figures are from extraction of the dirty route, so detours count:

.. code-block:: text

   eco before: setup WNS -114.9 ps, hold WNS -38.2 ps
   tns max -24975.6
   port_skew eco pass 8: mean 461.0 ps, 830 port registers from -19.9 to +31.3 ps, 0 early, 12 late
   slvt_swap: 2842 cells to SLVT, SLVT now 5290 of 151930 cells (3.48%)
   eco slvt: setup WNS -87.3 ps, hold WNS -38.2 ps
   tns max -2185.6
    final | ... | -36.994 |     -889.9 |     -487.4 |     26 | icg_split_264/ENA
   [INFO RSZ-0032] Inserted 801 hold buffers.
   eco shift: hold WNS 5.3 ps
   eco capture: hold WNS 5.0 ps
   eco: 135864 unchanged cells locked for legalization
   eco: 1704 nets with new or moved pins lose their wires

=================================  ==================  ==================
Step                               Setup WNS, TNS      Failing endpoints
=================================  ==================  ==================
Extracted first pass               -114.9 ps, -25.0 ns not counted
After the SLVT swap                -87.3 ps, -2.19 ns  88
After worst-path repair            -37.0 ps, -0.49 ns  26
=================================  ==================  ==================

Hold reached the 5 ps margin in func, shift and capture with 801 cells.
The worst remaining miss is a clock-gate enable (``icg_split_264``); the
others were not listed. The port-register balance
left 12 registers of one leaf 31 ps late, which its retap could not move.
The incremental route, the fill and the extraction after it were not run.

Wire models against extraction
------------------------------

``scripts/wire_correlation.tcl`` timed run 017's first-pass database at SS
with placement estimates and with the ECO trial's extraction
(``5_eco_before.spef``), over all 29,279 register clock pins:

.. code-block:: text

   correlation platform   clock arrival min  284.4 mean  570.5 max  698.3 ps  setup WNS  -139.3 TNS  -52789  hold WNS  -63.8
   correlation clock-M4   clock arrival min  269.5 mean  535.1 max  618.3 ps  setup WNS  -139.7 TNS  -39608  hold WNS    5.3
   correlation clock-M5   clock arrival min  258.5 mean  515.3 max  592.6 ps  setup WNS  -133.8 TNS  -37604  hold WNS    6.2
   correlation clock-M6   clock arrival min  249.9 mean  498.3 max  566.0 ps  setup WNS  -134.7 TNS  -40305  hold WNS    0.1
   correlation extracted  clock arrival min  236.9 mean  492.7 max  568.0 ps  setup WNS  -114.9 TNS  -25001  hold WNS  -33.0

The same script on run 014's final database (first-pass route) gave mean
arrivals of 584.0 ps (platform), 549.7 (M4), 529.3 (M5), 512.8 (M6) and
507.1 ps extracted. On both databases the M6 values come within 6 ps of the
extracted mean, and the tree stage's M5 values lie 22 ps late. The tree
stage and the clock report now take clock wires as M6; no tree has been
built with it yet. The estimates read setup about 20 ps worse than
extraction and hold about 35 ps better, so hold misses appear only once the
route is extracted, which the ECO's hold repair is there to mend. Both
routes are first passes, whose detours count in the extraction.

Global-route layer trial
------------------------

Most of the first pass's violations lie on M2 (about 23,000 of 39,802) and
M3 (about 6,800). From run 017's tree database we routed once more with
less of both offered to the global router (M2 0.75 in place of 0.60, M3
0.55 in place of 0.45, through a scratch copy of ``flow/pre_grt.tcl``).
Global routing moved 30% of the M2 demand and 11% of the M3 demand up,
with no overflow, 1,855,384 um of wire and 1,574,928 vias (7% more). The
first pass of detailed routing was stopped at 60%:

=========  =============================  =============================
Progress   Run 017 (M2 0.60, M3 0.45)     Trial (M2 0.75, M3 0.55)
=========  =============================  =============================
30%        8,943 at 11:15                 8,600 at 10:32
50%        14,555 at 21:33                13,371 at 22:19
60%        15,829 at 31:36                14,281 at 33:21
=========  =============================  =============================

The trial gives about 10% fewer violations at the same speed, which does
not change the route's outlook, so the flow keeps its settings.

Not done
--------

- No route finished, so the ECO's own route, the final stage, the views
  and the sign-off run were not run on this layout.
- The static IR drop of the 21.6 um straps has not been measured. The
  sign-off command's ``power`` and ``ir`` checks were run on the first
  pass's database through a scratch copy of the configuration. Power
  passed (105.14 mW, against 105.7 mW for run 014's final layout), but
  ``ir`` stopped with an error: 4,863 cells inserted after the floorplan
  (repair buffers, the port balance's buffers, hold cells) have no supply
  connection in the router's database, since the supplies are connected
  again only at the ECO's and the final stage's ``global_connect``. It
  has to be read from a final database.
