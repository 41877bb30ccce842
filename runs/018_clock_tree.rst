Clock tree: port-register balance, hold cells and gate enables
==============================================================

The tree stage of the flow on branch clock2, run from the placed database
of run 016 (flow at dbf2f5b, RTL 31a8663) at 3 threads. Run 016's own tree
stage ran on the same placement, and its tree (``4_1_tree.odb``) came out
identical to ours, so it is the baseline below.
Slack and arrivals are from placement parasitics with clock wires
estimated as M5, as in the tree stage. Clock figures come from
``make clock-report``, which loads one corner per session.

Port-register skew
------------------

Sign-off measures each port register's clock arrival against the mean of
all registers of its clock, at every corner, and allows 47.06 ps (5% of
941.2 ps). On run 016's tree the port registers lay from -33.3 to
+61.4 ps of the mean at SS:

.. code-block:: text

   clock_report slow clk: all registers   28947 pins  min  461.0  mean  537.2  max  623.3 ps  spread 162.3 ps
   clock_report slow clk: port registers    830 pins  min  504.0  mean  534.1  max  598.6 ps  spread  94.6 ps
   clock_report slow clk: port skew (max-min) 94.6 ps, farthest from the all-register mean 61.4 ps, port mean -3.1 ps from it
     u_llr_port.taken_last_reg/CLK     598.6    +61.4  BUFx12f x19 (clkbuf_leaf_20_clk_regs)
     u_desc_port.ready_reg/CLK         597.8    +60.6  BUFx12f x19 (clkbuf_leaf_23_clk_regs)

The late ones are free registers of the west stream ports (descriptor, LLR
and HARQ input) and of the decoder and HARQ output FIFOs. The tree builder
puts them in small leaves at the die edge, and drives those leaves from a
level-4 buffer through 120 to 140 um of unbuffered wire. For
``u_desc_port.ready_reg`` the leaf buffer sits at (13.4, 162.8) and its
driver ``clkbuf_4_1_0_clk_regs`` at (119.8, 128.2). That one stage takes
133 ps at SS, where the other stages take 18 to 32 ps. The early port
registers (117 of them beyond -20 ps) are all gated. Gated registers with
12 to 14 cells above them average 497 to 514 ps at SS, where most
registers have 18 or 19 and average 537 to 546 ps.

Gating is not the cause. Of 28,947 register clock pins, 27,019 are behind
a clock gate, and at SS the gated registers average 536.6 ps against
546.4 ps for the free ones, so the tree builder's delay chains balance the
two sides well. Only the free edge leaves stand out.

The fix is in ``flow/port_skew.tcl``, which the tree stage runs after the
tree (before setup repair) and again after setup repair, and the ECO runs
ahead of its repair and again after its setup repair:

- Port registers more than 20 ps early are split off their leaf onto a
  ``BUFx2`` of their own (``insert_buffer -load_pins``), one stage a pass,
  about 22 ps a stage at SS.
- A leaf whose port registers are more than 25 ps late takes its input from
  the clock cell within 30 um, on its own branch and outside its own
  subtree, whose input is clocked just ahead of the leaf's lateness. The
  west leaves now take their clock from nearby nets such as
  ``clknet_leaf_64_clk`` instead of the long wire.

On run 016's tree this took four passes, with 20 buffers and 9 leaves
fed from earlier nets:

.. code-block:: text

   port_skew tree pass 0: mean 537.2 ps, 830 port registers from -33.3 to +61.4 ps, 117 early, 30 late
   port_skew: clkbuf_leaf_23_clk_regs from clknet_4_1_0_clk_regs (551.8 ps) to clknet_leaf_64_clk (485.2 ps)
   port_skew tree pass 4: mean 537.0 ps, 830 port registers from -19.7 to +21.5 ps, 0 early, 0 late

Setup repair then changed the tree. It swapped 16 clock buffers to SLVT
(among them ``clkbuf_0_clk`` and eight delay buffers) while it worked on
the gate enables, the mean arrival at SS moved from 537.0 to 513.9 ps, and
free port registers of the HARQ output FIFO were left 36.0 ps late. The second balance after setup
repair answers that. It was added after our run and has not yet been run
in a whole tree stage.

==========================================  ==================  ==================
Figure                                      Run 016             Run 018
==========================================  ==================  ==================
Port registers, farthest from mean, SS      61.4 ps             21.5 ps
Port registers, farthest from mean, FF      62.2 ps             22.6 ps
Port register spread, SS / FF               94.6 / 76.5 ps      41.2 / 38.6 ps
All-register spread, SS / FF                162.3 / 118.7 ps    137.2 / 94.0 ps
Failing setup endpoints before repair       6,878               4,860
Setup WNS at the end of the stage           -181.10 ps          -175.62 ps
Failing hold endpoints before repair        4,438               4,422
Hold buffers                                9,761               9,297
Port registers at the end, SS / FF          not measured        36.0 / 27.1 ps
==========================================  ==================  ==================

