Clock tree on the placement of run 005
======================================

``make cts`` on the placed design of run 005 (RTL at commit 2cd4e4f). The
SRAM clock pins are taken off before the tree is built
(``flow/pre_cts.tcl``) and hung on the register tree after it
(``flow/post_cts.tcl``). The SDC is then read again with the tree marked as
built, and timing is repaired.

SRAM clocks
-----------

The first attempt put each macro on the leaf that clocks most of its
wrapper's registers. Those are the address and write-data registers, which
sit behind clock gates, so every macro landed on a gated leaf
(``clknet_2_3_0__078542_`` and the like), which would stop the SRAM clock
with the enable. The script now follows each candidate leaf back to the
clock port and takes only leaves with no clock gate on the way. All ten
macros then sit on leaves of the register tree, beside their wrappers'
enable registers:

.. code-block:: text

   post_cts: u_decoder.u_check.g_macro\[0\].macro.macro on clknet_leaf_81_clk_regs
   post_cts: u_decoder.u_posterior.g_bank\[0\].macro.macro on clknet_leaf_15_clk_regs
   post_cts: u_decoder.u_scheduler.table_macro.macro on clknet_leaf_32_clk_regs

Tree and timing
---------------

The tree builder treats the 291 clock gates as macro sinks and builds them
a tree of their own beside the register tree (1,757 sinks at its top
level, 115 leaf buffers), both six levels deep. It took 65 s.

================================  ==================
Figure                            Value
================================  ==================
Setup WNS before repair           -409.9 ps (a clock gate's enable)
Setup TNS before repair           -884.4 ns
Failing endpoints                 9,714
After 45 min of repair            -212.5 ps, -513.6 ns
================================  ==================

The worst endpoint after the tree is a clock gate's enable, at -409.9 ps
against -78.7 ps at placement. How much of that comes from the gates'
separate tree has not been traced yet. The repair had not finished after 45 minutes (2,590
iterations, the worst slack unchanged for the last 1,500) and was stopped.
Neither ``-repair_tns 5`` nor ``-max_iterations 1000`` bounded its run time.

What was not run: hold repair, routing, the final report and the GDS. The
next step is the front end's pipeline in the RTL, then the clock gates'
place in the tree, before the clock tree is run again.
