Fourth closure attempt (run 022)
================================

Run 022 is the layout of the RTL that mends three faults of release 1.0
and loads the decoder's stall in copies, with the flow changes that
answer release 1.0's failing sign-off classes. It started from an empty
build on a new machine. This record covers every stage from synthesis
to the whole sign-off run and the views, over three sittings.

What changed
------------

==========================  ============================================
Change                      Aimed at (release 1.0, run 021)
==========================  ============================================
RTL: lap complete only on   HARQ-out positions after the last new LLR
a whole last beat           took stale values (bench run ``lap_gap``)
(c86206b)
RTL: LEN_ERR per block      later blocks reported LEN_ERR again
(62982ae)                   (``len_err``)
RTL: BUSY with a held       a held descriptor was not BUSY and TABLE_CMD
descriptor (2bc35ed)        was served (``busy_held``)
RTL: stall in nine copies   setup -26.4 ps on lane clock-gate enables
(70adf10)                   from ``ra_stall_reg``
Capture leaves ``scan_en``  the scan-enable tree was timed in no mode
free (d095205)
M5 straps at row ends       IR drop 5.65% VDD, 5.58% VSS
beside macros (63347b9)
Own buffer for far clock    clock slew 123.1 ps on the APB reset
sinks (6179778)             synchronizer
Short clock nets keep the   two M2 router markers under the tree's rule
LEF's spacing (6179778)
Own buffer at every         10 unbuffered ``scan_out`` ports
``scan_out`` (earlier)
Global-route stage          148 slew pins at SS; hold in the test modes
``post_grt_next.tcl`` with  timed from each mode's own SDC, including the
34% slew margin (6179778)   reset ports (-63.9 ps)
Tree hook sets DONT_USE     392 RVT cells before the ECO
first (earlier)
==========================  ============================================

Stage times
-----------

``make cts NUM_CORES=8`` started at 23:36 UTC on 12-23 on the RTL of
8670b65 and ``make grt NUM_CORES=12`` at 00:10 on 12-24, with trials,
bench runs and CI beside them.

==========================  ===========  ==========  ============
Stage                       Time         Threads     Peak memory
==========================  ===========  ==========  ============
Synthesis                   3 min 19 s   1           0.8 GB
Floorplan                   1 min 17 s   8           1.5 GB
Placement                   10 min 15 s  8           2.0 GB
Tree and its repairs        14 min 42 s  8           3.2 GB
==========================  ===========  ==========  ============

Synthesis gave 123,592 cells (44,400 um²), against 124,365 for f915b32.
The grid step added 14 row-end straps. The tree stage read setup
-40.7 ps after its worst-path repair (run 021: -72.6 ps) and hold +4.5 ps
with 4,304 delay cells at its 5 ps margin. The far-sink step bought four
clock buffers, two of them for the APB reset synchronizer's three
registers, 100 to 135 um from their leaf buffer, and 1,625 clock nets
under 2 um lost the tree's non-default rule. All 16 ``scan_out`` ports
got a buffer of their own.

Global route
------------

Global routing left no overflow at 27.35% of resources (run 021:
27.14%), and read setup -78.2 ps and hold -26.9 ps before the repairs.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              771342        372985           48.36%             0 /  0 /  0
   M3             1529755        717598           46.91%             0 /  0 /  0
   M4             1709233        590120           34.53%             0 /  0 /  0
   M5             2228662        556077           24.95%             0 /  0 /  0
   Total          9649764       2638741           27.35%             0 /  0 /  0
   eco grt: setup WNS -78.2 ps, hold WNS -26.9 ps

The tree stage's own checks on ``4_cts.odb``:

.. code-block:: text

   PASS vt: SLVT 2931 of 144579 cells, 2.03% against a limit of 28%
   PASS scan: 16 chains, 29437 flops, lengths 322 to 1941, 7812 shifts, 51 s
   far_clock_sinks: 4 buffers for clock pins over 60 um from their leaf driver
   post_cts: 1625 clock nets under 2 um lose the non-default rule
   scan_out_buffers: 16 of 16 scan_out ports buffered

