Placement after the decoder timing changes
==========================================

``make place`` on the RTL at commit 2cd4e4f, with the stock metrics reports
and the routability passes of global placement turned off. Everything else
is as in run 003. Timing is read at the slow corner with placement
parasitics, 28 ps of setup uncertainty and 5% OCV, clocks ideal.

Results
-------

=====================================  ================  ================
Figure                                 Run 003           Run 005
=====================================  ================  ================
Cells after synthesis                  140,712           130,514
Flops, clock gates                     28,266, 295       28,127, 300
Instances after placement              149,866           139,766
Utilization of the core                54.9%             53.6%
Setup WNS at placement                 -322.9 ps         -165.4 ps
Setup TNS at placement                 -371.3 ns         -182.6 ns
Failing endpoints                      4,281             3,034
Global placement                       1,273 s           1,813 s
Resizing, detailed placement           889 s, 690 s      371 s, 187 s
``make place`` from synthesis          74 min            51 min
=====================================  ================  ================

Global placement took longer without the routability passes. Its time goes
into the two timing-driven rounds, each a ``repair_design`` over the whole
netlist, on a machine shared with other runs. The time saved is in the
resizing and detailed placement steps, whose metrics reports no longer run.

Worst paths
-----------

The decoder now meets timing at placement, and every failing endpoint is in
the stream front end:

==========================  ==========================  ==========  =========
From                        To                          Slack (ps)  Endpoints
==========================  ==========================  ==========  =========
combiner                    LLR port register           -165.4      132
combiner                    HARQ-in port register       -148.5      132
combiner                    combiner aligner            -135.2      135
combiner aligner            transposer                  -102.0      2,622
combiner                    clock gate enables          -78.7       6
descriptor intake           transposer                  -12.3       7
==========================  ==========================  ==========  =========

The ten worst endpoints start at ``u_combiner.harq_phase_reg`` and end on
the LLR port register's data bits (``u_llr_port.m_data[94]`` at -165.4 ps,
``[107]`` at -164.8, ``[114]`` at -164.0, ``[23]``, ``[33]``, ``[30]``,
``[18]``, ``[26]``, ``[28]`` and ``[14]`` between -158.5 and -157.4 ps).
The combiner's phase register decides the port registers' load enables and
the aligner's selects in the same cycle, which is RTL depth again.

``scripts/check_floorplan.tcl`` passed every item. The target of -47 ps at
placement is still missed, by 118 ps. Global routing was not run on this
placement.
