Clock-gate spans, the router's memory and its pass schedule (run 019)
=====================================================================

Run 019 builds the RTL of commit 981a33e with the flow of this session:
synthesis and the floorplan were reused from run 017 (same inputs), then
placement and the tree stage at 6 threads, global routing at 6 and
detailed routing at 14. Two trials on run 017's global-route database come
first, since they set the route stage.

Router memory
-------------

Run 017's router held 41.5 GB at the end of its first pass, with every
window freed. We ran the same first pass on run 017's global-route database
with jemalloc preloaded, at the same 8 threads, and stopped it at 20%:

=================  ======================  ======================
Point in pass 0    glibc (run 017)         jemalloc
=================  ======================  ======================
Before the pass    5.1 GB                  2.5 GB
10%                4:05, 21.7 GB, 0        3:27, 19.6 GB, 0
20%                7:45, 33.0 GB, 7,542    6:32, 6.3 GB, 7,542
=================  ======================  ======================

Each cell gives elapsed time, resident memory and markers. The markers
are the same, and the time is 16% shorter. The freed memory of finished
windows goes back to the system under jemalloc, so most of the 41.5 GB was
the allocator's. The peak is not: it comes from the windows of one batch
that live at the same time. In the schedule trial below (jemalloc, 9
threads) the router stood at 31.2 GB at 40% of the first pass and 37.9 GB
at 90%, and its memory cgroup recorded 40.4 GiB at most, page cache
included (glibc: 44.4 GB peak at 8 threads).