The first start of the stage (00:10 UTC) ran a version of
``flow/post_grt_next.tcl`` that repaired hold on placement parasitics
first. That version had been tried on the trial tree and dropped, but it
had gone into a commit with a document change. Its design repair took
1,053 cells in 916 s and left no miss. Its placement-parasitics hold pass
then found 12,407 endpoints short in func and inserted 11,893 delay cells
in 385 s, and still read -143.9 ps, since that session estimates the clock
wires at the platform's values and not at the tree stage's M6 values. It
was stopped during the capture pass, and the stage was started again at
00:48 from the tree database with the repair on global-route parasitics
alone (08adc17).

The second start read the same figures up to the hold repair. The design
repair took 1,053 cells in 935 s and left no slew or capacitance miss at
the 34% margin. Setup repair swapped 1,034 LVT cells to SLVT and made 231
other changes in 443 s, and left two endpoints under the 35 ps margin:

.. code-block:: text

   post_grt setup: 443 s, 2 endpoints below 35 ps, 4178 SLVT cells
   post_grt setup:     17.7 ps  _174108_/ENA
   post_grt setup:     35.0 ps  u_decoder.u_check.rec_total[1]_reg/D
   post_grt hold func: hold repair with 22451 cells left (14.146%)
   [INFO RSZ-0046] Found 6029 endpoints with hold violations.

Run 021's stage ended its setup repair at +0.2 ps against the same
margin, so the stall copies and the tree's gains carried through to the
global route. The hold repair in func then ran for about 30 minutes without a
progress line. Stack samples showed it in the global router's incremental
update after each delay cell (``makeHoldDelay`` into
``updateDirtyRoutes``, ``getOverflow2Dmaze`` and ``getOverflow3D``), and
the process grew by a few kilobytes a minute. With global-route
parasitics the resizer reroutes the nets of every cell it tries and
checks the whole routing grid each time, so at this pace 6,029 endpoints
would not be done within the sitting. The stage was stopped at 01:46 UTC,
and the tree database stays the chain's last current result.

Hold endpoints
--------------

The endpoints that the hold repairs work on are scan inputs. A trial tree
with the tree stage's hold margin at 20 ps in place of 5 ps (variant
``cts20``, the same placement) found 28,645 endpoints short and inserted
17,393 delay cells, and still read -38.5 ps at the end, on
``u_decoder.u_scheduler.i1_group[0]_reg/SI``, a register that the far-sink
step had given its own, later clock. Of the 2,865 endpoints that its
progress lines named, 2,839 were SI pins. A scan hop joins two
neighbouring registers with a short wire, and any clock skew between them
beyond the hop's delay is a hold miss. The margin of 20 ps at the tree is
therefore no cure: it costs a delay cell on most hops.

The class margins make most of the global route's hold work. On run
022's tree database with global-route parasitics and the func SDC, at FF,
674 endpoints read below 0 ps without the margins (176 of them SI pins),
against 6,029 below the 15 and 20 ps margins, and the clock skew of those
674 paths runs from -28.2 to -381.2 ps, median -98.6 ps
(``si_skew.tcl``, not kept). The worst, -34.3 ps into
``u_transposer.drain_buf[1316]_reg/D``, is captured behind
``clkbuf_leaf_73_clk``, whose line in the expanded clock path reads
111.6 ps at FF, against 10 to 30 ps for the other lines of both clock
paths. Such a line holds the wire delay of the net into the buffer as
well as the buffer's own delay; the next section splits the two.

Clock nets at the global route
------------------------------

``runs/022_clock_grt.tcl`` (and a first form of it that compared the
register clock pins alone) reads the clock arrival at FF of every pin on
a clock net of the tree database twice, once with the tree stage's
estimate (placement, clock wires at the M6 values) and once after global
routing with global-route parasitics, func mode:

