Clock tree on the placement of run 008
======================================

``make cts`` on the placed design of run 008 (RTL at commit 8a3d20b), with
the SRAM clock pins on the register tree as in run 006. The SDC is read
again with the tree built, so port budgets count from the mean clock
arrival, and setup is repaired before hold.

All ten macros landed on leaves of the register tree beside their
wrappers' enable registers (``clknet_leaf_88_clk_regs`` for the first
check-store pair, ``clknet_leaf_11_clk_regs`` for posterior bank 0, and so
on). The tree took 78 s. The tree builder put 311 sinks that are not registers,
the clock gates among them, on a tree of their own beside the register
tree (1,958 sinks at its top level), both six levels deep.

=================================  =====================  =====================
Figure                             Run 006 (2cd4e4f)      Run 009 (8a3d20b)
=================================  =====================  =====================
Setup WNS before repair            -409.9 ps              -401.5 ps
Setup TNS before repair            -884.4 ns              -214.0 ns
Failing endpoints before repair    9,714                  3,058
After 1,560 repair iterations                             -56.8 ps, -43.2 ns
After 2,090 repair iterations                             -67.3 ps, -36.7 ns
After 2,590 repair iterations      -212.5 ps, -513.6 ns
=================================  =====================  =====================

The worst endpoint before repair is again a clock gate's enable
(``_232197_/ENA``), with the aligner's output register close behind. With
the front end placed within its period the repair now gains, but slowly:
the worst slack moved between -57 and -70 ps over the last 500 iterations
while the total fell. The run was stopped after about 45 minutes of setup
repair, before hold repair, so no database of this stage is kept.

Open: the clock gates' separate tree, which the tree builder balances only
coarsely against the register tree and which makes the gates' enables the
worst paths after every tree so far. Routing, the final report and the GDS
were not run.