The route stage now runs the router under jemalloc (``flow/router_env.sh``,
Debian's ``libjemalloc2``) and in a memory cgroup of its own with a limit
2 GiB under the machine's memory, so that an overrun stops the router and
not another job. Its thread count is pinned at 14, which the peak allows:
at 10% of run 019's first pass the router stood at 21.9 GB at 14 threads,
against 19.6 to 19.7 GB at 8 and 9.

Pass schedule
-------------

The router's stock schedule follows its first pass with two passes that
rip up and reroute every net of every window holding a marker, with three
maze iterations each. After the first pass of runs 016 and 017 about seven
markers stood in every window, so each of those passes is a second full
route of the die (two hours each at 8 threads). The passes from the
fourth on rip up only the nets at markers, with eight maze iterations and
marker costs. The stage now runs the schedule itself, one pass at a time
(``detailed_route -single_step_dr`` and ``drt::step_dr``), and leaves out
the two full rip-up passes. Every pass writes its count, time and memory
to ``5_route_passes.txt``, and a first pass that returns in under a
minute stops the stage, since a marker-driven pass on a database without
markers reports zero at once.

The trial ran that schedule on run 017's global-route database at 9
threads, beside run 019's tree stage at 6:

=====================  =====================  =====================
Pass 1                 Stock (run 017)        Marker-driven (trial)
=====================  =====================  =====================
Rip-up                 all nets, 3 iterations nets at markers, 8
10%                    12:58, 39,802          12:24, 39,802
20%                    25:49, 30,960          23:43, 30,194
30%                    34:24, 29,024          not reached
=====================  =====================  =====================

The first pass was the same in both (39,802 markers, 66 min in the trial
against 71). Over the first fifth of pass 1 the marker-driven pass ran at
the stock pass's speed and removed slightly more markers. Both passes
visit nearly every window, which suggests that their time goes into
setting up and checking the windows more than into the nets rerouted. We
did not profile the router to confirm it. The trial was stopped
there to free the memory for run 019's route, so the later passes were not
compared on this database.

Clock-gate groups by span
-------------------------

``runs/019_leaf_slew.tcl`` (TT, M6 clock wires, placement parasitics) gave
35 leaf nets over the 60 ps clock-slew limit on run 017's tree, up to
225 ps. Every one hung below a clock gate whose registers spread over 50 to
160 um, while the other 3,452 leaves spanned 11 um on average. The gate
split (``flow/icg_split.tcl``) now also splits a group until it fits a
20 um square (``ICG_MAX_SPAN``). It made 2,171 copies of 241 of the 335
gates.

===================================  ===================  ===================
Tree stage figure                    Run 017              Run 019
===================================  ===================  ===================
Clock-gate copies                    not recorded         2,171
Leaves over 60 ps at TT              35                   1 (104.4 ps)
Setup WNS before repair              -403.3 ps, 2,411     -407.5 ps, 2,509
Setup WNS after worst-path repair    -134.2 ps, 1,365     -71.4 ps, 765
Worst endpoint after repair          clock-gate enable    transposer data
Hold cells (5 ps margin)             4,762                4,406
Design-rule buffers after restitch   none                 1,399
===================================  ===================  ===================

The leaf left over 60 ps is ``clknet_3_6__leaf_pclk_regs``, nine APB-clock
registers spread over 157 um, on a tree that no gate splits.

Clock-gate enables
------------------

``make enable-report`` lists the worst enable paths with the clock arrival
at each end. On run 017's tree the worst was -136.5 ps
(``ext_wr_ready_reg`` to ``icg_split_506``), with the gate clocked 229 ps
before its launch register and 255 ps of slew at the enable. On run 019's
tree stage's final database the worst enable is -58.1 ps:

.. code-block:: text

   -58.1  u_decoder.u_check.st_next[7]_reg  icg_split_974   512.3  335.9  176.4  71.3  -55.5  6
   -51.9  u_combiner.head[0]_reg            _207486_        530.9  340.1  190.8  75.0  -51.7  12
   -45.9  u_decoder.u_check.st_next[2]_reg  icg_split_912   513.6  335.8  177.8  67.7  -50.1  6
   enable_report: 50 paths, gates clocked 179.0 ps before their launch registers on average

The columns are slack, launch register, gate, launch and gate clock
arrivals, their difference, enable slew and the gate's setup time, in ps.
The gates still lead their launch registers by 179.0 ps on average (191.0
on run 017). The launch registers of the worst paths are clocked at 512
to 531 ps and their gates at 336 to 341 ps, while the 830 port registers
average 440 ps. The span split took the enable slews down (255 ps at the
worst enable of run 017, 71 ps now) but not the lead. The target of
-40 ps after the tree is not met.

The expanded clock paths of the worst one show why. The tree builder puts
the gates on one tree and the ungated registers on another, and delays the
second by a chain of seven ``delaybuf`` cells at its root (160 ps), so that
the ungated registers meet the gated ones below the gates:

.. code-block:: text

    72.8   72.8 ^ clk (in)
    38.5  111.3 ^ delaybuf_847_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
    20.1  233.9 ^ delaybuf_853_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
    66.9  511.9 ^ clkbuf_leaf_127_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     0.4  512.3 ^ u_decoder.u_check.st_next[7]_reg/CLK (SDFHx1_ASAP7_75t_L)
   ...
    34.4 1276.4 ^ clkbuf_leaf_455_clk/Y (BUFx12f_ASAP7_75t_L)
     0.6 1277.1 ^ icg_split_974/CLK (ICGx4_ASAP7_75t_L)
   -55.5 1193.6   library setup time

We read the lead as the gate's own insertion delay to its registers. The
enable logic (fifteen cells after ``st_next[7]_reg``, 739 ps from its clock
pin) does not fit in the rest of the cycle, and moving the gates lower in
the tree would move their registers later by the same amount. The remaining fix is in the RTL,
where the failing enables can be computed a cycle early from registers
(``runs/019_clock_paths.tcl``).

Hold margin
-----------

The tree stage first closed hold with a 40 ps margin, the gap between
placement estimates and extraction on run 017's first pass. It found
44,311 endpoints under that margin and put in 33,866 ``HB4xp67`` cells,
raising the instance count to 187,740, and left one scan input at
-39.8 ps. That would have cost the router more than the ECO's repair of
run 017's extracted misses (801 cells), so the stage was run again with
the 5 ps margin and the rest is left to the ECO, whose route is a stage of
its own.

Detailed routing
----------------

Run 019's route stage ran the flow's schedule at 14 threads under
jemalloc, with nothing heavy beside it but CI at two jobs (niced) during
passes 1 and 2. Each line is from ``5_route_passes.txt``; the peak is the
router's own high-water mark in GiB:

.. code-block:: text

   setup: 56 s, 3.4 GB, peak 4.8 GB, 14 threads
   pass  0: {7 0 3 8 0 8 0.95 1 1} 40598 violations, 3174 s, 5.1 GB, peak 43.1 GB
   pass  1: {7 0 8 8 32 16 0.95 0 0} 11925 violations, 4319 s, 7.3 GB, peak 43.7 GB
   pass  2: {7 -1 8 8 32 16 0.95 0 0} 178 violations, 2380 s, 7.0 GB, peak 43.7 GB
   pass  3: {7 -2 8 8 32 16 0.95 0 0} 4 violations, 167 s, 4.7 GB, peak 43.7 GB
   pass  4: {7 -3 8 8 32 16 0.95 0 0} 3 violations, 31 s, 4.7 GB, peak 43.7 GB
   pass  5: {7 -4 8 8 32 16 0.95 0 0} 3 violations, 35 s, 4.7 GB, peak 43.7 GB
   pass  6: {7 -5 8 8 32 16 0.95 0 0} 2 violations, 151 s, 7.2 GB, peak 43.7 GB
   pass  7: {7 -6 8 8 32 16 0.95 0 0} 2 violations, 8 s, 7.0 GB, peak 43.7 GB
   pass  8: {7 0 8 16 32 24 0.95 0 0} 2 violations, 7 s, 6.8 GB, peak 43.7 GB
   pass  9: {7 -1 8 16 32 24 0.95 0 0} 2 violations, 43 s, 5.7 GB, peak 43.7 GB
   pass 10: {7 -2 8 16 32 24 0.95 0 0} 2 violations, 0 s, 5.7 GB, peak 43.7 GB
   Error: detail_route.tcl, 94 detail_route: pass 10 returned in 0 s with 2 violations

The first pass took 53 minutes against 71 at 8 threads under glibc (run
017), for a similar count. The two marker-driven passes after it took the
count from 40,598 to 178 in 1 h 52 min, and passes 3 to 9 to 2 in 7
minutes more: 2 h 53 min from the global route to two violations, within
one sitting. Pass 1 over the die:

=======  ===================  ===================
Pass 1   Elapsed              Markers
=======  ===================  ===================
10%      10:49                40,598
20%      19:20                31,249
30%      24:17                29,074
50%      38:00                22,626
80%      57:10                15,644
100%     72:00                11,925
=======  ===================  ===================

The stage then stopped itself. Its guard against a pass that reports a
count without routing took pass 10, which had only the windows of two
markers to visit, for such a pass, and raised an error before the router
wrote its wires, so no database was kept. The guard now applies to the
first pass only, which routes every net and must take a minute or more,
and the stage writes its database with any violations left for sign-off
to judge. The route was started again from the same global route at
22:24 (same schedule and threads, so the same passes are expected).

The memory limit of the stage's cgroup was raised by hand from 44 to
45.5 GiB during pass 0, when the router stood at 42 GiB with its peak
still to come. A reading beside the router was stopped by the kernel for
memory, and a trial of the ECO stage beside it was stopped to give the
router room. The limit now leaves 2 GiB of the machine.

Second route
------------

The route stage ran again from the same global route with the guard on
the first pass only, at 14 threads and with nothing heavy beside it:

.. code-block:: text

   setup: 45 s, 3.6 GB, peak 4.8 GB, 14 threads
   pass  0: {7 0 3 8 0 8 0.95 1 1} 40598 violations, 2246 s, 5.9 GB, peak 43.1 GB
   pass  1: {7 0 8 8 32 16 0.95 0 0} 11925 violations, 3920 s, 8.0 GB, peak 43.8 GB
   pass  2: {7 -1 8 8 32 16 0.95 0 0} 178 violations, 2492 s, 7.1 GB, peak 43.8 GB
   pass  3: {7 -2 8 8 32 16 0.95 0 0} 4 violations, 172 s, 4.9 GB, peak 43.8 GB
   pass  4: {7 -3 8 8 32 16 0.95 0 0} 3 violations, 28 s, 4.6 GB, peak 43.8 GB
   pass  5: {7 -4 8 8 32 16 0.95 0 0} 3 violations, 28 s, 4.7 GB, peak 43.8 GB
   pass  6: {7 -5 8 8 32 16 0.95 0 0} 2 violations, 132 s, 7.3 GB, peak 43.8 GB
   pass  7: {7 -6 8 8 32 16 0.95 0 0} 2 violations, 8 s, 7.1 GB, peak 43.8 GB
   pass  8: {7 0 8 16 32 24 0.95 0 0} 2 violations, 8 s, 6.6 GB, peak 43.8 GB
   pass  9: {7 -1 8 16 32 24 0.95 0 0} 2 violations, 47 s, 5.7 GB, peak 43.8 GB
   pass 10: {7 -2 8 16 32 24 0.95 0 0} 2 violations, 0 s, 5.7 GB, peak 43.8 GB
   pass 11: {7 -3 8 16 32 24 0.95 0 0} 2 violations, 0 s, 5.7 GB, peak 43.8 GB
   pass 12: {7 -4 8 16 32 24 0.95 0 0} 2 violations, 0 s, 5.7 GB, peak 43.8 GB
   pass 13: {7 -5 8 16 32 32 0.95 0 0} 2 violations, 9 s, 5.5 GB, peak 43.8 GB
   pass 14: {7 -6 8 16 32 32 0.95 0 0} 2 violations, 47 s, 5.8 GB, peak 43.8 GB
   pass 15: {7 -3 8 8 32 32 0.95 1 0} 2 violations, 16 s, 4.5 GB, peak 43.8 GB
   pass 16: {7 0 8 32 32 32 0.95 0 0} 2 violations, 8 s, 4.5 GB, peak 43.8 GB
   pass 17: {7 -1 8 32 32 32 0.95 0 0} 2 violations, 44 s, 5.7 GB, peak 43.8 GB
   pass 18: {7 -2 8 32 32 80 0.95 0 0} 2 violations, 7 s, 5.6 GB, peak 43.8 GB
   pass 19: {7 -3 8 32 32 80 0.95 0 0} 2 violations, 42 s, 5.7 GB, peak 43.8 GB
   pass 20: {7 -4 8 32 32 80 0.95 0 0} 2 violations, 0 s, 5.7 GB, peak 43.8 GB
   pass 21: {7 -5 8 8 32 80 0.95 2 0} 2 violations, 7 s, 5.9 GB, peak 43.8 GB
   pass 22: {7 -6 8 32 32 80 0.95 0 0} 2 violations, 8 s, 5.5 GB, peak 43.8 GB
   pass 23: {5 -2 8 8 32 80 0.95 1 0} 2 violations, 38 s, 4.4 GB, peak 43.8 GB
   pass 24: {7 0 8 64 64 80 0.95 0 0} 2 violations, 8 s, 4.4 GB, peak 43.8 GB
   pass 25: {7 -1 8 64 64 80 0.95 0 0} 2 violations, 49 s, 5.8 GB, peak 43.8 GB
   pass 26: {7 -2 8 64 64 80 0.95 0 0} 2 violations, 0 s, 5.8 GB, peak 43.8 GB
   pass 27: {7 -3 8 64 64 80 0.95 0 0} 2 violations, 0 s, 5.8 GB, peak 43.8 GB
   pass 28: {7 -4 8 8 32 400 0.95 2 0} 2 violations, 7 s, 5.7 GB, peak 43.8 GB
   pass 29: {7 -5 8 64 64 400 0.95 0 0} 2 violations, 8 s, 5.6 GB, peak 43.8 GB
   pass 30: {7 -6 8 64 64 400 0.95 0 0} 2 violations, 50 s, 5.8 GB, peak 43.8 GB
   pass 31: {3 -1 8 8 32 400 0.95 1 0} 2 violations, 22 s, 4.6 GB, peak 43.8 GB
   detail_route: 2 violations left after the last pass

It ended after 32 passes with 2 violations, in 2 h 38 min from setup to
the last pass, peak 43.8 GiB. The counts differ slightly from the first
route's at the same point of pass 1, so the passes do not repeat exactly at
14 threads.

The two that stay are M4 spacing markers where a stacked macro meets the
one above it: the ``rd[0]`` pin of the upper macro (posterior bank 1, and
the schedule table) sits at its lower edge, 0.02 um from the obstruction
of the macro below (posterior banks 0 and 2), at y = 124.0 um:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_decoder.u_posterior.g_bank\[0\].macro.macro net:u_decoder.u_posterior.g_bank\[1\].macro.rd[0]
     bbox = (58.8700, 123.9840) - (58.8940, 124.0320) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_decoder.u_posterior.g_bank\[2\].macro.macro net:u_decoder.u_scheduler.table_macro.rd[0]
     bbox = (104.1280, 123.9840) - (104.1460, 124.0320) on Layer M4

No pass of the router can clear them, since both shapes are fixed. The
stacked macros need a gap of at least one M4 spacing between them in the
floorplan. The routed database (1,538,951 um of wire, 1,614,678 vias) is
kept in the build as the route stage's result.

ECO on the route
----------------

``make eco`` was started on the second route at the end of the session.
Its extraction of the routed database gave, before any swap:

.. code-block:: text

   eco routed: setup WNS -122.3 ps, hold WNS -44.0 ps
   eco routed shift: hold WNS -25.9 ps

The estimates of the tree stage read setup at -71.5 ps and hold at
+3.7 ps, so extraction read setup 51 ps and hold 48 ps worse. The stage
then ran its three rounds of Vt swap:

.. code-block:: text

   eco routed capture: hold WNS -44.0 ps
   slvt_swap: 2931 cells to SLVT, SLVT now 10685 of 454713 cells (2.35%)
   eco slvt 1: setup WNS -119.1 ps, hold WNS -44.0 ps
   eco slvt 3: setup WNS -104.3 ps, hold WNS -44.0 ps
   eco swapped shift: hold WNS -25.9 ps
   eco swapped capture: hold WNS -44.0 ps

The swap alone took setup from -122.3 to -104.3 ps, so the rest needs the
cell changes of ``make eco-route``, which has not run, as has hold in
every mode. The swap's own count includes the filler cells of the routed
database (454,713 cells), so its percentage is not the Vt share; the Vt
script was not run on this database. The picture in
``doc/layout_routed.png`` is this route, streamed by ``make
layout-snapshot``.