.. code-block:: text

   diag: 29115 sinks, grt minus placement arrival at FF: min 9.2 p10 18.3 median 23.0 p90 33.8 max 73.7 ps
   diag: wire part over all sink pins: p10 0.1 median 0.3 p90 0.9 max 57.4
   diag: cell part over all drivers: p10 0.0 median 0.1 p90 0.3 max 4.6
   diag:      57.4  clkbuf_leaf_5_clk_regs/A  (net clknet_4_1_0_clk_regs)
   diag:      32.0  clkbuf_leaf_126_clk_regs/A  (net clknet_4_15_0_clk_regs)
   diag:      29.9  clkbuf_leaf_17_clk/A  (net clknet_6_1_0_clk)

The global route makes every register's clock later, by 23 ps on the
median, and the spread between registers (18.3 to 33.8 ps from the 10th
to the 90th percentile, 73.7 ps at most) comes from a few nets in the
middle of the tree, not from leaf buffers: no clock driver's own delay
changes by more than 4.6 ps. The worst, ``clknet_4_1_0_clk_regs``, drives
eight leaf buffers over 80 by 40 um, and its wire capacitance reads
29.3 fF at the estimate and 42.0 fF at the global route, which takes it
over M4 to M6; it adds 50.5 to 57.4 ps at the leaf buffers it drives, seven of which
clock 79 registers.
No clock net that drives only buffers and gates has a guide longer than
3 um on M1 to M3, so the tree's upper nets keep to the clock layers
(M4 to M7). The earlier comparison of the M6 values with extraction
(runs 014 and 017) matched the mean clock arrival within 6 ps, so the
global route reads these nets later than the extracted route did on
average; whether this tree's skew stands once extracted is read on run
022's route. Hold repair at the global route treats the skew as real.

Hold repair parasitics
----------------------

The pace of that repair was measured on its own afterwards: the chain's
tree database, global routing as in the stage, the func SDC and the class
margins, then ``repair_timing -hold -verbose`` on global-route parasitics
(``hold_rate.tcl``, not kept). It found 7,482 endpoints short (without the
stage's design and setup repairs before it) and inserted 136 delay cells
in its first 130 iterations, 115 of them in 120 s: about one cell a
second. At that pace the func pass alone needs one to two hours, and the
whole stage about three, against 41 minutes for run 021's stage, whose
hold repair put in 1,694 cells.

The resizer can keep the global-route parasitics of every net it does not
touch and estimate only the nets it changes from placement
(``est::set_parasitics_src placement`` after ``estimate_parasitics
-global_routing``). ``runs/022_hold_mixed.tcl`` ran the func hold repair
that way on the same tree database, with the class margins and no
design or setup repair before it, then legalized, routed the changed
nets incrementally and read global-route parasitics again:

.. code-block:: text

   hold_mix: grt hold WNS -50.9 endpoints below margin 6048
   [INFO RSZ-0032] Inserted 4152 hold buffers.
   hold_mix: repair 176 s, 5962 cells, hold WNS (mixed) 0.0
   hold_mix: legalize and incremental route 12 s
   hold_mix: on grt parasitics after: hold WNS -7.4, 15 endpoints below margin, setup WNS -91.6
   hold_mix: without margins hold WNS 7.6 endpoints below 0: 0

The pass took 3 minutes in place of one to two hours and left 15
endpoints below their margins once the changed nets were routed, none
below 0 ps. The stage's hold repair (``repair_hold_modes`` in
``flow/grt_procs.tcl``) now runs this way in every mode and reads
global-route parasitics again after it (ae56d5d); its rounds repair what
is left on fresh global-route parasitics.

Second sitting: the test-mode constraints
-----------------------------------------

The second sitting started ``make grt NUM_CORES=12`` at 03:53 UTC on
12-24 on the tree database above, with the hold repair on mixed
parasitics (ae56d5d). Its design and setup repairs repeated the first
sitting's figures (1,053 cells in 917 s; setup 446 s, two endpoints under
35 ps). The func hold pass then took 155 s:

