Checks of onaway_ldpc
=====================

Own checks
----------

Three properties of the block are not judged by ``signoff``: that the scan
chains shift, that no control output is unknown once a reset has acted, and
the share of SLVT cells. We check them with our own scripts, which run in a
few minutes and need no flow run of their own. Each prints one line that
starts with ``PASS`` or ``FAIL`` and exits non-zero on a failure and on
anything that stops it from running (a missing file or tool, a line it
cannot parse, a crash or a time-out).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Fails when
   * - ``check-scan``
     - ``scripts/scan_shift.py``
     - the stitched database
     - a chain does not return its pattern after exactly its length
   * - ``check-reset-x``
     - ``scripts/reset_xcheck.py``
     - the RTL and the macro models
     - a control output is X or Z after its domain's reset has acted
   * - ``check-vt``
     - ``scripts/check_vt.tcl``
     - the placed or routed database
     - SLVT cells exceed 28% of the cells
   * - ``check-probes``
     - ``tb/probes/run_probes.py``
     - the RTL and the testbench with ``tb/probes/decoder_probes.sv`` bound
       into the decoder
     - a probe fires in any bench run, or no run reaches a queue-full stall,
       a saturated V2C at either limit or a record read (design review,
       second round), or a run checks no write-back latency
   * - ``check-own``
     - all three
     -
     -
   * - ``check-own-bad``
     - all three on their bad inputs
     - ``tests/cases/*_bad/``
     - a check passes, or fails for another reason than the planted fault

The database is ``6_final.odb`` when it exists, else ``3_place.odb``, and
``CHECK_DB=`` names another. The make targets come from
``scripts/checks.mk``. Outputs go to ``build/checks/``.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.tcl`` traces every chain in the database from its
``scan_out`` port back to its ``scan_in`` port. Buffers pass. Inverters and
the QN of every ``SDFH`` flop invert, so a chain's output is its input
delayed by its length and inverted when the count of inversions is odd.
The trace fails on a chain that reaches any other cell or port, on a chain
whose flops are clocked from more than one clock port, on a flop that is on
no chain or on two, and on a flop whose SE is not ``scan_en`` through
buffers. It then writes the netlist without taps and fill.

The netlist is simulated in Verilator with cell functions read from the
ASAP7 TT Liberty files, the clock gate models of ``tb/scan/icg_cells.v``
and the macro models of ``models/``. The bench ``tb/scan/scan_shift_tb.sv``
holds ``scan_en``, ``scan_mode``, ``rst_n`` and ``presetn`` at 1 and runs
``clk`` and ``pclk`` in phase at 10 ns. Into every chain it shifts three
windows of (longest chain + 16) bits: a single one at a cycle that differs
from chain to chain, alternating bits, then a hash of chain and cycle. Every
bit that leaves ``scan_out[i]`` must equal the bit shifted in exactly
length(i) cycles before, inverted when the chain inverts.

Before simulation the four held pins are propagated as constants through
the cells, and every cell that cannot reach a ``scan_out`` port is dropped.
The bench reads nothing else, so this changes no bit that it checks. With
``scan_en`` at 1 the functional logic falls away. On run 003's placed
database Verilator built the reduced netlist in 46 to 65 s and the whole
one in 293 s (run record "Own checks on the placed design").
``scan_shift.py --full`` simulates every cell.

Four-state reset
~~~~~~~~~~~~~~~~

``scripts/reset_xcheck.py`` builds ``tb/xcheck/reset_xcheck_tb.sv`` with
the RTL of ``design.json`` in Icarus (``-g2012``), so every register and
memory starts at X. Both clocks run at their own periods. Each reset pin is
held low for 16 cycles of its clock, and a domain's outputs are checked on
every cycle from four edges after its pin falls to the end of the run. Two
runs cover the orders:

- core reset alone, APB reset alone, then both together;
- APB reset alone, core reset alone, then both together.

Each release is followed by 300 ``pclk`` cycles (about 1,590 ``clk``
cycles), then a read of ``ID`` and, once both domains have been reset, of
``STATUS`` and ``BLOCKS``. ``ID`` must read 0x4C445043.

Every ``tvalid``, ``tready``, ``tlast`` and ``tuser`` output,
``apb_pready`` and ``apb_pslverr`` must be 0 or 1. ``harq_out_tdata`` and
``dec_tdata`` must be known while their ``tvalid`` is 1, and
``apb_prdata`` while ``apb_pready`` is 1. At other times they may be X.
Every payload, ``tlast`` input and idle APB field is driven X throughout,
so that nothing may reach a control output from a beat that is not valid.
Every input ``tvalid`` and ``apb_psel`` is 0 outside the reads, and both
sink ``tready`` inputs alternate every 32 ``clk`` cycles.

Icarus 13 rejects a few constructs of the RTL. The script compiles a copy
of the RTL under ``build/checks/``, rewrites each line that Icarus flags
with one of two known messages, and lists every rewritten line in its
output. An unpacked ``int`` array parameter becomes a packed vector, with
its uses indexed by 32-bit slices. A conditional of two enum literals
assigned to an enum register gets a cast to the register's type. Any other
message fails the check. Icarus also reports that a process with a constant
bit-select is sensitive to the whole vector, which changes no result.

Vt mix
~~~~~~

``scripts/check_vt.tcl`` counts the cells of the database by the suffix
of their master: ``_ASAP7_75t_SL`` is SLVT, ``_L`` LVT and ``_R`` RVT.
Fill and decap cells (LEF class ``CORE SPACER``), taps (``CORE WELLTAP``)
and the ten macros (``BLOCK``) are left out. Any other cell without one of
the three suffixes fails the check. SLVT must not exceed 28% of the cells
counted.

Write-back latency
~~~~~~~~~~~~~~~~~~

The specification ("Edge pipeline") allows at most ``d + 10`` cycles from a
posterior word's read to its write-back in a layer of degree ``d``. The
probe ``writeback_probe`` in ``tb/probes/decoder_probes.sv`` checks this in
every run of the probe build. It is bound into ``decoder`` and watches:

- the issue stage (``iss_valid``, ``iss_first``, ``iss_last``, ``iss_ext``,
  ``iss_bank``, ``iss_addr``), taking an edge in a cycle with ``stall``
  low. ``d`` is the number of edges issued from a row group's first edge to
  its last, the extension edge included;
- the pins of the three posterior macros. A read is a cycle with ``ce_in``
  high and ``we_in`` low at the bank and address of an issued core edge
  that has not been read yet;
- the pushes into the write queues (``push_valid``, ``push_bank`` and
  ``push_addr`` of ``posterior_store``). The write-back is the first cycle
  in which the word is in its queue, which is the cycle after a push with
  ``stall`` low.

The latency is the write-back cycle less the read cycle. A word is left
out when ``stall`` is high in any cycle from its read to its push, because
a frozen pipeline adds the stall's length to every word in flight.
Words in flight when a decoder reset arrives are dropped. Both are counted.
The extension edge reads no bank and is not written back, so it only counts
in ``d``.

The probe fails a run on a write-back later than ``d + 10`` cycles, on a
word still not in its queue by then, on a push that matches no read, and on
a read or issued word left over at ``dec_done``. The runner fails a run in
which no word was checked.

``make check-probes`` at commit 62392d6 (RTL of 981a33e, ``PROBE_THREADS=4``)
gave these counts. The worst latency was exactly ``d + 10`` at every degree
in every run, core and extension layers alike, so the margin is 0 cycles
and one more cycle anywhere from the bank read to the write queue fails the
check.

.. list-table::
   :header-rows: 1

   * - Run
     - Words checked
     - Left out (stall)
     - Degrees checked, core / extension
     - Margin
   * - ``workload``
     - 38,687
     - 33,649
     - 19 / 4 to 10
     - 0
   * - ``bg1_sizes``
     - 38,318
     - 23,822
     - 19 / 3 to 10
     - 0
   * - ``bg2_sizes``
     - 12,766
     - 24,084
     - 8, 10 / 3 to 6
     - 0
   * - ``harq``
     - 8,366
     - 7,390
     - 8, 10, 19 / 3 to 10
     - 0
   * - ``stop``
     - 3,449
     - 3,196
     - 8, 10, 19 / 3 to 10
     - 0
   * - ``backpressure,seed=1``
     - 8,366
     - 7,390
     - 8, 10, 19 / 3 to 10
     - 0
   * - ``reset_core``
     - 3,050
     - 3,310
     - 8, 10 / 4 to 6
     - 0
   * - ``reset_apb``
     - 1,861
     - 1,241
     - 8, 10, 19 / 3 to 10
     - 0
   * - ``table``
     - 1,861
     - 1,241
     - 8, 10, 19 / 3 to 10
     - 0
   * - ``stall,seed=2``
     - 4,606
     - 4,220
     - 8, 10, 19 / 3 to 10
     - 0
   * - ``lanes``
     - 7,457
     - 4,591
     - 8, 10, 19 / 4 to 10
     - 0
   * - ``directed,seed=3,table=table_banks``
     - 34,077
     - 22,329
     - 8, 10, 19 / 3 to 10
     - 0

In total 162,864 words were checked and 136,463 left out. No word was in
flight at a decoder reset. Extension layers of degree 3 stall on the check
store's read-ahead, as the specification's "Check store timing" expects,
so only 2 to 60 of their words a run are checked.

The planted fault ``+plant_stage`` puts one more register between the
inverse rotator and the write queues, and every checked word then takes
``d + 11`` cycles. We ran ``workload`` on the build of
``make check-probes-bad`` at commit f6b090a with Verilator's error limit
raised, so that the probe's errors do not stop it. The run still ends with
BENCH PASS and 1,947 core cycles, within the 2,000-cycle target. The
testbench's ``directed`` run holds ``CORE_CYCLES`` of each block with new
LLRs in the core columns alone to the bound of the specification's
"Throughput", which every such block meets with no cycle to spare. On the
build of ``make check-probes-bad`` at 4f5063a, with the error limit
raised, ``directed`` with ``+plant_stage`` failed that bound on 50 of its
57 such blocks (BG1 Z = 2 read 374 against at most 373), so the extra
stage also shows at the ports.

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Expected line
   * - scan
     - ``tests/cases/scan_bad/make_bad.py`` swaps the SI nets of the 600th
       flop of chain 4 and the 900th of chain 9 in the written netlist
     - ``FAIL scan: chains 4, 9 wrong``
   * - reset
     - ``tests/cases/xcheck_bad/make_bad.py`` removes the reset of the
       ``full`` flag in the copy of ``axis_out_reg.sv``
     - ``FAIL reset-x`` naming ``harq_out_tvalid``
   * - Vt
     - ``tests/cases/vt_bad/make_bad.tcl`` swaps every third LVT cell of a
       copy of the database to its SLVT twin
     - ``FAIL vt: SLVT``
   * - write-back latency
     - ``tests/cases/probes_bad/make_bad.py`` adds a pipeline register,
       frozen by the stall, between the inverse rotator and the write queues
       (``+plant_stage``, run ``workload``)
     - ``decoder: write-back`` (bank 0 word 19 missing 29 cycles after its
       read in a degree-19 layer)
   * - core window (testbench)
     - ``tests/cases/probes_bad/make_bad.py`` gives Z = 28 the exponent 1
       in the lifting table of ``desc_intake.sv``, so it decodes on two
       lanes of 14 words (``+plant_lift``, run ``directed``)
     - ``CORE_CYCLES of block 36 (BG1 Z=28`` (reads 1183, outside 532 to
       651)

Figures of the final database
-----------------------------

Beside the sign-off run we take our own figures of the final database:

.. code-block:: text

   make own-figures CHECK_DB=build/flow/results/asap7/onaway_ldpc/base/6_final.odb

The SPEF of the same name beside the database (``6_final.spef``, written by
the final stage's extraction) is read when it exists, and ``CHECK_SPEF=``
names another. Without one the wires are estimated from placement. Each
part prints its figures beside the limit and fails when it cannot run. A
figure over its limit does not fail the part, because sign-off judges these
limits where it has a check. The target runs every part and fails if any
part failed. Outputs go to ``build/checks/figures/``.

.. list-table::
   :header-rows: 1

   * - Part
     - Figure
     - Limit
     - Made by
   * - ``figure-ir``
     - static drop on ``VDD`` and ``VSS``, fed at the points of
       ``flow/power_sources.toml``, with the macros' stated power
     - 3% of 0.7 V on each net
     - the sign-off command's ``ir`` check (``--only ir``), on the database
       that its configuration names
   * - ``figure-clock-slew``
     - the worse of rise and fall at every register and SRAM clock pin at
       TT, the count over the limit and the ten worst pins with their driver
     - 60 ps
     - ``scripts/clock_report.tcl`` at the typical corner
   * - ``figure-port-window``
     - each port register's clock arrival less the mean of all registers
       at SS, the range and the count outside each window
     - -20 to +25 ps (the flow's balance), 47.06 ps (5% of the period, sign-off)
     - ``scripts/clock_report.tcl`` at the slow corner, with the procedures
       of ``flow/port_skew.tcl``
   * - ``check-vt``
     - SLVT, LVT and RVT shares
     - SLVT 28%
     - ``scripts/check_vt.tcl``
   * - ``check-scan``
     - shift through all 16 chains of the database's netlist
     - every bit
     - ``scripts/scan_shift.py``
   * - ``figure-power``
     - power at SS under the default activity and under the workload's,
       and the macros' stated power beside both
     - none
     - ``scripts/workload_activity.py``, ``scripts/workload_power.tcl``

Clock gates are no registers to the timer, so ``all_registers`` does not
list their clock pins and the slew figure leaves them out. The report also
fails when an SRAM clock pin has no ``clk`` arrival, since
``flow/post_cts.tcl`` hangs every macro on the register tree.

Workload power
~~~~~~~~~~~~~~

The bench's ``workload`` run (three BG1 blocks at Z = 384) is built in
Verilator with SAIF tracing and ``tb/power/workload_window.sv`` on top. The
wrapper starts the trace when the first descriptor is taken and stops the
run at the last decision beat of the last block, so the table load over
APB is left out. Verilator counts T1 from the start of the trace and T0
from time 0, so the window's length comes from the wrapper's own marks.
Each RTL register bit gets its toggles per ``clk`` cycle and its share of
time at 1, and so does each input port bit.

The power session reads the SS views, the database and the SPEF, and
reports power under OpenSTA's default activity first. It then sets the
workload's figures on each flop output whose name, less ``_reg``, is an RTL
register bit (``QN`` takes the inverted duty) and on the input ports, lets
the timer propagate the rest, and reports again. Flops whose state
encoding synthesis changed, and the posterior store's two-dimensional
capture and queue arrays, find no register and keep the propagated
activity. On the placed database of the flow at ff7d008 27,407 of 29,419
flops (93.2%) found their register. The part fails below 90%, where the
figure would rest more on the default activity than on the workload. The
fakeram views carry no power, so the macros' power from the sign-off
limits (35 mW for the ten) is printed beside both figures.

Electrical misses by driver
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make electrical-sort ELECTRICAL_REPORT=<file> CHECK_DB=<odb>`` sorts the
slew, capacitance and fanout misses of the sign-off electrical report by
net class and driver cell. The sign-off run writes it as
``timing/MODE/CORNER/max_slew.rpt`` (and ``max_capacitance.rpt``,
``max_fanout.rpt``) in the layout of OpenSTA's ``report_check_types``,
with a first section that holds only the worst pin; the parser counts
each pin once for each kind and fails on any line of another shape. Slew
is printed in ps. Each pin
is looked up in the database, in ``4_cts.odb`` and in ``5_1_grt.odb``
(``TREE_DB=`` and ``GRT_DB=`` name others). The classes are taken in this
order:

- clock: the net is a clock net, is driven by a clock gate or reaches a
  clock pin;
- scan input: the pin is an ``SI`` pin, or the net reaches only ``SI`` pins;
- register output: the net is driven by a flop;
- other.

A net counts as repaired after global routing when its driver, the
driver's cell or its loads differ between the tree database and the
global-route database, or when its pin is not in the tree database. The
table gives for each class and driver cell the misses of each kind, the
largest slew, the nets, their median and longest routed length and the
nets that the repair touched, sorted by class and count.

Port timing from the views
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-timing`` (``scripts/port_timing.tcl``) reads the views'
netlist, SPEF and func SDC at SS and at FF, one corner a session, and
prints for each port group of ``PORT_GROUPS`` the worst setup and hold
slack from its inputs and to its outputs against the SDC's external
delays. The scan ports are left out, since func checks no setup on them.
A group that matches no port, or has no timed path in a direction that
it has ports for, stops the session.

Bad inputs of the figures
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Planted fault
     - Expected line
   * - ``clock-slew-bad``
     - ``tests/cases/clock_slew_bad/make_bad.tcl`` takes the clock pin of
       one SRAM off its net in a copy of the database
     - ``FAIL clock_report: SRAM clock pin ... has no clk arrival``
   * - ``figure-power-bad``
     - the SAIF that ``tests/cases/power_bad/make_saif.py`` writes has an entry without its
       toggle count, ``tests/cases/power_bad/activity.txt`` a line without
       its duty, and ``tests/cases/power_bad/make_bad.py`` renames every
       register of the workload's activity file
     - ``FAIL workload_activity: ... unparsed SAIF line``,
       ``FAIL workload_power: ... unparsed line``,
       ``FAIL workload_power: only 0.0% of the flops matched``
   * - ``electrical-sort-bad``
     - ``tests/cases/electrical_bad/check_types.txt`` has a line of another
       layout in its slew section
     - ``FAIL electrical_sort: ...:9: unparsed line``
   * - ``port-timing-bad``
     - ``PORT_GROUPS`` holds a group ``nosuch_*``
     - ``FAIL port_timing slow: group nosuch_* matches no port``

``clock-slew-bad`` needs a database with the ten macros, and the renamed
registers of ``figure-power-bad`` need the database and the activity file
of a ``figure-power`` run. The other faults stop their part before any
database is read.
