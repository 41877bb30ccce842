Clock tree with split clock gates
=================================

``make place`` and ``make cts`` on the RTL at commit 3583789 (the early-stop
rule of the second review), with ``flow/icg_split.tcl`` ahead of the tree.
Synthesis gave 135,710 cells. Placed timing at the slow corner, clocks
ideal, was WNS -23.4 ps and TNS -0.6 ns, with the combiner's aligner
outputs the worst endpoints. Hold with ideal clocks was -15.3 ps.

Cause
-----

In runs 006 and 009 the worst paths after the tree ended on clock-gate
enables. Synthesis gives one gate to each enable, and some gates clock
thousands of registers, so the tree builder placed them near the root.
Their enables were timed to a clock some 200 ps earlier than the registers
that compute them. The split puts each gate with more than 32 registers
into copies of at most 32, grouped by location and placed at their centres,
each an ``ICGx4``. Here 164 of 320 gates became 853.

Setup
-----

=================================  ====================  ====================
Figure                             Run 009 (8a3d20b)     Run 010 (3583789)
=================================  ====================  ====================
Setup WNS before repair            -401.5 ps             -373.7 ps
Failing endpoints before repair    3,058                 2,281
Setup WNS after repair             -67.3 ps (stopped)    +0.024 ps
Time of setup repair               45 min, not finished  533 s
=================================  ====================  ====================

Before repair the worst endpoints were still gate enables (``_233916_/ENA``,
``icg_split_211/ENA``), but repair now closed them with 40 buffers and 380
resized cells.

Hold
----

Hold repair at a 15 ps margin found 24,398 failing endpoints, WNS
-106.5 ps and TNS -181.1 ns at the fast corner. After 22,000 iterations
it had added about 4,400 buffers (+3.9% area) and reached TNS -68.7 ns.
The WNS stayed at -90.7 ps on posterior write pins, so the run was
stopped.

The database after the tree (``4_1_tree.odb``, a second run on the same
placement) shows why the macro pins did not move. Each macro was hung on
the leaf that clocks its wrapper's ungated registers, but the leaf's
registers sit around its buffer and the macro's clock pin is on its far
edge. At the fast corner:

.. code-block:: text

   255.2  u_decoder.u_posterior.g_bank[0].macro.wd_q[107]_reg/CLK
   302.8  v u_decoder.u_posterior.g_bank[0].macro.macro/wd_in[107]
   347.8  u_decoder.u_posterior.g_bank[0].macro.macro/clk
   405.8  data required time (50 ps library hold)
  -103.0  slack (VIOLATED)

Register clock arrivals at the slow corner spread from 450 to 575 ps, most
between 475 and 550. Most hold endpoints miss by a few picoseconds, so the
15 ps margin on top of the SDC's 8 ps hold uncertainty made most of them.

Fixes that followed
-------------------

- Hold margin 5 ps.
- Macros on the net above their leaf: a trial on the same placement
  loaded four check-store macros onto one level-4 net and clocked them at
  up to 766 ps, with registers up to 825 ps, so it was dropped at once.
  Adding ``-balance_levels`` to the tree changed nothing.
- Each macro now gets its own clock buffer beside its leaf buffer, driven
  from the same net.

Not run: routing. The RTL then changed (the APB busy register ahead of its
synchronizer), so the next run starts again from synthesis.