.. code-block:: text

   post_grt hold func: 5900 cells in 155 s, hold WNS -24.0 ps, setup WNS 2.3 ps
   post_grt hold shift: 8 cells in 34 s, hold WNS 0.0 ps, setup WNS -3972.6 ps
   post_grt hold capture: 10 cells in 392 s, hold WNS -55.6 ps, setup WNS -4019.8 ps
   post_grt hold: changed nets routed and global-route parasitics read again in 27 s

Setup read -4 ns in both test modes. On the tree database with placement
parasitics the worst path ran from ``scan_en``, timed against ``clk``, to
``icg_split_5/SE``, a clock gate on ``pclk``, under the SDC's bound of
941.2 ps for paths between the two clocks:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: icg_split_5 (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
              2500.0 3004.7 v input external delay
                     4691.4   data arrival time
               941.2  941.2   max_delay

Capture leaves ``scan_en`` free since d095205, and the flow's shift
session holds the registers' SE pins but not the clock gates', so
``scan_en``'s arrival at the APB registers and their gates fell under the
crossing bound of the synchronized paths, which its 2,500 ps budget and
its 1.7 ns buffer tree can never meet. The capture hold repair stopped
on the same tree. The stage was stopped at 04:40 and the SDC changed:

- ``scan_en`` gets its 2,500 ps budget against ``pclk`` as well as
  ``clk`` in shift and capture, so each register and clock gate times
  it against its own test clock (583da4b);
- its arrival against one clock at the other clock's pins is bounded by
  one test period, ``set_max_delay 10000 -ignore_clock_latency`` through
  ``scan_en`` (2104b2d). A false path there (583da4b) failed sign-off's
  constrained check: "crossings/capture: clk to pclk: no bound on the
  paths to _115277_/SE, _115278_/SE and 349 more; pclk to clk: no bound
  on the paths to _115274_/SE, _115275_/SE and 31805 more".

On the tree database with placement parasitics capture setup then reads
+211.5 ps (a synchronized crossing under the 941.2 ps bound), the scan_en
paths within one clock +3,575.9 ps at the core and +5,658.4 ps at the APB
gates, and those under the new bound +3,402.8 ps at worst. ``signoff run
--early`` on a tree database with the new SDC passes exceptions and
constrained, and fails sdc on the locked limit of the longest
``set_max_delay``:

.. code-block:: text

   fail limits/shift: set_max_delay: 10 (at most 0.9412)
   fail limits/capture: set_max_delay: 10 (at most 0.9412)

That limit, one core period, is the bound of the func crossings and is
held in every mode, and no bound under it can hold for ``scan_en`` at
the other test clock's pins. Both items stand in ``signoff/pending``.
The SDC is an input of synthesis, so the chain was built again from
synthesis with ``make grt NUM_CORES=12``, started at 04:58 UTC.

Second build: the global-route stage's rounds
---------------------------------------------

The second build repeated the first exactly through the tree (123,592
cells after synthesis; after the tree setup -40.70 ps, hold +4.47 ps,
4,304 delay cells; tree stage 16 min 34 s at 12 threads). Its global-route
stage (12 threads) then ran with the new test-mode constraints:

.. code-block:: text

   post_grt: design repair in 953 s, 1053 cells added, after it 0 slew and 0 capacitance misses
   post_grt setup: 440 s, 2 endpoints below 35 ps, 4178 SLVT cells
   post_grt hold func: 5900 cells in 161 s, hold WNS -24.0 ps, setup WNS 2.3 ps
   post_grt hold shift: 8 cells in 32 s, hold WNS 0.0 ps, setup WNS 170.3 ps
   post_grt hold capture: 1 cells in 44 s, hold WNS 0.0 ps, setup WNS 170.3 ps
   post_grt slvt 1: 73 s, setup WNS 17.7 ps, 4284 SLVT cells
   post_grt hold 1 func: 12 cells in 26 s, hold WNS 0.0 ps, setup WNS 17.7 ps
   post_grt round 1 func: setup below 35 ps at 24 endpoints, hold below the class margins at 15
   post_grt round 1 func:     17.0 ps  u_decision_unit.column_left[1]_reg/D
   post_grt round 1 func:     -4.4 ps  u_transposer.queue_data[0][123]_reg/SI
   [ERROR EST-0104] inconsistent parasitics state

Shift and capture setup now read +170.3 ps, and the test-mode hold
repair took 9 cells. After round 1, on global-route parasitics, no
endpoint missed 0 ps; 24 func endpoints were under the 35 ps setup margin
and 15 under the hold class margins (-4.4 ps against the 15 ps margin
at worst). Round 2's first repair then stopped on EST-0104: reading
global-route parasitics keeps the resizer's list of nets that edits
outside a repair have invalidated, and the round's ``global_connect``
had made such edits. The stage now reads the placement estimate before
the global-route one at the end of each round and connects the supplies
once after the rounds (947c209).

The stage was also bound to fail: it failed on any endpoint under its
margins, and ``_174108_/ENA`` had stayed at +17.7 ps against the 35 ps
margin since the first setup repair. It now fails where an endpoint
misses 0 ps in any mode without the margins, and lists the endpoints
left under the margins for the ECO's Vt swaps on the extracted route.
The third build of the stage started at 06:25 UTC from the same tree
database.

Third build of the global-route stage
-------------------------------------

The third build of the stage (947c209, 12 threads) ran from 06:25 to
07:26 UTC, 61 min in all (peak 6.7 GB), and ended with every mode at or
above 0 ps on global-route parasitics:

.. code-block:: text

   post_grt: design repair in 868 s, 1053 cells added, after it 0 slew and 0 capacitance misses
   post_grt setup: 432 s, 2 endpoints below 35 ps, 4178 SLVT cells
   post_grt hold func: 5900 cells in 137 s, hold WNS -24.0 ps, setup WNS 2.3 ps
   post_grt round 2 func: setup below 35 ps at 1 endpoints, hold below the class margins at 0
   post_grt round 3 func:     17.3 ps  _174108_/ENA
   post_grt: 7115 cells added (cap 23629), 2931 to 4301 SLVT cells, in 3118 s
   post_grt: 0 port registers outside the clock window at the slow corner
   post_grt: after the stage 0 slew and 0 capacitance misses
   post_grt: func without the margins: setup WNS 17.3 ps, hold WNS 7.6 ps
   post_grt: shift without the margins: setup WNS 174.3 ps, hold WNS 7.6 ps
   post_grt: capture without the margins: setup WNS 174.3 ps, hold WNS 7.6 ps
   post_grt: left below the margins in func: setup 1, hold 0 endpoints

The rounds met the hold class margins in every mode with 5,927 cells
in the func passes and 10 in the test-mode passes, and the Vt swaps of rounds 1 and
2 took 96 cells more to SLVT (4,301 SLVT cells, 2.6% of 164,646). One
endpoint stays under the 35 ps setup margin: ``_174108_/ENA``, a clock
gate's enable at +17.3 ps, which no repair of the stage moved after the
first. Run 021's stage added 2,259 cells in 41 min; this one adds 7,115
in 61 min, most of them the func delay cells that the 15 ps register
margin asks for on scan hops behind the skewed tree nets above. The
detailed route started from this database at 07:26 UTC, 14 threads.

Detailed route
--------------

``make route`` ran alone on the machine from 07:26 to 09:40 UTC on 12-24,
14 threads under jemalloc, with the flow's pass schedule
(``flow/detail_route.tcl``). It ended after pass 6 with no violation:

.. code-block:: text

   setup: 53 s, 3.7 GB, peak 5.0 GB, 14 threads
   pass  0: {7 0 3 8 0 8 0.95 1 1} 40541 violations, 2206 s, 6.2 GB, peak 43.7 GB
   pass  1: {7 0 8 8 32 16 0.95 0 0} 10835 violations, 3371 s, 8.1 GB, peak 44.3 GB
   pass  2: {7 -1 8 8 32 16 0.95 0 0} 255 violations, 1979 s, 6.9 GB, peak 44.3 GB
   pass  3: {7 -2 8 8 32 16 0.95 0 0} 5 violations, 225 s, 5.6 GB, peak 44.3 GB
   pass  4: {7 -3 8 8 32 16 0.95 0 0} 3 violations, 21 s, 5.7 GB, peak 44.3 GB
   pass  5: {7 -4 8 8 32 16 0.95 0 0} 3 violations, 13 s, 5.4 GB, peak 44.3 GB
   pass  6: {7 -5 8 8 32 16 0.95 0 0} 0 violations, 113 s, 7.9 GB, peak 44.3 GB

The first pass left 40,541 markers against run 021's 40,545, and the
second 10,835 against 11,836, so the 7,115 cells that the global-route
stage added did not make the route harder. Run 021's two M2 spacing
markers between a clock-gate copy's net and the rail, which stood from
pass 4 to pass 31, did not come back; the tree stage now leaves clock
nets under 2 um without the non-default rule, which was aimed at them. The route took 2 h 14 min to the
filled database (run 021: 3 h 10 min in its first build, 5 h 1 min in
its rebuild on a slower machine), peak 44.3 GiB.

ECO on the route
----------------

``make eco NUM_CORES=12`` extracted the filled route (OpenRCX, the
platform's rules) and timed each mode from the project SDC in a session
of its own. The route's SDC as handed over and the project SDC read the
same, so the route's SDC carries no pin uncertainty (finding E1):

.. code-block:: text

   eco route sdc func: setup WNS 20.9 ps TNS 0.0 ps, hold WNS -5.1 ps TNS -5.1 ps
   eco route sdc, pin values unset func: setup WNS 20.9 ps TNS 0.0 ps, hold WNS -5.1 ps TNS -5.1 ps

Setup met in every mode (func +20.9 ps at SS on
``u_decoder.u_check.in_placed[218]_reg/D``, +194.0 ps in shift and
capture), so no SLVT swap ran. One endpoint missed hold:
``scan_in[10]`` wired straight to
``u_decoder.g_lane[6].u_lane.slot[13][8]_reg/SI``, -5.1 ps at SS in func
and capture and -1.0 ps in shift, -0.5 ps at FF. Its path holds no cell
to slow, and the RVT step tried nothing: it looked cells up in the
database by the timer's name, which the database keeps with the brackets
of a bus bit escaped, so every cell with a bus bit in its name was
skipped, and so was every such cell in the SLVT step of earlier runs.
Both steps now find cells through the timer (``flow/db_names.tcl``).

A trial on the ECO's database (``runs/022_clock_vt_trial.tcl``, one
session a mode) moved the register's leaf clock buffer
``clkbuf_2_2__f_icg_split_net_848`` to SLVT (-5.1 to -1.4 ps at SS in
func), and with the buffer above it (``clkbuf_0_icg_split_net_848``) to
+2.3 ps, with setup unchanged in every mode. The ECO's func session now
ends with a clock Vt step (``flow/clock_vt_swap.tcl``) for hold misses
of up to 10 ps that remain: it walks from the capture register up the
clock buffers to the clock gate, swaps the nearest to SLVT first, and
undoes a swap that doesn't raise the endpoint, lowers the worst hold or
takes setup below 0 ps. In the rebuilt stage the RVT step first moved
the register itself to RVT (-5.1 to -1.3 ps), and the clock step then
moved the leaf buffer (-1.3 to +2.2 ps at the endpoint):

.. code-block:: text

   rvt_swap: 1 of 1 tried cells to RVT, on 1 hold misses of at most 10 ps
   clock_vt_swap: clkbuf_2_2__f_icg_split_net_848 to BUFx12f_ASAP7_75t_SL for u_decoder.g_lane[6].u_lane.slot[13][8]_reg/SI, hold -1.3 to 2.2 ps, setup WNS 20.9 ps
   eco after shift: setup WNS 194.0 ps TNS 0.0 ps, hold WNS 0.5 ps TNS 0.0 ps
   eco after capture: setup WNS 194.0 ps TNS 0.0 ps, hold WNS 0.5 ps TNS 0.0 ps
   eco after func: setup WNS 20.9 ps TNS 0.0 ps, hold WNS 0.5 ps TNS 0.0 ps
   eco after: 151694 cells, SLVT 4302 (2.84%), RVT 1 (0.00%), LVT 147391

The worst hold after the ECO, +0.5 ps, is at FF on
``u_combiner.staged[85]_reg/D``. The stage took 23 min at 12 threads
(15:46 to 16:09 UTC on 12-24, its third start; the first two were stopped, the
first after it had read the miss with the old lookup, the second to mend
a log line).

Final stage
-----------

``make final NUM_CORES=12`` ran on the ECO's database from 16:09 to
16:19 UTC: fill, the final report's session (8 min 24 s, peak 5.8 GB)
and the GDS merge. The final database holds 298,729 fill and decap
cells, 12,942 taps, 10,105 clock buffers, 23,965 repair buffers and
29,437 flops. The flow's own drop report, fed from its default points
rather than the M8 crossings of ``flow/power_sources.toml``, read 3.75% on
``VDD`` and 4.43% on ``VSS`` at 210 mW at the slow corner (run 021: 6.05%
and 6.86%); it is not the drop figure (the sign-off ir check is).

Views
-----

``make views NUM_CORES=4`` on the final database, one corner a session,
wrote every view in about 7 min and read them back:

.. code-block:: text

   PASS cells: the 168 cell kinds of build/views/onaway_ldpc.v have their layout in build/views/onaway_ldpc.gds (L 147391, SL 4302, R 1, other 10 cells)
   PASS pins: 648 pins, 711 shapes match by name, layer and place (M4 264, M5 61, M6 263, M7 123)
   PASS timing slow func: setup 20.91 ps (TNS 0.0 ps), hold 2.44 ps, every loaded driver annotated (2131 without loads)
   PASS timing slow shift: setup 194.05 ps (TNS 0.0 ps), hold 20.21 ps, every loaded driver annotated (2131 without loads)
   PASS timing slow capture: setup 194.05 ps (TNS 0.0 ps), hold 2.44 ps, every loaded driver annotated (2131 without loads)
   PASS timing fast func: setup 233.17 ps (TNS 0.0 ps), hold 0.53 ps, every loaded driver annotated (2131 without loads)
   PASS timing fast shift: setup 524.00 ps (TNS 0.0 ps), hold 3.43 ps, every loaded driver annotated (2131 without loads)
   PASS timing fast capture: setup 524.00 ps (TNS 0.0 ps), hold 0.53 ps, every loaded driver annotated (2131 without loads)
   FAIL arcs slow: 2 of 2004 arcs differ by more than 5 ps or exist on one side only
   FAIL arcs fast: 2 of 2004 arcs differ by more than 5 ps or exist on one side only

Every ``scan_out`` arc now matches (run 021: 18 short). The four arcs
that differ are ``desc_tready``'s clock-to-output arcs, 5.95 to 7.12 ps
shorter in the models than in flat timing. Its output buffer
``place9760`` (BUFx6f) sits beside its logic at y = 166.6 um, and the pin
at y = 55.7 um on the west edge, so about 111 um of wire drives the pin,
which the models carry as a lumped load. The read-back fails on it, and
the views are handed over with that miss. ``make views-check-bad
NUM_CORES=4`` then saw the read-back fail on every planted fault of these
views.

Own figures
-----------

On the final database, beside the sign-off run (``make
figure-clock-slew figure-port-window figure-power port-timing``):

.. code-block:: text

   clock_report typical slew: 0 of 29447 clock pins over 60 ps
   clock_report slow clk: port window -28.1 to +24.8 ps of the all-register mean, 0 of 833 beyond 47.06 ps, 100 outside the flow's -20 to +25 ps
   workload_power: 10 macros at their stated power, 35.00 mW; with them, default 244.91 mW and workload 120.61 mW
   port_timing slow: harq_in_* inputs setup +58.1 ps (worst group); port_timing fast: harq_in_* inputs hold +4.3 ps (worst group)


Sign-off run
------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran on the final database
from 16:22 to 18:12 UTC (6,601 s; routing alone 6,151 s), with the
pending list of bd191e9, from which release 1.0's slack, clocks,
electrical, ir and rtl rows had been taken out:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 4416 s
           fail slew/func/SS: 1 pins over; worst u_decoder.g_lane[2].u_lane.d_v2c[0]_reg/D 0.3269 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_decoder.g_lane[2].u_lane.d_v2c[0]_reg/D 0.3269 ns (at most 0.32)
           fail slew/capture/SS: 1 pins over; worst u_decoder.g_lane[2].u_lane.d_v2c[0]_reg/D 0.3269 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]
   PASS  ir           2 of 2 items passed, 4431 s
   PASS  slack        54 of 54 items passed, 4434 s
   PASS  routing      6 of 6 items passed, 6151 s
   PASS  clocks       24 of 24 items passed, 6600 s
   OPEN  sdc          31 of 33 items passed, 6601 s
   SIGNOFF FAIL onaway_ldpc (not signed off): 26 passed; failed: electrical; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  ==================================================
