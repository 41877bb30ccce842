Release 1.0 of onaway_ldpc
==========================

Release 1.0 is the first release of the block with a final layout, a
whole sign-off run on it and the hand-off views made from it. It is
**not signed off**: the sign-off command read SIGNOFF FAIL, and four
classes fail on the layout. It serves trial integration and the review
of the open items, not tape-out.

The chain
---------

Run 021, the third closure attempt (``runs/021_third_closure.rst``):

- RTL of f915b32, flow of 6f12e8a through the global route, built again
  from an empty build at those commits;
- detailed route at cbc6fed (markers of every pass written), 5 h 1 min at
  14 threads;
- ECO at c233bd6, which times each mode from the project SDC;
- final stage and GDS at c3d4735, whose stage inputs equal those of
  c233bd6.

The tag v1.0 is on c233bd6, the last commit that changed an input of a
stage of this chain. Later commits change the views' RVT check for fill
cells (c652914), the own checks and the sorting of the electrical report
(82b5c1f), the pending list and the notes, none of which is an input of a
stage.

Contents
--------

==================================  ==========================================
Item                                Where
==================================  ==========================================
RTL, testbench, model, vectors      ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
Constraints (func, shift, capture)  ``constraints/onaway_ldpc.sdc``
Flow and its configuration          ``flow/``, ``Makefile``
Sign-off configuration, open items  ``signoff/onaway_ldpc.toml``, ``signoff/pending``
Run record and run table            ``runs/021_third_closure.rst``, ``runs/runs.csv``
Integration notes                   ``doc/integration.rst``
Routed layout picture               ``doc/layout_routed.png``
Hand-off views                      ``make views`` from the final database: GDS,
                                    LEF, Liberty at SS and FF, netlist, SPEF,
                                    an SDC for each mode (not committed; the
                                    flow rebuilds them)
==================================  ==========================================

Sign-off result
---------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on run 021's final database,
2 h 34 min:

.. code-block:: text

   SIGNOFF FAIL onaway_ldpc (not signed off): 21 passed; failed: routing, ir, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  ========  ==================================================
Check           Result    Figure or note
==============  ========  ==================================================
lock            pass      2 of 2
design          pass      14 of 14
size            pass      2 of 2
structure       pass      7 of 7
equiv           pass      6 of 6
bench           pass      16 of 16 bench runs
crossings       pass      10 of 10
coverage        pass      3 of 3
placement       pass      4 of 4
lvs             pass      7 of 8; the eighth item was its stale pending row
grid            pass      7 of 7
parasitics      pass      3 of 3
corners         pass      14 of 14
power           pass      4 of 4; 123.2 mW
rtl             pass      7 of 7; 6 of 89,564 compare points rest on
                          20,000 random cycles
gatesim         pass      24 of 24
exceptions      pass      3 of 3
constrained     pass      26 of 26
sdc             pass      33 of 33
macros          pass      15 of 15
mutants         pass      2 of 2; seven survivors listed in the README
goals           pass      5 of 5
drc             pass      3 of 4; the fourth item was its stale pending row
routing         pass      6 of 7; the seventh item was its stale pending row
slack           open      45 of 54; see below
clocks          open      21 of 24; see below
electrical      open      9 of 19; see below
ir              fail      0 of 2; see below
==============  ========  ==================================================

Frozen, antenna, rebuilt, levels, faults and record were not applicable:
the configuration freezes nothing and lists no rebuilt view or fault, the
kit has no antenna rules, no macro is a hardened block, and the record
check writes its figures to ``runs/signoff.csv`` without a comparison.

LVS, drc and routing failed only because their rows in ``signoff/pending``
were still listed though nothing failed under them. The rows are removed,
and ir has its row.

A second whole run on the same files (2 h 24 min) read:

.. code-block:: text

   SIGNOFF FAIL onaway_ldpc (not signed off): 23 passed; failed: rtl; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

