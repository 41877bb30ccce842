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
       second round)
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