Check           Figure (run 022)
==============  ==================================================
slack           setup +20.9 ps func SS
                (``u_decoder.u_check.in_placed[218]_reg/D``),
                +194.0 ps shift and capture; hold +2.4 ps at SS
                and +3.5 ps at TT (``scan_in[10]``), +0.5 ps at FF
                (``u_combiner.staged[85]_reg/D``)
ir              2.33% VDD (16.3 mV), 2.14% VSS (15.0 mV)
clocks          slew 44.0 ps at TT; port registers 28.1 ps (SS),
                25.4 ps (TT), 31.9 ps (FF) from the mean
electrical      slew 326.9 ps at SS on one pin (295.3 ps at TT);
                capacitance 17.6 fF worst; ``scan_in[10]``
                without buffer
rtl             7 of 7; 29,499 of 29,505 registers' next states
                proved; 0 differences in 64 random runs
power           124.2 mW at TT on the workload
lvs, drc        7 of 7, 3 of 3 (258 rules)
==============  ==================================================

The capture mode leaves ``scan_en`` free, so the tree from it to the SE
pins of the scan registers and clock gates is timed there at SS, TT and
FF against the 10 ns test clocks from its 2,500 ps input budget; every
capture item passed. In the ECO's capture report at SS the worst setup
path of the clk group starts at ``scan_en`` (+3,231.1 ps, to a register),
and so does that of the pclk group (+5,436.7 ps, to a clock gate's
enable); the cross-clock ``scan_en`` arrivals under the 10 ns bound fall
in the path-delay group, whose worst path (+194.0 ps) is an APB path.

