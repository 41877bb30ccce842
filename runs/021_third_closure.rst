Third closure attempt: the chain from an empty build (run 021)
==============================================================

Run 021 builds the RTL of f915b32 (the early clock-gate enables of
``runs/020_enable_depth.rst``) with the flow of 6f12e8a: the macro gap,
RVT read and barred, timing repair after global routing with margins by
class, and shift-mode hold on the registers' SE pins. The chain started
from an empty stamp set (the RTL and ``DONT_USE`` changed, so every stage
ran again) with ``make grt NUM_CORES=8`` and then ``make route`` at 14
router threads, with nothing heavy beside the router.

Stage times
-----------

==========================  ===========  ==========  ============
Stage                       Time         Threads     Peak memory
==========================  ===========  ==========  ============
Synthesis                   3 min 55 s   1           1.0 GB
Floorplan                   1 min 37 s   8           1.4 GB
Placement                   12 min       8           2.0 GB
Tree and its repairs        14 min 38 s  8           3.1 GB
Global route and repair     47 min 5 s   8           5.6 GB
==========================  ===========  ==========  ============

Synthesis gave 124,365 cells (44,501 um²) and 329 clock gates, which the
tree stage split into 2,410 more copies.

Tree stage
----------

The three enable groups that failed in run 019 are gone from the list,
but the next ones take their place. Setup read -521.7 ps before repair
(run 019: -407.5 ps) and -72.6 ps after the worst-path repair, with 3,386
hold buffers at the 5 ps margin. ``make enable-report`` on the stage's
database:

.. code-block:: text

   -72.6  u_apb_regs.u_apb_state.q[3]_reg  icg_split_1858  474.9  365.2  109.7  148.1  -59.2  2
   -63.8  desc_tvalid                      icg_split_1862  471.4  327.1  144.3   45.9  -51.7  6
   -56.0  u_transposer.ext_wr_valid_reg    _175498_        481.6  337.0  144.6   49.4  -45.7  4
   -54.7  out_full_reg                     icg_split_659   472.1  336.8  135.3   80.5  -53.2  8
   enable_report: 50 paths, gates clocked 139.9 ps before their launch registers on average

Of the 50 worst, 22 start at ``out_full_reg`` (the output FIFO's fill
flag, which raises the stall), 21 at the check store's
``ext_wr_ready_reg``, and the rest at the APB state, the descriptor
port's valid input, and two write-valid flags. The lead fell from 179.0
to 139.9 ps on average. The target after the tree (no failing enable,
setup better than -20 ps) is not met.

Global route and repair
-----------------------

The global route used 27.14% of the resources with no overflow, and
1,795,928 um of wire. With global-route parasitics the database read
setup -136.1 ps and hold -26.1 ps. ``flow/post_grt.tcl`` then:

- repaired setup over all 854 endpoints under the 35 ps margin to
  +10.9 ps (1,121 cells resized, 116 buffers, 15 clones);
- balanced the port registers again (15 buffers, -20.0 to +22.8 ps);
- repaired hold under the class margins with 1,692 delay cells in func,
  2 in shift and none in capture;
- ended at setup +0.2 ps and hold +14.9 ps in func, shift and capture,
  with every port register inside its window and 2,259 cells added, in
  41 minutes.

Hold repair may not break setup, so it used the setup margin: the
database enters the route with setup met at the global route's estimate
but without the 35 ps that the route is expected to take.

Detailed route
--------------

The route stage ran its own schedule at 14 threads under jemalloc, alone
on the machine (``5_route_passes.txt``):

.. code-block:: text

   setup: 41 s, 3.8 GB, peak 5.1 GB, 14 threads
   pass  0: {7 0 3 8 0 8 0.95 1 1} 40545 violations, 2573 s, 5.3 GB, peak 43.4 GB
   pass  1: {7 0 8 8 32 16 0.95 0 0} 11836 violations, 4560 s, 7.8 GB, peak 43.9 GB
   pass  2: {7 -1 8 8 32 16 0.95 0 0} 207 violations, 2648 s, 7.0 GB, peak 43.9 GB
   pass  3: {7 -2 8 8 32 16 0.95 0 0} 6 violations, 209 s, 5.1 GB, peak 43.9 GB
   pass  4: {7 -3 8 8 32 16 0.95 0 0} 2 violations, 13 s, 5.0 GB, peak 43.9 GB
   pass 31: {3 -1 8 8 32 400 0.95 1 0} 2 violations, 40 s, 5.3 GB, peak 43.9 GB

