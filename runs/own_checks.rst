Own checks on the placed design
===============================

We ran ``make check-own`` and ``make check-own-bad`` (with
``scripts/checks.mk`` included) on the placed database of run 003
(``3_place.odb``, RTL at commit cae0a13). CTS, routing and the final
database did not exist yet, so the scan and Vt checks have not been run
on them. The four-state reset check reads the RTL, which we ran at commit
487f9f9 from a clean export of the tree. All three checks passed, and each
failed on its bad input for the planted fault.

Results
-------

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Scan chains traced                     16, 28,266 flops, every scan flop on one
Chain lengths                          0, 3, 7, 11: 1,862; 1, 2, 4 to 6, 8 to 10,
                                       12 to 14: 1,863 (all ``clk``); 15: 325
                                       (``pclk``)
Inverted chains                        the odd-length ones; no inverter on any
                                       chain, 0 to 7 buffers a chain
Shifts simulated, bits wrong           7,500, 0 on every chain
Cells simulated                        28,591 of 136,933 after the reduction
Reset runs, cycles checked             core first: 5,126 ``clk``, 660 ``pclk``;
                                       APB first: 3,446 ``clk``, 966 ``pclk``
Unknown control outputs                none
SLVT / LVT / RVT                       1 / 136,913 / 0 (0.00% SLVT)
Left out of the Vt count               12,942 taps, 10 macros (no fill yet)
=====================================  ==========================================

Run times with four threads, while the flow and bench builds shared the
machine: scan 86 to 91 s, of which the Verilator build took 46 to 65 s and
the shift run under 1 s; reset 73 to 77 s (21 s on a quieter machine); Vt
about 5 s. Each target took 2 min 49 s.

We also ran ``scan_shift.py --full`` once, which simulates all 136,933
cells. It passed with the same figures in 322 s, of which 293 s were the
Verilator build.

Icarus
------

Icarus 13 stopped on four lines of the RTL. The check rewrites them in its
copy under ``build/checks/`` and prints them on every run:

.. list-table::
   :header-rows: 1

   * - Line
     - Construct
     - Icarus message
   * - ``rtl/transposer.sv:38``
     - ``localparam int QLIST [QCOUNT] = '{...}``
     - unpacked array parameters are not supported yet
   * - ``rtl/decision_unit.sv:112``
     - ``state <= rst ? IDLE : start ? READ : STATUS``
     - this assignment requires an explicit cast
   * - ``rtl/desc_intake.sv:133``
     - ``state <= rst ? IDLE : SIZES``
     - the same
   * - ``rtl/stager.sv:178``
     - ``state <= rst ? IDLE : RUN``
     - the same

Icarus also warned 357 times that a process with a constant bit-select is
sensitive to the whole vector (rotator, check lane, check store, APB
registers and three more). That makes a process run more often and changes
no value.

Bad inputs
----------

The scan netlist with the SI nets of the 600th flop of chain 4 and the
900th of chain 9 swapped failed on exactly those chains:

.. code-block:: text

   scan: chain 4 length 1863 inverted 1: 1250 of 5637 bits wrong, first at shift 1866
   scan: chain 9 length 1863 inverted 1: 1232 of 5637 bits wrong, first at shift 1911
   FAIL scan: chains 4, 9 wrong; 16 chains, 28266 flops, lengths 325 to 1863, 7500 shifts, 86 s

The RTL copy with the reset of the output register's ``full`` flag removed
failed in both orders, as soon as the core reset had acted with a stalled
sink:

.. code-block:: text

   reset-x: core_first: harq_out_tvalid at 102.0 ns
   reset-x: core_first: dec_tvalid at 102.0 ns
   reset-x: apb_first: harq_out_tvalid at 1699.0 ns
   FAIL reset-x: unknown control output (harq_out_tvalid at 102.0 ns); ...

The database copy with every third LVT cell swapped to SLVT failed:

.. code-block:: text

   FAIL vt: SLVT 45604 of 136914 cells, 33.31% against a limit of 28%

We also moved one flop of chain 1 onto ``pclk`` in a scratch copy of the
database, and the trace failed with ``chain 1: u_desc_intake.k\[8\]_reg is
clocked from pclk``. That copy is not kept as a bad input.

Open
----

- Scan and Vt on ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb``, once
  they exist. Hold buffers and fill will show there for the first time.
- Capture mode is not simulated, and there are no ATPG patterns.
- The shift simulation is two-state. The clock gate model is our own
  latch model from the cell's state table.
- The reset runs keep every stream idle. No block runs through a reset.
- In the first reset order the APB domain is still X when the core leaves
  reset, so ``STATUS`` and ``BLOCKS`` are read only after both resets.
