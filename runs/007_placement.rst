Placement of the reworked front end
===================================

``bash .ci/run`` in a clean clone of commit 9f21715, which runs ``make
place`` at eight threads beside the function checks. The RTL is that of run
005 plus the stream-side rework (commits 5ac768a, 5f0dd54, 0e3910b and
9f21715): registered block parameters, port registers whose load enable
depends only on the pin and two flops, an aligner that offers its beat from
a register, and a queue in front of the transposer's fill buffer.

Timing was read afterwards on the placed database in OpenROAD at the slow
corner, with the flow's SDC (28 ps setup uncertainty, 5% derates, 10% on the
SRAMs), placement parasitics and ideal clocks:

::

  wns max 0.00
  tns max 0.00
  worst slack max 10.83
  u_decoder.u_check.st_row[1][168]_reg/D  876.81  865.98  10.83 (MET)

=====================================  ==============  ==============
Figure                                 Run 005         Run 007
=====================================  ==============  ==============
Cells after synthesis                  130,514         134,878
Setup WNS at placement                 -165.4 ps       +10.8 ps
Setup TNS at placement                 -182.6 ns       0
Failing endpoints                      3,034           0
=====================================  ==============  ==============

The worst paths are now in the check store's staged-row register, inside
the decoder. Hold, the clock tree and global routing were not run on this
placement. The same CI run also ran the floorplan check and the own checks;
their result is in the run's log and is not copied here.