LVS (7 of 7), drc (3 of 3) and routing (6 of 6) passed outright. The rtl
check failed (5 of 6): 231 of 29,445 registers' next states differ from
the RTL, where the first run had passed it on the same files, and where
the same second run proved the final netlist equal to the synthesised one
(equiv) and passed the bench on both netlists (gatesim). It stands in
``signoff/pending`` as a tool row, to be run again alone.

Listed misses
-------------

==============  ===========================  ================================
Class           Best figure (run 021)        Cause read from the report
==============  ===========================  ================================
slack, setup    -26.4 ps at func SS on 11    clock-gate enables from
                endpoints                    ``u_decoder.u_check.ra_stall_reg``;
                                             the tree clocks each gate ahead of
                                             its registers, and the repair
                                             after global routing stopped at
                                             +10.9 ps against its 35 ps target
                                             (finding E2)
slack, hold     -5.3 ps at func FF on 10     worst on scan-input paths; hold
                endpoints, -1.1 ps at TT     read better at the global route
                                             than extracted (finding E3)
slack, hold     -63.9 ps in shift and        ``presetn`` and ``rst_n`` to their
(test modes)    capture at SS                synchronizers' first stage; timed
                                             in those modes only from the ECO
                                             on (finding E4), beyond an RVT
                                             swap's reach
clocks          123.1 ps slew at TT on 2     the APB reset synchronizer's
                pins, limit 60 ps            stages sit beside the ``presetn``
                                             pin, and the tree hung them on a
                                             leaf whose buffer is 120 um away
electrical      148 slew pins at SS (worst   101 on 65 nets that a scan flop
                425.0 ps), limit 320 ps;     drives over 117 to 137 um, which
                10 unbuffered ``scan_out``   met the limit at the global
                ports                        route's estimate; the scan
                                             restitch joins each chain end to
                                             its port after the ports were
                                             buffered
ir              5.65% VDD, 5.58% VSS,        rows beside the posterior bank 0
                limit 3%                     SRAM, cut by it, fed from one side
                                             16 to 19 um from an M5 strap
rtl             first run pass, second       two verdicts on one set of
                fail: 231 registers differ   files; the second run read the
                                             RTL again on another path
                                             (tool row)
==============  ===========================  ================================

Beside the sign-off classes:

- The router leaves two M2 spacing markers under the tree's non-default
  rule: each clock-gate copy abuts the root buffer of its leaf tree, and
  the jog between them runs 27 nm from the rail where the rule asks 36 nm.
  The sign-off routing check holds those nets to the LEF's spacing and
  passes them.
- The views' read-back fails 18 of 2,004 port arcs, the clock-to-output
  arcs of ``scan_out[0]`` to ``[3]`` and ``[13]``, 5.0 to 8.4 ps short in
  the models, since the models lump those ports' long output wires.
- The cell count (147,255 in the final layout) stays well above the
  statement of work's 50,000 (``signoff/pending``, row ``cells``).
- 315 RVT cells, most of them the design-rule repair's buffers, stood in
  the layout before the ECO although the flow bars RVT.

Own figures on the final database
---------------------------------

- Scan shift through all 16 chains: pass (29,419 flops, 119 s).
- Vt: SLVT 2.46% (limit 28%), RVT 0.23%.
- Port registers' clock: -24.2 to +16.6 ps of the mean at SS, 0 of 832
  beyond 47.06 ps.
- Power at SS: 119.4 mW under the workload's activity, 203.7 mW at the
  default activity, each with the macros' stated 35.0 mW.
- Port timing from the views: every port group meets its func budget at
  SS and FF; worst +10.0 ps setup (``dec_tready``), +3.7 ps hold
  (``llr_*`` at FF).

What comes next
---------------

Release 1.1 is the fourth closure attempt, one more chain from the global
route with the causes above cut there: the enables from
``ra_stall_reg``, the slew margin from this release's sorted misses, the
reset ports' hold in the test modes, a buffer on every ``scan_out``
port, the APB synchronizer's leaf, straps of each net at the SRAMs'
sides, and the two M2 markers.
