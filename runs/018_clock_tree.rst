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
     u_llr_port.taken_last_reg/CLK                                   598.6    +61.4  BUFx12f x19 (clkbuf_leaf_20_clk_regs)
     u_hin_port.count[0]_reg/CLK                                     598.1    +60.9  BUFx12f x19 (clkbuf_leaf_22_clk_regs)
     u_desc_port.write_index_reg/CLK                                 597.9    +60.7  BUFx12f x19 (clkbuf_leaf_23_clk_regs)

The late ones are free registers of the west stream ports (descriptor, LLR
and HARQ input) and of the decoder output FIFO. The tree builder
puts them in small leaves at the die edge, and drives those leaves from a
level-4 buffer through 120 to 140 um of unbuffered wire. For
``u_desc_port.write_index_reg`` the leaf buffer sits at (13.4, 162.8) and its
driver ``clkbuf_4_1_0_clk_regs`` at (119.8, 128.2). That one stage takes
133 ps at SS, where the other stages take 18 to 32 ps. The early port
registers (117 of them beyond -20 ps) are all gated. Gated registers with
12 to 14 cells above them average 497 to 514 ps at SS, where most
registers have 18 or 19 and average 537 to 546 ps.

Gating is not the cause. Of 28,947 register clock pins, 27,019 are behind
a clock gate, and at SS the gated registers average 536.6 ps against
546.4 ps for the free ones, so the two sides are balanced to within 10 ps
on average. Only the free edge leaves stand out.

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
free port registers of the HARQ output FIFO were left 36.0 ps late. The
balance now runs again after setup repair:

.. code-block:: text

   port_skew setup pass 0: mean 513.9 ps, 830 port registers from -29.8 to +36.0 ps, 7 early, 34 late
   port_skew: clknet_1_1__leaf_icg_split_net_487 is late by 26.3 ps and has no earlier net within 30 um
   port_skew setup pass 1: mean 513.8 ps, 830 port registers from -19.0 to +26.5 ps, 0 early, 26 late

The 26 registers left at +26.3 ps sit on two leaves below one clock gate
(``icg_split_487``), whose branch has no earlier net nearby.

