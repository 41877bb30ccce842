Reset rule, M5 straps at 21.6 um and cell padding (run 016)
===========================================================

Run 016 built the RTL of commit 31a8663 (reset only on control registers,
``q_pick`` and ``c_sel`` copied per four lanes) with the flow at 5888a7e's
grid and padding (M5 core straps at 21.6 um in place of 5.4 um, one site
of padding each side of every cell in global and detailed placement), from
an empty build at 8 threads on the 15-core, 47 GB machine without swap. It
went through synthesis, placement, the tree and global routing, and the
first pass of detailed routing. The repair iterations were stopped at the
start, since run 017 had by then built a better tree from the RTL fix
that this run called for.

Function checks on the RTL
--------------------------

On commit 31a8663's RTL, the sign-off command's function checks and the
own reset check gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 408 s
   PASS  coverage     3 of 3 items passed, 439 s
   PASS  mutants      2 of 2 items passed, 1394 s
   PASS reset-x: no unknown control output; core_first 5126 clk and 660 pclk cycles,
     apb_first 3446 clk and 966 pclk cycles, 4 Icarus workarounds, 28 s

The mutant run left survivors 3, 14, 29 and 30 of the whole draw and 90,
94 and 96 of the control draw. Survivors 90 (``rst || eq_push`` stuck at 0
in ``ext_prev_open``) and 94 (``a_ext`` of lane 2 loaded while the lane
stalls) are new with the reset rule and wait for bench checks. The bench
of this run was compiled before the ``reset_core`` readings of commit
f8cc662 were merged, so those were run on this RTL only by ``make
bench-rates``. The ``rtl`` check on the synthesized netlist passed (7 of 8
items; the eighth fails only because the ``rtl`` row in
``signoff/pending`` now has nothing under it), in 881 s, with 6 of 89,126
compare points resting on 20,000 random cycles.

Synthesis and placement
-----------------------

=================================  ==================  ==================
Figure                             Run 015             Run 016
=================================  ==================  ==================
Cells after synthesis              135,403             125,011
Flops                              29,208              29,269
Synthesis                          not recorded        4 min 5 s
Global placement                   25 min 12 s         9 min 29 s
Legalized HPWL                     not recorded        1,121,462 um
=================================  ==================  ==================

Tree stage
----------

The tree stage took 16 minutes. Setup repair of the worst path left the
worst slack at -181.1 ps with 6,329 failing endpoints, against -154.1 ps
and 2,175 in run 015:

.. code-block:: text

   [INFO RSZ-0094] Found 6878 endpoints with setup violations.
       0* | ... | -407.223 |   -40956.0 |  -611761.4 |   6878 | _177133_/ENA
    final | ... | -181.078 |   -12443.8 |  -442955.7 |   6329 | _195506_/ENA
   [INFO RSZ-0032] Inserted 9761 hold buffers.

Read from the tree database (placement estimates, clock wires as M5), the
worst paths start at the single core reset register,
``u_core_reset.rst_reg``, whose 1,969 loads hang behind seven levels of
repair buffers (800 ps from its clock pin, slews up to 157 ps, one
``BUFx2`` at fanout 13 with 168 ps). Of the 20 worst endpoints, 11 start
there, into clock-gate enables and the transposer's drain-buffer selects,
7 at the check store's ``st_count`` and 2 at its ``eq_head``. The register itself is
clocked late (602 ps), while the clock gates it feeds are clocked at about
360 ps. Arrivals at SS were:

=========================  ========  ========  ========  ========
Clock pins                 Count     Min       Mean      Max
=========================  ========  ========  ========  ========
Clock gates                1,017     185.1     472.3     525.4
Ungated registers          1,986     259.9     576.6     670.4
Gated registers            27,283    264.9     546.6     594.8
=========================  ========  ========  ========  ========

The fix is in the RTL (commit 981a33e): the core reset now leaves its
synchronizer from eleven equal registers, one for each group of units.
Run 017 builds it.

Global and detailed routing
---------------------------

Global routing found no overflow and used 28.02% of the resources
(1,838,942 um of wire, 1,494,168 vias; the router itself 4 min 10 s).

The first pass of detailed routing at 8 threads took 71 minutes and left
40,448 violations, against 64,030 in 96 minutes at 14 threads in run 014:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40448.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    619      0   1260      0     56      0
   EOL                  0      0   1507      0    125      0    286      0     83      0     12
   Metal Spacing      475      0    847      0    953      0    971      0    916      0     42
   Recheck             36      0   7666      0   4636      0   1430      0    343      0     19
   Short                0      2   2228     95    394     15    604    165    759     10    109
   eolKeepOut           0      0  11631      0    527      0   1245      0    333      0     36
   [INFO DRT-0267] cpu time = 08:57:18, elapsed time = 01:11:19, memory = 42215.54 (MB), peak = 44783.82 (MB)
   Total wire length = 1543696 um.

=========================  ==================  ==================
First pass                 Run 014             Run 016
=========================  ==================  ==================
Threads                    14                  8
Time                       96 min              71 min
Peak memory                47.8 GB (swap)      44.8 GB (no swap)
Violations                 64,030              40,448
M3 metal spacing           4,696               953
M2 end-of-line keep-out    17,211              11,631
M2 shorts                  5,883               2,228
=========================  ==================  ==================

The M3 spacing markers that stood against the grid's via stacks fell by
80%, and the M2 markers between abutting cells by a third. The peak memory
left about 2 GB for everything else on the machine, and the out-of-memory
killer twice took a testbench compile running beside it.

Not done
--------

- The repair iterations of detailed routing, the ECO, the final stage and
  the sign-off run were not run on this layout.
- The static IR drop of the new grid was not measured.