The first four rows are taken after the balance and before repair
(``4_1_ports.odb``), the others from the stage's own log and from the
final tree database. Run 018's stage (flow at 37caed0) took 21 minutes.

Hold buffers
------------

Run 015 needed 11,252 hold buffers where run 013 had needed 5,225, for a
similar count of failing endpoints (4,957 and 4,545). Run 016 needed 9,761
for 4,438, about 2.2 a failing endpoint. At FF, one corner loaded, the
misses before repair are:

==========================  =========  ===========  ===========
Endpoint pin                Misses     Worst        Total
==========================  =========  ===========  ===========
D                           1,947      -78.9 ps     -43.0 ns
SI                          820        -106.9 ps    -13.2 ns
SRAM write data             393        -50.6 ps     -6.3 ns
SRAM address                51         -50.8 ps     -1.5 ns
==========================  =========  ===========  ===========

Scan hops are a small part. Of 28,932 hops, 23,971 stay on one leaf, and
only 92 capture more than 30 ps after their launch (340 at SS). The chains
as ordered by ``flow/scan_restitch.tcl`` are therefore not the main cause.
The register-to-register D misses come from leaf-to-leaf skew (capture on
average 23 ps after launch at FF), and 594 D misses start at ports and
SRAMs.

Two trials of hold repair alone on run 016's ``4_1_setup.odb``
(``runs/018_hold_trial.tcl``):

=======================================  ==============  ============  ===========
Hold repair                              Cells inserted  Hold WNS      Setup WNS
=======================================  ==============  ============  ===========
Run 016's tree stage                     9,761           +1.94 ps      -181.10 ps
Setup violations allowed                 9,936           +5.00 ps      -181.08 ps
HB delay cells freed                     3,215           +5.00 ps      -181.08 ps
=======================================  ==============  ============  ===========

Unrepaired setup paths do not block hold repair, since allowing setup
violations changed nothing. The count is set by the cell, because the
platform's ``*xp*`` pattern in ``DONT_USE_CELLS`` bars the HB delay cells
and leaves the plain buffers. The tree stage now frees ``HB1xp67`` to
``HB4xp67`` for its hold repair. The ECO sets no dont-use list, so it could
already use them. We have not found
why run 015 needed twice run 013's count, since neither database exists on
this machine any more. Run 011 needed 8,058, so the count has varied by
that much between trees before.

Clock-gate enables
------------------

At SS every clock gate is clocked 57 to 152 ps ahead of its own registers
(68.6 ps on average), since its own cell and the buffers below it come
between. The worst
enables start at registers that are themselves late. At the end of the
stage of run 016:

.. code-block:: text

   enable _195506_/ENA    slack  -181.1 ps, gate clocked at 389.4, launch u_core_reset.rst_reg/CLK at 562.7
   enable _177133_/ENA    slack  -175.0 ps, gate clocked at 416.2, launch u_decoder.u_check.st_count[2]_reg/CLK at 571.3
   enable icg_split_250/ENA slack  -167.9 ps, gate clocked at 436.5, launch u_decoder.u_check.rq_entry[0][5]_reg/CLK at 539.2

The mean arrival there is 514.2 ps, so these enables lose 100 to 173 ps to
the clock alone. The RTL at 981a33e drives the core reset from eleven
registers in place of ``u_core_reset.rst_reg``, and this run does not
include it. We propose to clock their launch registers early, where
their own inputs have the slack. ``flow/gate_enables.tcl`` moves each
launch register of a failing enable to a clock net within 25 um, on its own
branch, clocked up to 120 ps earlier. On run 018's balanced tree it moved
8 of 12 such registers (``runs/018_enable_trial.tcl``). Setup TNS before
repair went from -458.1 to -379.9 ns and the failing endpoints from 4,860
to 3,503. At iteration 120 of setup repair the worst slack was -183.4 ps
against -204.6 ps at that iteration in run 018's stage. The trial was
ended there by a termination signal while the machine's memory was nearly
full, and the procedure is not part of the flow.

Not checked
-----------

- The whole tree stage with the second balance and the HB cells has not
  been run, so its port skew, hold count and slack are not known.
- ``make clock-report`` was run on tree databases with placement
  estimates only. Reading a SPEF (``CLOCK_SPEF``) has not been tried, and no
  routed database of this flow exists.
- The ECO's two balance calls have not run.
- The sign-off clocks check has not been run on any of these databases.
  Its slew item needs a routed layout.
- ``make clock-report-bad`` failed as planned on run 016's tree with the
  clock port cut off (``FAIL clock_report: clk reaches no register clock
  pin at the slow corner``).
