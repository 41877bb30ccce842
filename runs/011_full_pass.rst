First full pass to GDS
======================

The frozen RTL (commit c4f14ec) through the whole flow: ``make place``,
``make cts``, ``make route`` and ``make final`` at the flow files of commit
ceca866, then ``make signoff``. Timing figures of the flow stages are the
flow's own, at the slow corner for setup and the fast corner for hold, with
placement or global-routing parasitics. Sign-off's figures are in the last
section.

Placement
---------

Synthesis gave 135,716 cells (45,541 um² with the macros). The netlist
entered placement at 47,433 um², 53.5% of the core, and ``make place``
took 41 min at 6 threads.

Clock tree
----------

The clock gates were split as in run 010 (164 of 320 gates into 689 more
copies), and each macro got its own clock buffer beside its leaf buffer.
``make cts`` took 35 min at 8 threads.

=================================  ====================
Figure                             Run 011
=================================  ====================
Setup WNS before repair            -405.2 ps (``icg_split_653/ENA``)
Failing endpoints before repair    1,755
Setup WNS after repair             +0.07 ps, 649 s
Hold endpoints before repair       12,747 at a 5 ps margin
Hold after repair                  WNS -124.8 ps, TNS -75.2 ns
Area added by repair               +2.3%
=================================  ====================

Hold repair stopped on its own:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1876 hold buffers.

Before hold repair, 9,218 endpoints missed hold at the fast corner without
the margin:

==========================  =========  ===========
Endpoint pin                Endpoints  TNS (ns)
==========================  =========  ===========
scan input ``SI``           6,315      -80.1
data ``D``                  1,912      -28.1
macro ``wd_in``             874        -61.3
other macro pins            117        -7.6
==========================  =========  ===========

The cause is the spread of the clock arrivals, not the paths. Two of the
worst, at the fast corner:

.. code-block:: text

   258.3  u_decision_unit.beat_data[25]_reg/CLK
   395.0  u_decision_unit.bits[14]_reg/CLK          SI slack -122.4
   243.8  u_decoder.u_posterior.g_bank[2].macro.wd_q[119]_reg/CLK
   360.4  u_decoder.u_posterior.g_bank[2].macro.macro/clk   slack -128.1

Neighbours on a scan chain are stitched by location, not by leaf, so each
hop between leaves sees their whole skew. The macros' own buffers bring
them to within 25 to 50 ps of the register mass at the slow corner, but
not of the registers that write them.

Scan enable and global routing
------------------------------

The first global routing found ``scan_en`` driving 30,235 pins on one
wire:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 30235 terminals.

The flow times the functional mode, in which the SDC holds ``scan_en`` at
0, and repair leaves a held net alone. ``flow/scan_enable.tcl`` now lifts
the case ahead of global routing while repair buffers the net: 2,142
buffers (+0.6% area), after which ``scan_en`` drives one pin. Global
routing then took 1,004 s at 12 threads, after 721 s of pin access:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1582427        532931           33.68%             0 /  0 /  0
   M3             2180057        784308           35.98%             0 /  0 /  0
   M4             1683739        368016           21.86%             0 /  0 /  0
   M5             1906049        468809           24.60%             0 /  0 /  0
   M6             1491398        280399           18.80%             0 /  0 /  0
   M7             1501002        126421            8.42%             0 /  0 /  0
   Total         10344672       2560884           24.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1788766 um

The overflow of the first pass (about 850 edges in the report after five
extra iterations) was gone after 16. The run was stopped during the repair
after global routing (63,000 of 157,000 nets), to take the tree again with
the fixes below, so no detailed routing, GDS or sign-off of this run
exists.

Clock tree again, with chains by leaf and macro buffers
-------------------------------------------------------

Two fixes went in after trials on the tree of run 010 (same flow, 4
threads, figures before any repair):

==================================  ===========  ===========  ===========
Trial on the run 010 tree           Leaf hookup  Own buffer   BUFx12f at
                                                 by the leaf  the macro,
                                                              two levels up
==================================  ===========  ===========  ===========
Macro clock arrival, slow corner    520-582 ps   536-599 ps   455-540 ps
Hold WNS, fast corner               -106.5 ps    -124.7 ps    -138.2 ps
Hold TNS, fast corner               -172.4 ns    -185.9 ns    -142.8 ns
==================================  ===========  ===========  ===========

Most registers arrive between 475 and 550 ps there, so the last column
clocks the macros at or before them. Reordering each chain by leaf
(``flow/scan_restitch.tcl``) on the same tree took the failing scan inputs
from 6,315 to 844 and their TNS from -80.1 to -11.9 ns.

``make cts`` with both, on the placement of run 011, at 12 threads:

=================================  ====================  ====================
Figure                             First tree            Second tree
=================================  ====================  ====================
Setup WNS before repair            -405.2 ps             -494.9 ps
Failing setup endpoints            1,755                 7,580
Setup WNS after repair             +0.07 ps              -0.64 ps, 1 endpoint
Hold endpoints before repair       12,747                4,258
Hold WNS, TNS before repair        (not read)            -159.2 ps, -45.6 ns
Hold buffers                       1,876 and gave up     5,949
Setup / hold WNS at the end        -0.14 / -124.8 ps     -1.68 / +1.06 ps
Time of ``make cts``               35 min at 8 threads   28 min at 12 threads
=================================  ====================  ====================

These are the flow's own figures with placement parasitics and the M5
clock-wire estimate. The scan chains' order after the tree is checked only
by the scan shift simulation on the final netlist, which has not run yet.

``make route`` on the second tree then stalled in ``flow/scan_enable.tcl``:
``repair_design`` with the case on ``scan_en`` lifted ran for 24 minutes
on one thread without finishing its first 1,000 of 147,865 nets, where the
same step on the first tree took 245 s in all. The cause was not found
before the run was stopped. The second tree differs from the first by its
5,949 hold buffers and the reordered chains, whose scan inputs become
live paths once ``scan_en`` is free. The same step on the placement of
run 011, before the tree, took 218 s at 8 threads and inserted 2,126
buffers, so ``flow/scan_enable.tcl`` now runs at the start of the clock
tree stage. The tree and routing have not been run again with it.

Third tree, with the scan-enable tree first
-------------------------------------------

``make cts`` at commit fbf4143, on the same placement, at 14 threads, took
26 min. The scan-enable step at the start of the stage inserted 2,126
buffers.

=================================  ====================
Figure                             Third tree
=================================  ====================
Setup WNS before repair            -495.1 ps, 7,596 endpoints
Setup WNS after repair             -9.32 ps, 2 endpoints
Hold before repair                 -159.2 ps, -45.6 ns, 4,256 endpoints
Hold buffers                       8,058
Setup / hold WNS at the end        -9.33 / +1.06 ps
=================================  ====================

The worst setup endpoint is ``u_decision_unit.decided_reg/D``. Routing of
this tree has not been started.