We ran the tree stage three times on run 016's placement. The first had
the balance after the tree only (flow at 37caed0). The second added the
balance after setup repair and the HB cells for hold repair (see "Hold
buffers"), and is the flow as committed (run at c3e08db). The third added the
move of gate-enable launch registers (see "Clock-gate enables"), which was
then taken out again (05451bc).

=======================================  =================  =================  =================  =================
Figure                                   Run 016            Run 018 1st        Run 018 2nd        Run 018 3rd
=======================================  =================  =================  =================  =================
Farthest port register, tree, SS / FF    61.4 / 62.2        21.5 / 22.6        21.5 / 22.6        21.5 / 22.6
Farthest port register, end, SS / FF     84.6 / 68.9        36.0 / 27.1        26.5 / 27.0        not measured
Port register spread, end, SS / FF       105.6 / 79.4       65.8 / 46.2        45.5 / 37.0        not measured
All-register spread, end, SS / FF        174.5 / 121.6      149.3 / 96.9       149.3 / 96.9       not measured
Failing setup endpoints before repair    6,878              4,860              4,860              4,782
Setup WNS after setup repair             -181.08            -175.13            -175.13            -178.42
Failing hold endpoints before repair     4,438              4,422              4,428              4,434
Hold cells in the database               9,761              9,297              4,542              4,560
Setup / hold WNS at the end              -181.10 / +1.94    -175.62 / +1.94    -175.62 / +4.75    -178.78 / +4.75
Worst gate enable at the end             -181.1             not measured       -175.6             not measured
=======================================  =================  =================  =================  =================

At TT the second stage's port registers end at most 25.3 ps from the mean.

Slack and arrivals are in ps. Rows marked "tree" are taken after the first
balance and before repair (``4_1_ports.odb``, and ``4_1_tree.odb`` for
run 016), rows marked "end" from the stage's final database with ``make
clock-report``, and the others from the stage's log. Each of our stages
took about 22 minutes at 3 threads, with 3.0 to 3.2 GB. Run 016's port
registers ended 84.6 ps from the mean at SS, more than on its tree,
because setup repair moved the mean and nothing moved them back. The
sign-off check read 69.8 ps on the routed run 014.

Clock slew
----------

Sign-off allows 60 ps at clock pins at TT. The balance buffers keep to it:
their 147 clock pins reach at most 45.2 ps at TT in the second stage's
database (``runs/018_clock_slew.tcl``, placement parasitics). The tree
itself does not. 478 clock pins are over 60 ps at TT there, and 479 in run
016's, up to 211.9 ps at ``u_decoder.u_check.in_placed[65]_reg/CLK``. They
hang on ``BUFx12f`` leaves with 6 to 17 loads, which points to long leaf
wires rather than load counts. So the slew item of run 014 (354.7 ps) is
not only a fault of its dirty route, and the tree's leaf size or diameter
must change as well. We have not tried that.

Hold buffers
------------

Run 015 needed 11,252 hold buffers where run 013 had needed 5,225, for a
similar count of failing endpoints (4,957 and 4,545). Run 016 needed 9,761
for 4,438, about 2.2 a failing endpoint. At FF, one corner loaded, the
misses on run 016's tree before repair are (``runs/018_clock_paths.tcl``):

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
The register-to-register D misses come with leaf-to-leaf skew (capture on
average 23 ps after launch at FF), and 594 D misses start at ports and
SRAMs.

Two trials of hold repair alone on run 016's ``4_1_setup.odb``
(``runs/018_hold_trial.tcl``):

=======================================  ==============  ============  ===========
Hold repair                              Insertions      Hold WNS      Setup WNS
=======================================  ==============  ============  ===========
Run 016's tree stage                     9,761           +1.94 ps      -181.10 ps
Setup violations allowed                 9,936           +5.00 ps      -181.08 ps
HB delay cells freed                     3,215           +5.00 ps      -181.08 ps
=======================================  ==============  ============  ===========

Unrepaired setup paths do not block hold repair, since allowing setup
violations changed nothing. The count is set by the cell, because the
platform's ``*xp*`` pattern in ``DONT_USE_CELLS`` bars the HB delay cells
and leaves the plain buffers. The tree stage now frees ``HB1xp67`` to
``HB4xp67`` for its hold repair. In run 018's second stage it placed
4,541 ``HB4xp67`` and one ``BUFx2``, where the first stage placed 9,297
``BUFx2``, and the repair added 0.9% to the cell area instead of 1.4%.
Hold repair's own message counts 2,760 insertions there, and the trial's
3,215 is of that kind. Slew and capacitance misses at SS did not change
with them (1,559 in the second stage's database, 1,553 in run 016's, by
``runs/018_electrical.tcl``). The largest groups are 452 scan inputs, up
to 833 ps against the 320 ps limit, and 405 register outputs. The ECO sets no dont-use list, so it
could already use the HB cells.

We have not found why run 015 needed twice run 013's count, since neither
database exists on this machine any more. Run 011 needed 8,058, so the
count has varied by that much between trees before.

Clock-gate enables
------------------

At SS every clock gate is clocked 57 to 152 ps ahead of its own registers
(68.6 ps on average, by ``runs/018_clock_paths.tcl``), since its own cell
and the buffers below it come between. The worst enables start at registers that are themselves late.
At the end of the stage of run 016:

.. code-block:: text

   enable _195506_/ENA    slack  -181.1 ps, gate clocked at 389.4, launch u_core_reset.rst_reg/CLK at 562.7
   enable _177133_/ENA    slack  -175.0 ps, gate clocked at 416.2, launch u_decoder.u_check.st_count[2]_reg/CLK at 571.3
   enable icg_split_250/ENA slack  -167.9 ps, gate clocked at 436.5, launch u_decoder.u_check.rq_entry[0][5]_reg/CLK at 539.2

The mean arrival there is 514.2 ps, so these enables lose 100 to 173 ps to
the clock alone. The RTL at 981a33e drives the core reset from eleven
registers in place of ``u_core_reset.rst_reg``, and our runs do not
include it.

We propose to clock the launch registers early where their own inputs
have the slack. ``flow/gate_enables.tcl`` moves each launch register of a
failing enable to a clock net within 25 um, on its own branch, clocked up
to 120 ps earlier. Two measurements:

- A trial on the first stage's balanced tree (``runs/018_enable_trial.tcl``)
  moved 8 of 12 launch registers, among them ``u_core_reset.rst_reg`` and
  ``u_hout_fifo.at_threshold_reg``. Setup repair then ended at -150.85 ps,
  with 2,187 endpoints failing by -113.9 ns in all, against -175.13 ps,
  3,936 and -211.4 ns without the move.
- In run 018's third stage those two were left in place, since they are
  port registers and the balance holds them near the mean. The other six
  moved, and setup repair ended at -178.42 ps, 3,778 endpoints and
  -170.4 ns.

Without the two port registers the move gains total slack but not the
worst path, so it was taken out of the flow again. With the reset split in
the RTL at 981a33e, the launch registers of the worst enables change, and
the trial should be repeated on that netlist.

Not checked
-----------

- The third stage's final database was not read with ``make
  clock-report``.
- ``make clock-report`` was run on tree databases with placement
  estimates only. Reading a SPEF (``CLOCK_SPEF``) has not been tried, and no
  routed database of this flow exists.
- The ECO has not run with the balance. Called as the ECO calls it, with
  no parasitic refresh between passes, on run 016's tree it took three
  passes to -18.2..+22.7 ps (22 buffers, 9 leaves moved), and a fresh
  placement estimate then read -8.9..+21.5 ps, since the new nets are timed
  by their pin loads alone.
- The sign-off clocks check has not been run on any of these databases,
  since it needs a routed layout.
- ``make clock-report-bad`` failed as planned on run 016's tree with the
  clock port cut off (``FAIL clock_report: clk reaches no register clock
  pin at the slow corner``).
