Clock-gate enables a cycle early (run 020)
==========================================

Run 019's tree stage left the worst clock-gate enables at -58.1 ps. The
tree clocks each gate by its own insertion delay ahead of its registers,
179 ps on average over the 50 worst, and the failing enables were deep in
logic:

.. code-block:: text

   -58.1  u_decoder.u_check.st_next[7]_reg  icg_split_974   512.3  335.9  176.4  71.3  -55.5  6
   -51.9  u_combiner.head[0]_reg            _207486_        530.9  340.1  190.8  75.0  -51.7  12
   -34.6  u_desc_port.count[0]_reg          icg_split_1684  491.6  320.6  171.0 142.0  -59.0  3

All 50 started at ``st_next`` (the check store's stream of staged rows),
at the combiner's ``head`` or at the descriptor port's ``count``. Moving the
gates lower in the tree would move their registers by the same amount, so
we changed the RTL. Each deep enable is now computed a cycle early from the
next values of its terms and reaches its gate from a register. The same
run's list of the deepest data paths put 64 of the 100 worst non-enable
endpoints on paths from ``head`` into the transposer's beat queue and the
packed HARQ-out beat (up to -71.5 ps, 16 cells), so the head slot's beat
became a register as well.

Changes
-------

- 5686bc2: the stream's five rows stay in a ring, and each entry's write
  enable is a register set from the access pipeline.
- a7de294: the combiner's ``pop`` is a register loaded with the next
  cycle's pop. The transposer's ready and the HARQ-out flag enter as next
  values, brought out of the transposer and the FIFO.
- 357b900: the block control registers the descriptor take, all of it but
  the synchronized ``RUN``, whose next value is the synchronizer's first
  stage. One AND with ``RUN`` is left before the gate.
- 5ebc584: the check-store macros' address register loads every cycle and
  their data register on every write. After the first three changes the
  stream-read grant reached their gates through 16 cells.
- f915b32: the combiner keeps the head slot's beat in a register loaded
  from the next head, which takes the eight-way slot select off the
  adders. No latency changes.

Depth
-----

``runs/020_enable_depth.tcl`` times the synthesized netlist at SS with
ideal clocks and no wires, each gate's ``CLK`` clocked 180 ps early, and
counts the cells from the launch register to the gate (buffers included).
Its slacks are not those of a layout. We read them for the depth and for
the change between the two netlists. Both were synthesized in this run
with the flow of 541f1ab.

=====================================  ========================  ========================
Worst path (slack ps, cells, launch)   RTL 981a33e (main)        RTL f915b32
=====================================  ========================  ========================
Stream rows                            153.8, 15, ``st_head``    630.6, 1, ``st_fill``
Combiner and transposer-queue gates    200.6, 13, ``head``       199.3, 12, ``harq_phase``
Gates fed by ``pop``                   from ``head``             505.5, 4, ``pop``
Descriptor decode                      300.8, 8, ``count``       376.9, 6, ``RUN``
Check-store macro registers            184.5, 14, ``st_next``    322.6, 11, ``wb_issued``
Data into the transposer's queue       135.8, 14, ``head``       191.0, 13, ``staged``
Data into the packed HARQ-out beat     135.8, 14, ``head``       191.0, 13, ``staged``
Cells after synthesis                  125,031                   124,365
Clock gates                            335                       329
=====================================  ========================  ========================

No enable path starts at ``head`` any more. The gates fed by ``pop`` see it
through at most four cells, which combine it with the transposer's queue
index or the aligner's own flags. The descriptor decode's six cells are
two buffers and four cells for ``rst || (take_due && RUN)``, which the
reset rule for gated banks needs.

Checks
------

The bench passed 16 of 16 items after each of the five commits, each
reporting 1,943 core-layer and 1,584 HARQ-out cycles. On f915b32:

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
``signoff --only coverage``                pass, 98.01% of lines, 96.63% of branches
``signoff --only mutants`` (four jobs)     pass, 26 of 30 and 17 of 20 caught, 1,028 s
``make check-probes``                      12 of 12 runs pass
``make check-reset-x``                     pass in both reset orders
``rtl`` on ``1_synth.odb``                 7 of 8 items pass, 704 s
=========================================  ==========================================

The seven survivors are those of the listed misses (``rps``, the packer's
fill, ``!ext_wr_last``, ``rq_two`` in ``st_drop``, the ``LIMITS`` case
match, 90 and 94), and three more mutants were proved equivalent. The
``rtl`` check ran on the synthesized netlist through a scratch copy of the
configuration, as in run 017. Every compare item passed, with 6 of 89,564
points resting on 20,000 random cycles:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 704 s
         fail pending/*: nothing fails under the pending row onaway_ldpc:rtl: remove the row

The row stays until a final netlist of the current flow has been checked.
The depth script stops with an error on a missing database, which we ran
once. Gate-level simulation was not run.

Left open
---------

- The combiner group's worst enable is now the aligner's own (``part`` and
  ``out_data``, from ``harq_phase`` through the refill and a buffer tree
  of the wide view select), 12 cells and 199.3 ps. On main it was
  224.4 ps, behind the ``head`` paths. It was not in run 019's 50 worst
  and has not been changed.
- The stall's enables (``ra_stall`` to the lanes' gates, 8 cells) are the
  worst in the proxy on both netlists (16.8 ps before, 13.5 ps after). They
  were not in run 019's 50 worst either.
- These are proxy figures. The tree stage of a new layout has not run on
  this RTL.
