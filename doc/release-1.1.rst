Release 1.1 of onaway_ldpc
==========================

Release 1.1 is run 022's layout, the fourth closure attempt, with a whole
sign-off run on its final database and the hand-off views made from it.
It is **not signed off**: the sign-off command read SIGNOFF FAIL, with 26
checks passed, electrical failing on four items and sdc open on its two
listed rows. It serves trial integration and the review of the open
items, not tape-out.

The chain
---------

Run 022 (``runs/022_fourth_chain.rst``), from an empty build:

- RTL of 8670b65, which mends release 1.0's three faults (c86206b,
  62982ae, 2bc35ed) and loads the decoder's stall in nine copies
  (70adf10);
- flow of 947c209 through the global route and the detailed route (2 h
  14 min at 14 threads, 0 violations after pass 6);
- ECO at 8ccf458 (Vt swaps only, which keep every wire), final stage and
  GDS on its database.

The tag v1.1 is on the commit of these notes. Between 8ccf458 and it, no
input of a stage changed: the later commits hold the pending list, the
run record, the README, the review table and these notes.

What changed since release 1.0
------------------------------

==================================  ==========================================
Release 1.0 miss                    Release 1.1
==================================  ==========================================
Setup -26.4 ps at func SS           +20.9 ps at SS, every setup item passes
Hold -5.3 ps func FF, -63.9 ps      +0.5 ps at FF, +2.4 ps at SS; every hold
in shift and capture (reset ports)  item passes in every mode
IR drop 5.65% VDD, 5.58% VSS        2.33% VDD, 2.14% VSS
Clock slew 123.1 ps at TT           44.0 ps at TT
148 slew pins at SS, 10 scan_out    1 slew pin at SS (326.9 ps), 1 scan_in
ports without buffer                port without buffer
rtl verdicts that differ            rtl 7 of 7
18 short scan_out model arcs        4 short desc_tready model arcs
==================================  ==========================================

The faults mended in the RTL each have a bench run that fails on
release 1.0's RTL and passes on this one: ``lap_gap`` (unreceived
positions of a partial last beat took stale staged values), ``len_err``
(LEN_ERR reported again by later blocks) and ``busy_held`` (a taken
descriptor not yet started was not BUSY, and TABLE_CMD was served).

The capture mode leaves ``scan_en`` free, so its tree to the SE pins of
the registers and clock gates is timed against the 10 ns test clocks at
SS, TT and FF from its 2,500 ps budget.

Contents
--------

==================================  ==========================================
Item                                Where
==================================  ==========================================
RTL, testbench, model, vectors      ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
Constraints (func, shift, capture)  ``constraints/onaway_ldpc.sdc``
Flow and its configuration          ``flow/``, ``Makefile``
Sign-off configuration, open items  ``signoff/onaway_ldpc.toml``, ``signoff/pending``
Run record and run table            ``runs/022_fourth_chain.rst``, ``runs/runs.csv``
Integration notes                   ``doc/integration.rst``
Routed layout picture               ``doc/layout_routed.png``
Hand-off views                      ``make views`` from the final database: GDS,
                                    LEF, Liberty at SS and FF, netlist, SPEF,
                                    an SDC for each mode (not committed; the
                                    flow rebuilds them)
==================================  ==========================================

Sign-off result
---------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on run 022's final database,
6,601 s:

.. code-block:: text

   SIGNOFF FAIL onaway_ldpc (not signed off): 26 passed; failed: electrical; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  ========  ==================================================
Check           Result    Figure or note
==============  ========  ==================================================
lock            pass      2 of 2
design          pass      14 of 14
size            pass      2 of 2; 113,695 cells, buffers and ties aside
structure       pass      7 of 7
equiv           pass      6 of 6
bench           pass      16 of 16
crossings       pass      10 of 10
lvs             pass      7 of 7
placement       pass      4 of 4
coverage        pass      3 of 3; lines 98.06%, branches 96.70%
grid            pass      7 of 7
power           pass      4 of 4; 124.2 mW at TT on the workload
gatesim         pass      24 of 24
rtl             pass      7 of 7
drc             pass      3 of 3; 258 rules
parasitics      pass      3 of 3
electrical      fail      15 of 19; see below
ir              pass      2 of 2; 2.33% VDD, 2.14% VSS
slack           pass      54 of 54; setup +20.9 ps, hold +0.5 ps
corners         pass      14 of 14
macros          pass      15 of 15
mutants         pass      2 of 2; seven survivors listed in the README
routing         pass      6 of 6
exceptions      pass      3 of 3
constrained     pass      26 of 26
clocks          pass      24 of 24; slew 44.0 ps at TT
sdc             open      31 of 33; the two listed limit rows
goals           pass      5 of 5
==============  ========  ==================================================

Frozen, antenna, rebuilt, levels, faults and record were not applicable:
the configuration freezes nothing and lists no rebuilt view or fault, the
kit has no antenna rules, no macro is a hardened block, and the record
check writes its figures to ``runs/signoff.csv`` without a comparison.

Listed misses
-------------

===============  ===========================  ================================
Item             Figure                       Cause
===============  ===========================  ================================
electrical,      1 pin at 326.9 ps at SS in   ``net15569``'s only load, 163 um
slew at SS       func, shift and capture      from its BUFx3 repair buffer
                 (limit 320 ps)
electrical,      ``scan_in[10]`` meets its    the scan insertion joins 13 of
port_buffers     first register with no       16 ``scan_in`` ports straight to
                 buffer                       their first register; the hold
                                              repairs put a delay cell behind
                                              12 of them
sdc, limits in   set_max_delay 10 ns against  ``scan_en``'s arrivals across
shift and        the locked 0.9412 ns         the two 10 ns test clocks; the
capture                                       locked limit is the func
                                              crossing bound, and no bound
                                              under one test period can hold
===============  ===========================  ================================

Each stands in ``signoff/pending`` keyed by its item. The first two need
a new cell and so a new placement and route. The third is a locked limit
that does not fit the test modes.

Beside the sign-off classes:

- The views' read-back fails four of 2,004 port arcs, the clock-to-output
  arcs of ``desc_tready`` at both corners, 5.95 to 7.12 ps short in the
  models, since its output buffer drives about 111 um of wire to the pin,
  which the models lump.
- The cell count (151,694 in the final layout) stays well above the
  statement of work's 50,000 (``signoff/pending``, row ``cells``).

Own figures on the final database
---------------------------------

- Scan shift through all 16 chains: pass (29,437 flops, 57 s).
- Vt: SLVT 2.84% (limit 28%), RVT 1 cell.
- Floorplan check: 64 of 64 items pass.
- Port registers' clock: -28.1 to +24.8 ps of the mean at SS, 0 of 833
  beyond 47.06 ps.
- Power at SS: 120.6 mW under the workload's activity, 244.9 mW at the
  default activity, each with the macros' stated 35.0 mW.
- Port timing from the views: every port group meets its func budget at
  SS and FF; worst +58.1 ps setup and +4.3 ps hold, both on the
  ``harq_in_*`` inputs.
