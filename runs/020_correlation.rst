Global-route parasitics against extraction (run 020)
=====================================================

Run 020 times the databases of run 019 again, without changing them, to
decide whether timing repair can move from the tree stage to after global
routing. Every session loads the flow's setup for both corners (SS and FF
with the SRAM Liberty), reads the mode's SDC after the tree is built and
propagates the clocks, at 4 threads through ``make run`` of
OpenROAD-flow-scripts. The flow configuration was that of 9eff747, which
also reads the RVT Liberty. The scripts are ``runs/020_*``:

- ``020_deep_paths.tcl`` and ``.py`` list the worst setup paths of the tree
  stage's database (``4_cts.odb``) with placement parasitics.
- ``020_timing_dump.tcl`` writes the slack of every endpoint, and the
  launch and capture side of the 800 worst, for one database and one mode.
  ``020_correlation.py`` compares two of these dumps by endpoint class.
- ``020_hold_paths.py`` lists the worst extracted hold paths, and
  ``020_hold_vt.tcl`` and ``.py`` try an LVT to RVT swap on each.
- ``020_shift_hold.tcl`` counts the scan inputs that shift mode times.

The databases are the tree stage's (``4_cts.odb``, placement parasitics
with clock wires as M6, as the stage times them), the global route
(``5_1_grt.odb``, ``estimate_parasitics -global_routing``) and the filled
detailed route (``5_3_fillcell.odb`` with ``5_eco_routed.spef`` read for
each corner). The routed database is the one the ECO stage timed, before
its Vt swap.

Deep paths after the tree
-------------------------

On the tree stage's database in func mode at SS the worst setup slack is
-71.5 ps, as in the stage's own log. Of the 1,800 worst paths (600 a path
group), 251 end on a clock-gate enable. The 100 worst of the other
endpoints run from -71.5 to -25.8 ps. We call a path long in wire when its net delays and the delays of its
buffers, inverters and delay cells make up at least half of the time
from the launch clock pin to the endpoint, and deep in logic otherwise.

=================  =====  =====  =========  =======  =======  =======  ==============
Class              Paths  Cells  Repeaters  Cell ps  Wire ps  Worst    Launch after
                                                               slack    capture (ps)
=================  =====  =====  =========  =======  =======  =======  ==============
Deep in logic      89     16.3   5.0        729.5    64.8     -71.5    126.8
Long in wire       11     14.1   6.8        657.5    168.7    -43.3    92.0
=================  =====  =====  =========  =======  =======  =======  ==============

Cells, repeaters and delays are means per path, the launch register's
clock to output included. Most of the list ends in the transposer:

========================================  =========  ===========  ============
End unit                                  Endpoints  Worst slack  Logic / wire
========================================  =========  ===========  ============
``u_transposer``                          56         -71.5        56 / 0
``u_combiner``                            10         -63.3        10 / 0
``u_decoder.u_scheduler``                 2          -51.2        1 / 1
``u_decoder.u_check``                     11         -46.0        7 / 4
``u_combiner.u_stager``                   17         -43.3        13 / 4
``u_decoder.u_check.g_macro[3].macro``    3          -30.4        1 / 2
``u_combiner.u_aligner``                  1          -27.6        1 / 0
========================================  =========  ===========  ============

Every one of the 56 transposer endpoints is launched by
``u_combiner.head[0]`` to ``head[2]``, which are clocked at 520.7 to
530.9 ps while their capture registers are clocked at 374.2 to 408.7 ps.
These paths are 14 to 18 cells deep with 3 to 6 repeaters and carry 112
to 157 ps of skew against them. Either the logic depth or the skew must
come down, and a wire fix (buffering or moving cells) would help only the
11 paths of the second row.

.. code-block:: text

    slack  launch capture cells  rep cell_ps wire_ps  move class start -> end
    -71.5   530.9   374.2    16    5   746.5    54.6   36% logic u_combiner.head[0]_reg -> u_transposer.queue_data[1][102]_reg/D
    -43.3   529.9   418.2    15    8   624.5   192.1   51% wire  u_combiner.u_stager.held_check_reg -> u_combiner.u_stager.read_wait[1]_reg/D

Correlation by endpoint class
-----------------------------

For each mode and check, the 500 worst endpoints of the routed database
are taken, and each one's slack with global-route parasitics is
subtracted from its extracted slack, so a negative difference means that
extraction reads worse. Setup is timed at SS and hold at FF. The classes
are taken in this order:

- clock-gate enables (the ENA pin of an ICG),
- scan (the SI pin of a register),
- SRAM (a macro pin at either end),
- port registers (an input or output port at either end, or a register of
  the 830 that ``port_register_pins`` of ``flow/port_skew.tcl`` returns in
  func mode, at either end),
- register to register with the launch and capture clock pins on one leaf
  net, and on two.