The stage took 3 h 10 min from its start to the filled database (run 019:
2 h 38 min), with 1,500,779 um of wire and 1,622,155 vias. Passes 1 and 2
took 76 and 44 minutes against 65 and 40 in run 019. The 2,259 cells of
the repair after global routing came on top of run 019's count.

The macro gap cleared both of run 019's markers. The two left are new:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:icg_split_net_1178 net:VSS
     bbox = (162.7590, 25.9290) - (162.7890, 25.9560) on Layer M2
   violation type: Metal Spacing
     srcs: net:icg_split_net_1306 net:VDD
     bbox = (241.0590, 17.0190) - (241.0850, 17.0460) on Layer M2

Both are M2 spacing between the output net of a clock-gate copy, which
carries the tree's non-default rule, and the supply rail beside it, in
the south channel. Passes 4 to 31 did not move them. The cause is not
yet read from the layout.

Extracted timing
----------------

The ECO stage extracted the filled route (OpenRCX, the platform's rules)
and timed it with the SPEF read for each corner, before any swap:

.. code-block:: text

   eco routed: setup WNS 1.8 ps, hold WNS 2.6 ps
   tns max 0.0
   eco routed shift: hold WNS 2.6 ps
   eco routed capture: hold WNS 2.6 ps

These figures do not stand (finding E1 of the design review, and the
section on the route's SDC below). In the flow's own timing setup and hold
looked met in func, shift and capture. Run 019 read -122.3 ps and -44.0 ps at the same point. The same
report lists 169 pins over the 320 ps slew limit at SS, up to 425.0 ps,
many of them scan inputs and register outputs. The sign-off command has
not judged this database, and the flow's figures are not its figures.

The ECO stage found nothing to swap: no failing setup path for SLVT and no
hold miss for RVT. It took 9 min 31 s at 8 threads, and its power report
at SS (the flow's default activity) reads 169 mW: 110 mW internal, 54.9
mW switching and 3.9 mW leakage. Its database is the one that final reads.

The route's SDC
---------------

The repair after global routing set its hold margins with
``set_clock_uncertainty -hold`` on the capture clock pins and cleared them
with ``-hold 0``. The global route's SDC, which the route and the ECO read,
keeps every one of those values (run 021 built again, below):

.. code-block:: text

   $ scripts/check_sdc_uncertainty.py 5_1_grt.sdc
   FAIL sdc: 5_1_grt.sdc sets clock uncertainty on pins in 32168 commands,
     first at line 16: set_clock_uncertainty -hold 0.0000 [get_pins {_115274_/CLK}]
   $ grep set_clock_uncertainty 5_1_grt.sdc | awk '{print $2, $3}' | sort | uniq -c
     32168 -hold 0.0000
         2 -hold 8.0000
         2 -setup 28.0000

In the timer a value on a pin replaces the clock's, and a pin with a hold
value only has no setup value. On a two-register netlist at SS with the
SDC's 28 ps and 8 ps, a hold value of 15 ps and then 0 ps on the capture
pin moved setup slack from -13.0 to +15.0 ps and hold slack from 53.2 to
61.2 ps, and ``unset_clock_uncertainty -setup -hold`` on the pin restored
-13.0 ps. Run 021's extracted +1.8 ps and +2.6 ps therefore lack 28 ps of
setup and 8 ps of hold uncertainty on 32,168 of the capture pins.

The ECO now loads each mode from the project SDC in a session of its own,
after the SPEF, and fails if the SDC it writes for final carries a pin
value. Its first step still reads the route's SDC as handed over and
reports the worst paths before and after the pin values are removed.

Built again
-----------

The build did not survive the move to a new machine, so the chain ran
again from an empty build at the same inputs (RTL f915b32, flow 6f12e8a;
the commits since change only the ECO and later stages). ``make grt
NUM_CORES=8`` started at 12:56 UTC and ``make route`` at 15:13, at 14
threads with nothing heavy beside it. Other jobs ran beside the stages up
to the global route, so those times are longer than run 021's first build:

==========================  ===========  ============
Stage                       Time         Peak memory
==========================  ===========  ============
Synthesis                   5 min 58 s   1.0 GB
Floorplan                   2 min 49 s   1.5 GB
Placement                   24 min 18 s  2.0 GB
Tree and its repairs        25 min 56 s  3.2 GB
Global route and repair     78 min 29 s  5.8 GB
==========================  ===========  ============

Every figure that was compared came out the same as in the first build:
3,386 hold cells in the tree stage; at the global route setup -136.1 ps
and hold -26.1 ps before the repair; setup repair ending at +10.9 ps after
its iteration bound (1,121 cells resized, 116 buffers, 15 clones); 2,259
cells added in all; setup +0.2 ps and hold +14.9 ps in func, shift and
capture after it, and every port register inside its window.

The route did not finish. Its first pass gave the same 40,545 markers as
the first build, but in 4,920 s against 2,573 s, with the router alone on
the machine at 14 threads (13 cores busy, 11.6 GB resident at the start
of pass 1). This machine's cores are slower (synthesis, which runs on one
thread, took 5 min 26 s against 3 min 55 s), and the router slowed by a
factor of 1.9. At that factor passes 1 and 2 (76 and 44 minutes in the
first build) would have taken about 3 h 50 min more and ended after the
sitting, so the route was stopped at 16:40 UTC, 1 h 28 min in, early in
pass 1. The route has no saved state between passes, so nothing of it is
kept. The global route and every stage before it are current in the
stamps.

The pass schedule now stops once four passes in a row leave the count
where it was. In run 021 passes 5 to 31 left the same two markers, so the
route keeps its result and ends 23 passes sooner. At this machine's pace
the route should then take about 5 h 20 min, a sitting of its own.

The ECO's per-mode sessions were tried on a copy of this tree database
with placement parasitics, to test the scripts only. Shift and capture,
timed from their own SDC, read ``presetn`` into the APB reset synchronizer
at -76.8 ps of hold in shift (finding E4), a path that the func constraints
had cut by their reset exception. In the same trial a session's own timing
after its Vt swaps read func setup at -120.9 ps where a fresh load of the
same database read -134.7 ps, so the stage now reports each mode from a
fresh load after the swaps.

Routed in a sitting of its own
------------------------------

``make stage-state`` found every stage current through the global route
on the rebuilt build, and ``make route`` started at 20:20 UTC, six minutes
into the sitting, at 14 threads with nothing heavy beside it. The stage
now writes each pass's markers (``5_route_drc.rpt-N.rpt``, from pass 0)
and stops once four passes leave the count unchanged:

.. code-block:: text

   setup: 97 s, 3.6 GB, peak 5.0 GB, 14 threads
   pass  0: {7 0 3 8 0 8 0.95 1 1} 40545 violations, 4637 s, 4.9 GB, peak 43.3 GB
   pass  1: {7 0 8 8 32 16 0.95 0 0} 11836 violations, 8106 s, 5.8 GB, peak 43.9 GB
   pass  2: {7 -1 8 8 32 16 0.95 0 0} 207 violations, 4340 s, 6.8 GB, peak 43.9 GB
   pass  3: {7 -2 8 8 32 16 0.95 0 0} 6 violations, 395 s, 5.1 GB, peak 43.9 GB
   pass  4: {7 -3 8 8 32 16 0.95 0 0} 2 violations, 23 s, 5.0 GB, peak 43.9 GB
   pass  5: {7 -4 8 8 32 16 0.95 0 0} 2 violations, 24 s, 4.9 GB, peak 43.9 GB
   pass  6: {7 -5 8 8 32 16 0.95 0 0} 2 violations, 300 s, 7.8 GB, peak 43.9 GB
   pass  7: {7 -6 8 8 32 16 0.95 0 0} 2 violations, 0 s, 7.8 GB, peak 43.9 GB
   pass  8: {7 0 8 16 32 24 0.95 0 0} 2 violations, 21 s, 7.3 GB, peak 43.9 GB
   detail_route: no fewer than 2 violations in the last four passes, stopped after pass 8

The count after every pass from 0 to 4 equals the first build's, and the
two markers left are the same two M2 spacing markers. The route took 5 h 1
min to the filled database (01:21 UTC), against 3 h 10 min in the first
build. Passes 0 to 2 took 1.80, 1.78 and 1.64 times as long as there, on
this slower machine. The router's own peak was 45,005 MB (43.9 GiB) under
the 45 GB limit. The route holds 1,500,796 um of wire and 1,622,207 vias
(first build: 1,500,779 um and 1,622,155), and the fill step placed
297,159 filler and decap cells.

First-pass markers
~~~~~~~~~~~~~~~~~~

The router's table after pass 0, by rule and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    640      0    878      0     44      0      5      0
   EOL                  0   1428      0    151      0    249      0     34      0      4      0      0
   Metal Spacing      437    914      0   1264      0   1251      0    688      0     15      0      0
   Recheck             38   8000      0   4813      0   1421      0    300      0     14      0      1
   Short                0   2357     92    402     20    692    123    614      3     46      0      0
   eolKeepOut           0  11511      0    681      0   1253      0    147      0     15      0      0

M2 holds 24,210 of the 40,545, and its end-of-line keep-out (11,511) is
the commonest rule, as in run 014. The router writes at most 10,000
markers of one rule to its report, so ``5_route_drc.rpt-0.rpt`` holds
32,351 of them (keep-out and recheck cut at 10,000 each). On those,
``runs/021_pass_markers.py`` with the instance list of the route's
database (``runs/021_instances.tcl``) charges each marker to the cell
under its centre:

==================  ========  =======  ===============
Master              Markers   Cells    Markers a cell
==================  ========  =======  ===============
SDFHx1              7,558     29,419   0.26
AO221x1             3,036     2,071    1.47
BUFx12f             2,979     9,793    0.30
OA211x2             2,835     7,298    0.39
AO21x1              1,499     9,353    0.16
ICGx4               1,093     2,668    0.41
OAI22x1             736       3,805    0.19
INVx1               309       16,612   0.02
==================  ========  =======  ===============

6,647 markers lie over no cell (channels and macro edges). By source,
24,521 touch signal nets only, 7,161 a clock net, and 850 a supply rail.
The markers spread over the whole logic band at 200 to 400 a 400 um² bin
(``runs/014_drc_bins.py``), with no hot spot. AO221x1, with five inputs,
draws 1.5 markers a cell, four to six times the
scan flops and the buffers, and OA211x2 and the clock-gate copies follow.
Pin access on M2 over the five- and four-input cells is where the next
chain should start.

The two M2 markers
~~~~~~~~~~~~~~~~~~

``runs/021_m2_markers.tcl`` on the route's database reads the same
picture at both:

.. code-block:: text

   == icg_split_net_1178 against VSS at (162.7590, 25.9290) - (162.7890, 25.9560) on M2
   load clkbuf_0_icg_split_net_1178/A (BUFx12f_ASAP7_75t_L) at (162.8640, 25.9200) R0
   driver icg_split_1178/GCLK (ICGx4_ASAP7_75t_L) at (161.6220, 25.9200) R0
   rule: CTS_NDR_1112, M2 width 0.0180, spacing 0.0360
     net M2: (162.7590, 25.9560) - (162.7890, 25.9740), width 0.0180
     rail M2: (2.1600, 25.9110) - (354.2400, 25.9290)

Each net joins a clock-gate copy to the root buffer of its own leaf tree,
which the tree builder placed in the same row 0.108 um to the gate's right. The
router links the gate's GCLK pin to the buffer's A pin by a short M2 jog
on the track next to the row's bottom rail, 27 nm from it. That meets
the default M2 spacing but not the 36 nm of the tree's non-default rule,
which these nets carry. No other M2 track reaches both pins within the
0.108 um gap, so no later pass can move the jog. The fix belongs to the
next chain: keep the root buffer of a gate's leaf tree out of the gate's
row neighbourhood (placement padding), or take the non-default rule off
the gate-to-root net, which is about 0.25 um long.

ECO on the route
~~~~~~~~~~~~~~~~

``make eco NUM_CORES=8`` ran after the route, from 01:22 to 02:08 UTC. Its
first try stopped before extraction, since a comment between two cases of
the stage's ``switch`` was read as a pattern (fixed in ``flow/eco.tcl``).
The extract step shows finding E1 on the routed database. With the route's
SDC as handed over, the worst setup path (``u_decoder.u_check.ra_stall_reg``
into the enable of ``icg_split_861``) carries no uncertainty line and reads
+1.6 ps. With the pin values unset it carries the SDC's 28 ps:

.. code-block:: text

   eco route sdc func: setup WNS 1.6 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps
   eco route sdc, pin values unset func: setup WNS -26.4 ps TNS -181.9 ps, hold WNS -5.4 ps TNS -67.3 ps
    -28.0 1246.6   clock uncertainty
          -26.4   slack (VIOLATED)

Each mode was then timed from the project SDC in a session of its own:

==========  ==================  ===================  ==================
Mode        Before the swaps    After, fresh load    Swaps
==========  ==================  ===================  ==================
func        setup -26.4 ps      setup -26.4 ps       28 to SLVT,
            (TNS -181.9),       (TNS -165.6),        21 to RVT
            hold -5.4 ps        hold -5.3 ps
shift       hold -60.3 ps       hold -60.3 ps        2 to RVT
capture     hold -64.0 ps       hold -64.0 ps        none
==========  ==================  ===================  ==================

Setup in both test modes reads +254.8 ps. The worst shift hold path runs
from the input ``harq_out_tready`` to ``u_combiner.tp_valid_reg``, beyond
the 10 ps that an RVT swap may close. After the ECO the database holds
147,255 cells, 3,627 SLVT (2.46%) and 338 RVT (0.23%), and its SDC passes
the pin check. The misses go to sign-off as they are.

Final stage
~~~~~~~~~~~

``make final NUM_CORES=8`` ran on the ECO's database from 03:24 to 03:44
UTC on 12-23: the final report's session took 17 min 14 s (peak 5.6 GB)
and the GDS merge about a minute. The flow's own drop report, fed from its
default points rather than the M8 crossings of ``flow/power_sources.toml``,
read 6.05% on ``VDD`` and 6.86% on ``VSS`` at 169 mW at the slow corner; it
is not the drop figure (the sign-off ir check below is). The final
database holds 297,159 fill and decap cells, 12,942 taps, 10,342 clock
buffers, 18,482 repair buffers and 29,419 flops.

Views
~~~~~

``make views NUM_CORES=4`` first stopped on 545 RVT fill and decap cells,
which have no signal pin and so no Liberty in any flavour; the RVT check
of the views now asks only the RVT LEF of them (c652914). The second try
wrote every view, one corner a session, and read them back:

.. code-block:: text

   PASS cells: the 189 cell kinds of build/views/onaway_ldpc.v have their layout in build/views/onaway_ldpc.gds (L 143290, SL 3627, R 338, other 10 cells)
   PASS pins: 648 pins, 711 shapes match by name, layer and place (M4 264, M5 61, M6 263, M7 123)
   PASS lef: ... 356.40 x 255.96 um as the database's die, 646 signal pins, VDD and VSS on M7, keep-out 20 um open on M1 to M5
   PASS timing slow func: setup -26.40 ps (TNS -165.6 ps), hold 6.95 ps, every loaded driver annotated
   PASS timing slow shift: setup 254.80 ps (TNS 0.0 ps), hold -60.50 ps
   PASS timing slow capture: setup 254.80 ps (TNS 0.0 ps), hold -63.89 ps
   PASS timing fast func: setup 197.78 ps (TNS 0.0 ps), hold -5.29 ps
   FAIL arcs slow: 8 of 2004 arcs differ by more than 5 ps or exist on one side only
   FAIL arcs fast: 10 of 2004 arcs differ by more than 5 ps or exist on one side only

Each of the 18 arcs that differ is a clock-to-output arc of ``scan_out``
(0 to 3 and 13), 5.0 to 8.4 ps shorter in the model than in flat timing.
Those five ports are driven by ``BUFx16f`` wire buffers about 110 um from
their pins (``scan_out[1]``: ``wire22831`` at x = 75.7 um, pin at x =
182.6 um), and the model carries each as a lumped output capacitance of
about 22.7 fF, so the wire's resistance is lost from the arc. The
read-back fails on it, and the views are released with that miss.
``make views-check-bad`` saw the read-back fail on every planted fault of
the final views.

Own figures
~~~~~~~~~~~

``make own-figures`` ran beside the sign-off run on the final database
with its SPEF, without its ir part, since that part is the sign-off ir
check of the whole run:

.. code-block:: text

   clock_report typical clk: port window -19.2 to +23.7 ps of the all-register mean, 0 of 832 beyond 47.06 ps
   clock_report typical slew: 2 of 29429 clock pins over 60 ps
     u_apb_reset.u_sync.meta_reg/CLK   123.1  flop  BUFx12f_ASAP7_75t_L, 7 loads
     u_apb_reset.u_sync.q_reg/CLK      121.4  flop  BUFx12f_ASAP7_75t_L, 7 loads
   clock_report slow clk: all registers 29097 pins  min 386.7  mean 436.4  max 488.4 ps
   clock_report slow clk: port window -24.2 to +16.6 ps of the all-register mean, 0 of 832 beyond 47.06 ps
   clock_report slow pclk: port window -12.3 to +7.4 ps of the all-register mean
   PASS vt: SLVT 3627 of 147255 cells, 2.46% against a limit of 28%   (RVT 338, 0.23%)
   PASS scan: 16 chains, 29419 flops, lengths 322 to 1940, 7808 shifts, 119 s
   workload_power: default  activity  168.74 mW (internal 109.97, switching 54.87, leakage 3.89)
   workload_power: workload activity   84.36 mW (internal 63.60, switching 16.57, leakage 4.19)
   workload_power: 10 macros at their stated power, 35.00 mW; with them, default 203.74 mW and workload 119.36 mW

The two clock pins over 60 ps at TT are the APB reset synchronizer's.
Its leaf net ``clknet_3_6_0_pclk_regs`` runs from its buffer at (141.3,
122.0) um to four ``prdata`` registers near it and to the two
synchronizer stages at (158.3, 3.2) and (173.8, 3.0) um, about 120 um
away. Placement had put both stages on the south edge beside the
``presetn`` pin (x = 173.8 um), which drives the first stage, and they
stood there before the tree (``3_place.odb``); the tree builder hung them
on a leaf whose buffer it placed among the APB registers.

The final database holds 338 RVT cells: 315 stood before the ECO, which
swapped 23. By name they are 234 ``load_slew`` buffers (206 of them
``BUFx6f``), 72 ``wire`` buffers, 5 ``hold`` cells, 1 ``input`` buffer
and 26 logic cells, so most come from the design-rule repair, although
``DONT_USE_CELLS`` bars ``*_ASAP7_75t_R``. Which repair call chose RVT
was not read.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran on the final database
from 03:50 to 06:24 UTC (2 h 34 min; the routing check alone 9,048 s).
Its largest process held 19.2 GiB, and the machine's used memory peaked
at 28,211 MiB over its idle level, with the views and own figures beside
it:

.. code-block:: text

   SIGNOFF FAIL onaway_ldpc (not signed off): 21 passed; failed: routing, ir, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  lvs          7 of 8 items passed, 3839 s
           fail pending/*: nothing fails under the pending row onaway_ldpc:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 7544 s
           fail pending/*: nothing fails under the pending row onaway_ldpc:drc: remove the row
   FAIL  routing      6 of 7 items passed, 9048 s
           fail pending/*: nothing fails under the pending row onaway_ldpc:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  ir           0 of 2 items passed, 7461 s
           fail drop/VSS: 5.5759 % (at most 3), 39 mV at clkbuf_leaf_35_clk (40.392, 82.62)
           fail drop/VDD: 5.65 % (at most 3), 39.5 mV at clkbuf_6_2_0_clk (60.696, 60.21)
   OPEN  slack        45 of 54 items passed, 4900 s
           fail setup/func/SS: -0.026401 ns (at least 0), u_decoder.u_check.ra_stall_reg/QN to icg_split_861/ENA; 11 of 62543 endpoints miss
           fail hold/func/TT: -0.001123 ns, u_decoder.u_check.pk_row[1]_reg/QN to u_decoder.u_check.desc_entry[1][4]_reg/SI; 1 of 62557 endpoints miss
           fail hold/func/FF: -0.005287 ns, u_combiner.u_aligner.part[1][22]_reg/QN to u_transposer.drain_buf[845]_reg/SI; 10 of 62557 endpoints miss
           fail hold/shift/SS: -0.063887 ns, presetn to u_apb_reset.u_sync.meta_reg/D; 2 of 62559 endpoints miss
           fail hold/shift/TT: -0.056968 ns, presetn to u_apb_reset.u_sync.meta_reg/D; 3 of 62559 endpoints miss
           fail hold/shift/FF: -0.053959 ns, presetn to u_apb_reset.u_sync.meta_reg/D; 12 of 62559 endpoints miss
           (capture as shift)
   OPEN  clocks       21 of 24 items passed, 6936 s
           fail slew/func/TT: 123.09 ps (at most 60), u_apb_reset.u_sync.meta_reg/CLK; 2 of 29419 pins over (shift and capture the same)
   OPEN  electrical   9 of 19 items passed, 4866 s
           fail slew/func/SS: 148 pins over; worst _193651_/B 0.425 ns (at most 0.32); TT 20 pins, FF 42 pins (shift and capture the same)
           fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[12], scan_out[15], scan_out[4] and 5 more
   PASS  lock, design, size, structure, equiv, bench, crossings, coverage, placement, grid, parasitics,
         corners, power, rtl, gatesim, exceptions, constrained, sdc, macros, mutants, goals

LVS, the deck and the routing check pass on this layout, and fail only on
their stale pending rows, which are now removed. The routing check holds
nets with a non-default rule to the LEF's spacing, so the two M2 markers
that the router leaves under the tree's 36 nm rule (27 nm from the rail)
are not judged there; they stand in the route's own report. The ir check
is a new failing class and has its row. Slack, clocks and electrical stay
open with the run's figures, and the cells row takes run 021's counts.

Worst paths by mode and corner, from the run's ``setup.rpt`` and
``hold.rpt`` (ps):

==========  ========  =======  ========  =======  ========  =======
Mode        SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
==========  ========  =======  ========  =======  ========  =======
func        -26.4     +6.9     +131.8    -1.1     +198.4    -5.3
shift       +254.8    -63.9    +466.8    -57.0    +564.6    -54.0
capture     +254.8    -63.9    +466.8    -57.0    +564.6    -54.0
==========  ========  =======  ========  =======  ========  =======

The func setup misses are the clock-gate enables from
``u_decoder.u_check.ra_stall_reg`` (icg_split_861, 905, 621, 782, 659 at
-26.4 to -14.7 ps), as the ECO read. The test-mode hold misses are the
reset ports' paths to their synchronizers, ``presetn`` (-63.9 ps) and
``rst_n`` (-25.6 ps) at SS, which the flow before the ECO never timed in
those modes (finding E4) and which an RVT swap cannot close.

The drop is local (the integration notes' "Power" section): 39 ``VDD``
and 83 ``VSS`` nodes of 457,366 are over 21 mV, all in rows beside the
posterior bank 0 SRAM (x = 20 to 63 um, y = 60 to 100 um). The SRAM cuts
those rows, and each row end is fed from one side by the nearest M5 strap
of its net, 16 to 19 um away (``VDD`` at x = 78.0 um, ``VSS`` at x =
24.0 um), where rows elsewhere have a strap of each net within 10.8 um on
both sides. The average drop is 2.3 mV.

The own checks after the command stopped at the floorplan check's scan
item: its trace from ``scan_in`` stopped at the hold repair's delay cells
(``HB4xp67``) on chains 0 to 10. The trace now passes them (82b5c1f), and
the run was started again with the pending rows of this run.

Whole sign-off run, again
~~~~~~~~~~~~~~~~~~~~~~~~~

The second run (``make signoff SIGNOFF_ARGS="--record -j 8"`` at 82b5c1f,
06:26 to 08:50 UTC, the routing check 8,489 s, largest process 15.6 GiB)
read the same files, with trials and CI beside it:

.. code-block:: text

   SIGNOFF FAIL onaway_ldpc (not signed off): 23 passed; failed: rtl; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lvs          7 of 7 items passed, 3809 s
   PASS  drc          3 of 3 items passed, 6860 s
   PASS  routing      6 of 6 items passed, 8489 s
   FAIL  rtl          5 of 6 items passed, 6412 s
           fail registers: 231 of 29445 registers' next states differ from the RTL: u_combiner.aligner_want[0], ... and 226 more
           note: 34 registers of the RTL have no partner: u_decoder.u_check.in_slot[3], u_transposer.nc[4], u_combiner.nc[4], llr_start, kb[4] and 29 more

LVS, the deck and the routing check pass without a pending row, and ir,
slack, clocks and electrical are open on their rows with the first run's
figures. The rtl check failed where the first run, on the same final
database and netlists, passed it (7 of 7 items). The same second run
proved the final netlist equal to the synthesised one (equiv, 6 of 6)
and passed every bench run on both netlists (gatesim, 24 of 24). Its
report lists 79 registers that differ, 152 unmatched (66 in the check
store's macro wrappers, 22 of ``u_block_control.stage_ck``), 54 on one
side only and 46 undecided, and it read the RTL a second time on another
path (``read_slang-optimised``) that the first run's report did not show.
The two verdicts on one set of files make it a tool row in
``signoff/pending``. Run alone afterwards (``signoff run --only rtl``,
24 min 32 s, largest process 5.4 GiB) on the same files, it passed again:
7 of 7 items, 6 of 89,564 points on 20,000 random cycles.

The floorplan check after it then failed on utilization, 96.6% against
53%, since it counted the 297,159 fill and decap cells. It now leaves
out ``CORE SPACER`` cells and reads 58.7% on the same database, with every
other item passing. The own checks that follow it were not reached; their
scan and Vt figures come from ``make own-figures`` above.

Electrical misses, sorted
~~~~~~~~~~~~~~~~~~~~~~~~~

``make electrical-sort`` read the sign-off slew report of func at SS
(148 pins over 320 ps, the same pins in shift and capture) against the
final, tree and global-route databases (``scripts/electrical_sort.py``,
which now counts once the worst pin that the report lists twice):

.. code-block:: text

   class            driver cell                misses  slew  cap fanout  slew ps  nets median um  max um repaired
   scan input       SDFHx1_ASAP7_75t_L             39    39    0      0    399.6    39     118.4   136.6        1
   register output  SDFHx1_ASAP7_75t_L             62    62    0      0    398.6    26     116.9   136.6        1
   other            INVx1_ASAP7_75t_L              21    21    0      0    378.4     3     114.8   116.4        1
   other            BUFx6f_ASAP7_75t_SL            17    17    0      0    333.0     1     128.0   128.0        1
   other            BUFx6f_ASAP7_75t_L              5     5    0      0    343.3     2     196.7   205.2        1
   other            BUFx3_ASAP7_75t_L               2     2    0      0    341.7     1     159.7   159.7        0
   other            BUFx2_ASAP7_75t_L               1     1    0      0    338.0     1     163.8   163.8        0
   other            NAND2x1_ASAP7_75t_L             1     1    0      0    425.0     1     121.6   121.6        0

Two thirds of the misses (101 of 148, on 65 nets) are nets that an
``SDFHx1`` drives over 117 to 137 um: scan hops and register outputs.
The repair after global routing touched at most one net of each group, so those
nets met the limit at the global route's estimate and missed it once
extracted. The gap between the two is the slew margin that the next chain
sets at the global route.

Not done
--------

- The cause of the 315 RVT cells that stood before the ECO: which repair
  call chose them despite the bar.
- Capture-mode simulation and ATPG patterns.
- Every failing class (slack, clocks, electrical, ir) and the two
  router markers under the non-default rule go to the fourth closure
  attempt, with the causes above.
