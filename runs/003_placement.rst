First placement of the RTL
==========================

``make place`` on the RTL at commit cae0a13: synthesis, floorplan on the
356.40 x 255.96 um outline, scan swap, global placement with timing and
routability, scan stitching, repair and detailed placement, 8 threads.
Timing below is read at the slow corner with placement parasitics, 28 ps
of setup uncertainty and 5% OCV, clocks ideal (``flow/report_place.tcl``).

Results
-------

=====================================  ==================
Figure                                 Value
=====================================  ==================
Instances (cells, taps, macros)        149,866
Design area, utilization of the core   48,638 um², 54.9%
Scan chains                            15 x 1,863 (clk), 1 x 325 (pclk)
SLVT cells                             1 (no timing repair yet)
Setup WNS / TNS at placement           -322.9 ps / -371.3 ns
Failing endpoints                      4,281
Setup WNS / TNS after global routing   -566.2 ps / -1,123.5 ns
Hold WNS, ideal clocks                 -15.1 ps
Global routing overflow                4 (M6), 23% of the resources used
Run time of ``make place``             74 min, of which global placement 29
=====================================  ==================

The target of -47 ps at placement is missed by 276 ps.

Worst paths
-----------

The ten worst endpoints all start at one descriptor register:

=================================  ==============================  =========
Startpoint                         Endpoint                        Slack (ps)
=================================  ==============================  =========
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[24]_reg/D     -322.9
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[19]_reg/D     -322.4
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[21]_reg/D     -322.2
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[20]_reg/D     -321.8
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[15]_reg/D     -321.7
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[18]_reg/D     -321.5
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[28]_reg/D     -321.0
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[25]_reg/D     -321.0
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[22]_reg/D     -320.8
u_desc_intake.q[1]_reg/QN          u_hin_port.m_data[13]_reg/D     -320.5
=================================  ==============================  =========

The worst path has 32 cells and 1,208 ps of data arrival, of which the wires
are a small part. It runs from the descriptor's register through a
comparison and an adder (XNOR and MAJ cells) into the HARQ-in port
register's load enable:

.. code-block:: text

     3    3.7   57.3   75.2   75.2 ^ u_desc_intake.q[1]_reg/QN (SDFHx1_ASAP7_75t_L)
     ...
     2    1.7   16.4   43.6  814.7 v _148703_/Y (XNOR2x2_ASAP7_75t_L)
     2    1.4   15.3   34.7  849.5 v _148704_/Y (MAJx2_ASAP7_75t_L)
     ...
    38   34.2   42.8   60.6 1142.4 v place19700/Y (BUFx10_ASAP7_75t_L)
     1    0.6   14.3   22.5 1207.7 ^ u_hin_port.m_data[24]_reg/D (SDFHx1_ASAP7_75t_L)
                                  -322.9   slack (VIOLATED)

Worst slack of each pair of units, over all endpoints:

==========================  ==========================  ==========  =========
From                        To                          Slack (ps)  Endpoints
==========================  ==========================  ==========  =========
descriptor intake           HARQ-in port register       -322.9      132
descriptor intake           clock gate enables          -234.7      4
combiner stager             LLR port register           -219.8      132
descriptor intake           combiner HARQ-in aligner    -218.3      139
combiner HARQ-in aligner    transposer                  -184.6      2,412
combiner stager             combiner stager             -121.4      145
descriptor intake           transposer                  -89.1       117
check store                 check store                 -43.8       879
posterior store             scheduler                   -39.3       16
scheduler                   check lanes                 -11.2       8
==========================  ==========================  ==========  =========

Diagnosis
---------

The misses are in the stream front end: the descriptor's fields decide, in
the same cycle, the aligner's shift, the port registers' load enables and
the transposer's fill. These are logic depth in the RTL, which the
placement cannot recover, and they go back to the RTL for another pipeline
stage. The decoder is within 44 ps at placement, the check store's own
read-ahead paths being the worst of it.

Global routing is not the limit: 23% of the resources are used and the
overflow is 4 edges on M6. The layout picture (``doc/layout_placed.png``)
shows the lanes band full and the area north of the check store empty.

What was not run: clock tree, routing, hold repair and timing repair. The
SLVT share is not meaningful until timing repair has run.