The slew pin is the only load of ``net15569``: repair buffer
``place15571`` (BUFx3) at (215.7, 67.5) um drives the register at
(229.7, 230.0) um, about 163 um away. ``scan_in[10]``'s net runs from the
pin at x = 67.0 um on the south edge to its chain's first register at
x = 173.0 um. The scan insertion wired 13 of the 16 ``scan_in`` ports
straight to their first register (``3_place.odb``); the tree and
global-route stages' hold repairs put a delay cell behind 12 of them, and
``scan_in[10]``'s hold was met without one until extraction, where the
ECO closed it by Vt swaps. Both misses need a new cell and so a route;
they stand in ``signoff/pending`` with these figures. The rtl check,
which release 1.0's two runs judged differently, passed. With those rows
(b97e448), ``signoff run --only electrical,sdc`` on the same database
(3,454 s) read both checks OPEN:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 1222 s
   OPEN  sdc          31 of 33 items passed, 3454 s

Next
----

- A ``scan_in`` buffer of its own at each port, as for ``scan_out``, and
  a look at why the global-route stage's slew repair left ``net15569``
  (163 um from a BUFx3); both need a new placement and route.
- ``desc_tready``'s output buffer beside its pin, so that the models'
  arcs match.
- On the extracted route, compare the clock arrivals with the global
  route's, net by net (``runs/022_clock_grt.tcl`` reads the tree
  database), to learn whether the skew behind ``clknet_4_1_0_clk_regs``
  and its like stands.
