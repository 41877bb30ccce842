Whole sign-off of run 014, and the flow fixes it called for
==========================================================

We ran the sign-off command whole, for the first time, on run 014's final
database (first-pass route, flow at e6d2aa2, RTL c4f14ec), and then changed
synthesis, the tree stage and global routing for the faults it found.
The rebuild with those changes (run 015) reached the tree stage and global
routing in this session; it was not routed.

Whole sign-off of run 014
-------------------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` took 2 h 56 min (the routing
check alone 10,548 s). The figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL onaway_ldpc (not signed off): 21 passed; failed: routing, drc, clocks;
     open: rtl, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  routing      4 of 41 items passed, 10548 s
   FAIL  drc          3 of 17 items passed, 7026 s
   FAIL  clocks       18 of 24 items passed, 7421 s
         fail port_skew/func/SS/clk: 0.069766 ns (at most 0.04706), u_desc_port.ready_reg/CLK; 143 of 832 port registers over
         fail slew/func/TT: 354.68 ps (at most 60), u_decoder.u_posterior.queue_data[1][218]_reg/CLK; 440 of 29225 pins over
   PASS  bench, coverage, mutants, gatesim, equiv, structure, crossings, size, placement, macros,
         grid, power, ir, parasitics, corners, sdc, constrained, exceptions, goals, design, lock

The routing check read 41,981 violations back from the layout, 17,022 of
them M2 end-of-line keep-out and 5,716 M2 shorts, the same mix as the
router's own 64,030 after its first pass. The deck found 14 of 17 rules
broken on the 188 windows it drew. Routing, drc and clocks are now open
items with their figures, beside rtl, lvs, slack and electrical.

The project's own checks passed on the same final database (``make
check-own``): the scan shift through all 16 chains of the final netlist
(29,225 flops, lengths 322 to 1,927, 94 s), the four-state reset check and
the Vt mix (SLVT 1.85%).

Register names and the rtl check
--------------------------------

The rtl check left 2,754 RTL registers and 2,725 netlist registers without a
partner, and 2,688 of them were the transposer's fill buffer. The RTL
declares it as ``logic [127:0] fill_buf [24]``, which reads as a memory.
Yosys's coarse pass widened that memory, so its flops came out named after
the first word with a running bit index (``fill_buf[0][1000]_reg`` for the
RTL's ``fill_buf[7][104]``). Unpartnered, they left everything they feed
unproved as well.

Synthesis now runs ``proc`` and ``memory -nowiden`` before the coarse pass
(``flow/synth.tcl``), which maps every memory to flops word by word under
its RTL name. The check was run on the new synthesized netlist with a
scratch copy of the configuration that pointed the layout at
``1_synth.odb``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 745 s

The netlist has 135,403 cells against 135,716 before. The final layout of
run 014 still carries the old names, so the open item stays until a final
layout is built from the new netlist.

Clock-gate split and the scan enable
------------------------------------

The tree stage now splits the clock gates before it buffers ``scan_en``, so
the buffer tree sees every copy's SE pin. Counted by
``runs/014_se_nets.tcl`` after the tree:

=================================  ==============  ==============
Figure                             Run 014         Run 015
=================================  ==============  ==============
Nets feeding clock-gate SE pins    167             665
Gates on the largest of them       99              12
=================================  ==============  ==============

Setup repair after the tree
---------------------------

The first attempt of run 015's tree stage repaired setup as before, over
every failing endpoint. It reached its best slack at iteration 279 and then
ran for an hour without freeing one of the 6,532 failing endpoints:

.. code-block:: text

      279* |  19 |  203 |  56 |  3 | 12 | +0.0% | -130.646 | -20172.6 | -140730.8 | 6532 | icg_split_396/ENA
     1670* |  41 |  347 | 111 |  5 | 17 | +0.0% | -130.646 | -18836.2 |  -99984.0 | 6532 | icg_split_396/ENA

The worst path is a clock gate's enable. Its gate sits a level above its
registers, so it is clocked 164 ps before the launching register (410.8 ps
against 574.4 ps with placement parasitics), and the enable cone from
``u_decoder.u_posterior.queue_stall_reg`` is 14 cells deep. Run 013 ended
at -52.8 ps over the same kind of path. The memory mapping changed the
cone, and we have not compared the two nets gate by gate.

``-max_iterations 600`` did not end the repair (it passed iteration 1,100),
and ``TNS_END_PERCENT`` 10 followed the same course as 100 up to iteration
950. Both runs were stopped. A trial on the tree database with
``-repair_tns 0`` (without the tree stage's M5 clock-wire setting, so its
slack differs) left the worst-path phase after 466 iterations and 10
minutes, at -97.2 ps. The last-gasp phase that follows worked through the
2,368 endpoints still failing for 590 iterations more (TNS from -113.5 ns
to -61.6 ns) without moving the worst slack, and was stopped. The tree
stage now repairs with ``TNS_END_PERCENT`` 0 and ``SKIP_LAST_GASP`` 1.

The tree stage with that setting (flow at ded2e87, ``make cts`` at 12
threads) took 37 minutes, 13 of them in the clock-gate split and the
scan-enable repair ahead of the tree:

=================================  ==================  ==================
Figure                             Run 013 tree        Run 015 tree
=================================  ==================  ==================
Setup WNS before repair            -549.2 ps           -687.3 ps
Failing setup endpoints            11,611              6,532
Setup repair                       1,382 s             352 s
Setup WNS after repair             -52.84 ps, 479      -153.0 ps, 2,175
Hold before repair                 -125.6 ps, 4,545    -166.3 ps, 4,957
Hold buffers                       5,225               11,252
Setup / hold WNS at the end        -54.03 / +1.95 ps   -154.14 / +0.35 ps
=================================  ==================  ==================

The worst hold path before repair is a scan path into
``u_dec_port.m_tvalid_reg/SI``. We have not found why the hold buffers
doubled. They add 6,000 cells to what detailed routing has to connect.

Global routing layers
---------------------

Of the router's listed violations in run 014, 24,149 lie on M2 and 11,351 on
M3, mostly end-of-line keep-out, shorts and rechecks between signal nets,
while global routing used 26% of the resources. Global routing now offers
less of M2 (0.60) and M3 (0.45) and more of M5 to M7 (0.15), set in
``flow/pre_grt.tcl`` so that placement is unchanged.

Global routing of run 015's tree database at 14 threads (24 minutes with
pin access, the router itself 7 min 45 s) shows the demand moved up as
intended, with no overflow:

=========  ==================  ==================
Layer      Run 013 demand      Run 015 demand
=========  ==================  ==================
M2         580,375 (36.7%)     345,127 (44.6%)
M3         873,263 (40.1%)     647,524 (43.0%)
M4         406,748 (24.2%)     557,163 (33.1%)
M5         445,239 (23.4%)     564,750 (26.1%)
M6         247,546 (16.6%)     311,643 (18.4%)
M7         126,594 (8.4%)      165,692 (9.7%)
Wire       1,826,435 um        1,778,287 um
Vias       1,415,418           1,563,020
=========  ==================  ==================

The percentages are of each layer's resource after the adjustment, so M2's
rises while its demand falls by 41%. Whether the router's first pass gains
from it has not been tried: detailed routing takes about two hours and did
not fit in this session.

Continuing the router on a routed database
------------------------------------------

We tried to run the repair iterations from run 014's first-pass database,
with the router's per-iteration snapshots turned on, so that the repair
could span sessions. On a small test design this worked. On this design,
pin access took its usual time, and the first iteration over the existing
wires reached 10% after 20 minutes at 10 threads (the first pass from
global routing: 10% after 4.5 minutes at 14 threads) and reported nine pins
without an access point (DRT-1231):

.. code-block:: text

   route_repair: 150476 nets routed at the start
   [ERROR DRT-1231] Pin u_transposer.queue_data\[1\]\[83\]_reg/SI does not have access point
       Completing 10% with 0 violations.
       elapsed time = 00:19:41, memory = 30963.10 (MB).

The router restarts its schedule on such a database, and its first three
iterations only route what is unrouted, so every continuation would cost
several passes before any repair. We stopped the run and withdrew the
stage. The route stage still ends after its first pass.

Not done
--------

- Run 015 has not been routed in detail, so the effect of the layer
  adjustments on the router's violations is not known.
- The clock checks' port skew (70 ps against 47 ps) is a fault of the tree,
  not of the route, and has not been worked on.
- The rtl, electrical and clocks items are not judged on a layout of the new
  flow.
