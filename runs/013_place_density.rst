Placement with pin-channel blockages and a lower density
========================================================

The frozen RTL (c4f14ec) from a clean build of the flow at commit 60d20ae:
macros on the M4 tracks (run 012), soft blockages over the stack channel
and the check-store pair channels, and ``PLACE_DENSITY`` 0.50 in place of
0.62. ``make place`` ran at 14 threads, ``make cts`` at 14 threads in
2,272 s.

Density
-------

Fill of 10 um bins by standard cells (taps and macros left out), from the
same script on both tree databases:

=================================  ==================  ==================
Figure                             Run 011 third tree  Run 013 tree
=================================  ==================  ==================
Cell area                          23,009 um²          23,314 um²
Densest bin                        81% (stack channel) 69% (west band)
Most pins in a bin                 2,575               1,976
Bins at 70% or more                38                  0
Bins at 60% or more                193                 29
=================================  ==================  ==================

Timing after the tree
---------------------

The flow's own figures, with placement parasitics and the M5 clock-wire
estimate:

=================================  ==================  ==================
Figure                             Run 011 third tree  Run 013 tree
=================================  ==================  ==================
Setup WNS before repair            -495.1 ps           -549.2 ps
Failing setup endpoints            7,596               11,611
Setup WNS after repair             -9.32 ps, 2         -52.84 ps, 479
Hold before repair                 -159.2 ps, 4,256    -125.6 ps, 4,545
Hold buffers                       8,058               5,225
Setup / hold WNS at the end        -9.33 / +1.06 ps    -54.03 / +1.95 ps
=================================  ==================  ==================

The lower density costs setup: the cells spread further and the wires grow,
and the repair gave up at -52.8 ps (RSZ-0062) after 1,382 s. Hold needed
fewer buffers.

Global routing
--------------

``make route`` at 14 threads: pin access 628 s, global routing 683 s, no
overflow. Against run 012 the wire is shorter and M5 to M7 carry less.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1582690        580375           36.67%             0 /  0 /  0
   M3             2180057        873263           40.06%             0 /  0 /  0
   M4             1683931        406748           24.15%             0 /  0 /  0
   M5             1906969        445239           23.35%             0 /  0 /  0
   M6             1491398        247546           16.60%             0 /  0 /  0
   M7             1501002        126594            8.43%             0 /  0 /  0
   Total         10346047       2679765           25.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1826435 um

A timing report from the saved global route was tried with ``read_guides``
and ``estimate_parasitics -global_routing``, but OpenROAD does not estimate
parasitics from a guide file (GRT-0008), so its figures are not used.

Detailed routing, first pass
----------------------------

Detailed routing at 14 threads started at 19:10 and was stopped at 60% of
its first pass, 45 minutes in, to end the session. Against run 012 at 11
threads, with its times scaled by 14/11, the first pass went no faster:

==============  ==========================  ==========================
First pass      Run 012, 11 threads         Run 013, 14 threads
==============  ==========================  ==========================
10%             7:53 (6:12 scaled)          3:58
30%             18:56 (14:53 scaled)        14:22, 15,237 violations
50%             37:30 (29:28 scaled)        29:54, 27,035 violations
60%             58:36 (46:03 scaled)        45:24, 28,219 violations
Memory at 60%   40.4 GB                     41.0 GB
==============  ==========================  ==========================

So the lower density and the channel blockages did not change the first
pass's speed or memory, and the slow stretch between 50% and 60% came
back. What makes that stretch slow has not been found. The global-route
database of this run is kept for a detailed-routing restart, and a full
detailed route of it has to show whether the later passes converge better
than the setup loss of 45 ps is worth.