No path between two registers of one leaf is among the 500 worst of any
mode or check, so that class is empty in every table. In func and capture
every one of the 62,294 hold endpoints has the same slack, in the routed
and in the global-route database, so the hold table gives the two modes
once. The guides kept in ``5_1_grt.odb`` restore the global
route: a session that ran ``global_route`` again with the stage's own
settings (``pin_access``, ``flow/pre_grt.tcl``, the stage's arguments)
found the same 1,838,661 um of wire and the same slack at every setup and
hold endpoint.

Setup at SS (extracted minus global route, ps):

==============  =================  =================  =================
Class           func               shift              capture
                count mean worst   count mean worst   count mean worst
==============  =================  =================  =================
Enables         88  -36.4  -51.9   102  -2.0  -51.9   39   2.5  -0.6
Port registers  0                  88   9.9  -23.1    2    34.6  33.5
Across leaves   412 -35.5  -51.3   310  1.6  -21.3    459  1.8  -21.3
==============  =================  =================  =================

Hold at FF (extracted minus global route, ps):

==============  =================  =================
Class           func and capture   shift
                count mean worst   count mean worst
==============  =================  =================
Enables         0                  6    3.4   1.4
Scan            81  -6.4  -20.4    428  -0.7  -7.4
SRAM            34  -13.3 -28.1    10   -6.6  -20.2
Port registers  40  -1.9  -9.0     19   -8.0  -18.2
Across leaves   345 -5.8  -19.1    37   3.2   -5.7
==============  =================  =================

Setup in shift and capture has a period of 10 ns, so its rows only show
where the wires differ. The full tables, with the 5th and 95th
percentiles, are written by ``020_correlation.py``. A part of each
difference comes from the clock. With the skew of the worst path to each
endpoint, the clock accounts for +8.4 ps of the -35.5 ps setup mean across
leaves in func, and for -2.2 ps of the -5.8 ps hold mean. The global route
is thus close on the clock tree and short on the data nets at SS.

The same comparison against the tree stage's placement parasitics shows
where the present margins come from:

==============  ======================  ======================
Func mode       Tree stage              Global route
                mean / worst (clock)    mean / worst (clock)
==============  ======================  ======================
Setup, enables  -58.1 / -94.5 (-10.8)   -36.4 / -51.9 (8.7)
Setup, across   -69.6 / -92.4 (-10.7)   -35.5 / -51.3 (8.4)
Hold, scan      -35.4 / -85.3 (-33.0)   -6.4 / -20.4 (-2.5)
Hold, SRAM      -25.1 / -48.5 (-12.4)   -13.3 / -28.1 (-5.9)
Hold, ports     -22.2 / -41.3 (-25.9)   -1.9 / -9.0 (12.7)
Hold, across    -36.0 / -71.5 (-34.5)   -5.8 / -19.1 (-2.2)
==============  ======================  ======================

At the tree stage almost all of the hold gap is in the clock skew, and
the global route reads the skew to within a few ps.

Verdict and hold margins
------------------------

The criterion for moving timing repair after global routing is that the
global-route slack lies within about 10 ps of extraction in every class.

- Hold meets it on the mean in every class except SRAM (-13.3 ps). On
  the worst endpoint every class except the enables is 18 to 28 ps off in
  at least one mode.
- Setup does not meet it. Extraction reads 36 ps worse on the mean and
  52 ps on the worst endpoint, in the data nets.

Hold repair can move to after global routing with a margin per class. We
propose the measured worst gap over all modes, rounded up to the next
picosecond, in place of the tree stage's 5 ps:

==============  ================================  ============
Class           Worst gap (ps), mode              Hold margin
==============  ================================  ============
Enables         +1.4, shift (none in func)        5 ps, as now
Scan            -20.4, func and capture           21 ps
SRAM            -28.1, func and capture           29 ps
Port registers  -18.2, shift                      19 ps
Same leaf       no endpoint among the worst 500   5 ps, as now
Across leaves   -19.1, func and capture           20 ps
==============  ================================  ============

At the tree stage the same rule gives 42 to 86 ps, against the 40 ps
margin with which run 019's first tree put in 33,866 delay cells. Setup
repair after global routing would need a margin of about 52 ps to cover
the gap.

Shift mode
----------

In shift mode only 1,780 of the 29,279 SI pins are timed, with the
extraction and the global route alike. The timer disables the clock-gate
arc from CLK to GCLK once SE is held at 1, so no clock reaches a register
below a gate, and each of the 800 worst endpoints timed in shift sits on
an ungated leaf. ``report_disabled_edges`` on the tree stage's database in
shift mode lists the arc for each of the 2,506 gates, for example:

.. code-block:: text

   _116163_ CLK GCLK constant SE=1
   _116163_ CLK GCLK when: !ENA*!SE constant SE=1

The ECO stage's shift hold figure (-25.9 ps) therefore covers about 6% of
the scan inputs. ``runs/020_shift_hold.tcl`` reads the routed database in
shift mode once more with only the registers' own SE pins held at 1 and
the gates' SE pins left free, so that the clock passes every gate:

.. code-block:: text

   shift_hold shift as constrained: 6330 endpoints, 1780 SI pins timed, 3 of them below zero, worst -25.9 ps
   shift_hold: 29279 register SE pins held at 1
   shift_hold shift with free gate SE: 64760 endpoints, 29279 SI pins timed, 258 of them below zero, worst -52.7 ps

The worst SI pin then reads -44.0 ps, as in func, where all 29,279 SI pins
are timed and 254 are below zero. The SI misses of shift are thus nearly
all seen in func and capture already. The shift constraints still need a
change before sign-off can rely on them, which this run did not try. The
-52.7 ps of the second reading is on the D pin of a descriptor port
register, which shift does not use.

Worst extracted hold paths
--------------------------

The 50 worst extracted hold endpoints over the three modes all fail in
func and capture alike, from -44.0 to -26.7 ps. The shift mode's worst
(-25.9 ps) is not among them. Eighteen end on an SI pin, four start at a
port of the descriptor stream (``desc_tdata``), and one ends on an SRAM
data input. The capture register is clocked 54 to 123 ps after the launch
register (101 ps on average), and the data paths hold 1 to 7 cells, 15 of
them with an ``HB4xp67`` from the tree stage's repair.

.. code-block:: text

    slack  launch capture mode         start -> end
    -44.0   248.4   361.9 func/capture u_transposer.fill_buf[4][41]_reg/CLK -> u_decoder.u_posterior.queue_data[0][285]_reg/SI
    -36.6       -   334.5 func/capture desc_tdata[20] -> u_desc_port.m_data[20]_reg/D
    -36.2   252.9   349.2 func/capture u_decoder.u_check.g_macro[2].macro.wd_q[13]_reg/CLK -> u_decoder.u_rotate.data_out[81]_reg/SI

Each path was timed with its LVT launch register, its LVT data cells, or
both, swapped to RVT with ``replace_cell`` on the extracted database (RVT
LEF read into the session), and restored after each trial. A swap closes
a path when its hold slack at FF reaches zero and the worst setup slack
at SS through the swapped cells stays non-negative.

No swap closes any of the 50 paths. The swaps gain too little hold at FF,
while the setup slack through the swapped cells stays at 63 ps or more at
SS after every trial:

===========================  =====  =============  =============  ======
Trial (LVT to RVT)           Paths  Hold gain, FF  Setup cost,    Closed
                                    mean / max     SS mean / max
===========================  =====  =============  =============  ======
Launch register              46     7.9 / 12.1     32.2 / 45.8    0
Data cells                   37     8.5 / 15.2     26.4 / 61.8    0
Both                         33     14.7 / 23.0    35.6 / 90.5    0
===========================  =====  =============  =============  ======

The four paths from the descriptor port have no launch register, and 13
paths have no cell between their registers. The closest paths end on
five scheduler registers (``ds_ext_row[6]`` to ``[9]``,
``desc_ext_row[3]``), one entry of ``u_decoder.u_check`` and the SRAM
input, which stay 4.5 to 9.2 ps short with both swaps:

.. code-block:: text

     hold   setup           flop          cells           both  result             endpoint
    -27.5   173.2   -19.8 /  606.6   -12.3 /  144.3    -4.5 /  144.3  still short        u_decoder.u_scheduler.ds_ext_row[9]_reg/D
    -26.8   613.5   -15.4 /  567.9   -18.0 /  584.7    -5.9 /  534.6  still short        u_decoder.u_posterior.g_bank[1].macro.macro/wd_in[40]

These misses need delay cells or a change of clock arrival, not a Vt swap.

Not done
--------

- The test-mode sessions load the stage's SDC, written in func mode,
  before the mode's own, as the ECO stage does. They therefore keep the
  func-only exceptions, so the reset ports carry a 941.2 ps maximum delay
  (setup -2,077 to -2,118 ps on the two reset synchronizers in shift and
  capture) and their hold is not timed in those modes.
- Every session reads the mode's SDC before the parasitics, as the ECO
  stage does, and the port budgets count from the mean clock arrival at
  that moment. Read after the parasitics, the SDC gives the tree database
  +3.66 ps of hold, as the stage's log, against +0.88 ps here (worst on
  the LLR and HARQ input ports), and the extracted ``desc_tdata[20]`` path
  -30.3 ps against -36.6 ps. The other hold paths of the worst six do not
  change. The port-register class is therefore only as good as that
  reference, which every session took the same way.
- The global route was compared over the 500 worst extracted endpoints
  of each mode and check only, with classes taken from the extracted worst
  path of each endpoint. The global route's own 500 worst share 268 to 494
  of them.
- No repair was run with the proposed margins, so their cell count is not
  known.
- The shift reading with free gate SE pins is a diagnostic, not a mode
  of the SDC, and was run on the routed database only.
