Global routing of the reworked front end
========================================

Our own ``make place`` on the RTL at commit 8a3d20b, the same RTL as run 007,
followed by ``make report-place``, which adds hold, the Vt count and a
global route to the placement figures. Timing is read at the slow corner
with 28 ps of setup uncertainty and 5% OCV, clocks ideal.

Results
-------

=====================================  ================  ================
Figure                                 Run 005           Run 008
=====================================  ================  ================
Cells after synthesis                  130,514           134,878
Flops, clock gates                     28,127, 300       29,224, 320
Standard cell area after placement     20,197 um²        20,629 um²
Utilization of the core                53.6%             54.1%
Setup WNS at placement                 -165.4 ps         +10.8 ps
Setup TNS at placement                 -182.6 ns         0
Hold WNS, ideal clocks                                   -14.8 ps
SLVT cells                             0                 2
``make place`` from synthesis          51 min            34 min
=====================================  ================  ================

The placed figures equal those of run 007 in its clean CI clone. Placed
timing meets the target of -47 ps with 57.8 ps to spare. The ten
worst endpoints are in the check store, from ``u_decoder.u_check.sq_count[0]``
to ``u_decoder.u_check.st_row[1][168]``, ``[170]``, ``[161]``, ``[166]``,
``[164]``, ``[167]``, ``[175]``, ``[160]``, ``[163]`` and ``[173]``, at +10.8
to +11.4 ps. The worst pairs of units:

==========================  ==========================  ==========
From                        To                          Slack (ps)
==========================  ==========================  ==========
check store                 check store                 +10.8
unnamed register            transposer                  +13.0
core reset register         check store                 +17.5
core reset register         desc_tready port            +21.3
combiner                    combiner aligner            +26.8
combiner aligner            transposer                  +29.3
==========================  ==========================  ==========

``scripts/check_floorplan.tcl`` passed every item, and the early sign-off
run with ``signoff/onaway_ldpc.toml`` passed lock, placement, sdc,
constrained and exceptions in all three modes (SIGNOFF PARTIAL).

After global routing
--------------------

Global routing used 20% of the resources, with an overflow of 4 edges on
M6. With its parasitics the setup WNS falls to -414.0 ps and the TNS to
-152.7 ns. The worst paths start at the core reset's tree driver
(``u_core_reset.rst_reg``) and end in the check store's record registers,
through nets of 47 to 76 fF with slews up to 407 ps:

.. code-block:: text

     2    7.1   96.8   95.2   95.2 ^ u_core_reset.rst_reg/QN (SDFHx1_ASAP7_75t_L)
     9   76.1  287.6  113.8  303.0 ^ _178285_/Y (INVx4_ASAP7_75t_L)
    15   60.4  407.3  274.3  577.3 ^ _184133_/Y (AND2x2_ASAP7_75t_L)
    27   21.5  147.5  356.3  933.6 ^ place16433/Y (BUFx2_ASAP7_75t_L)
     2   25.3  327.1  178.4 1222.5 ^ _185450_/Y (AND3x1_ASAP7_75t_L)
                                  -414.0   slack (VIOLATED)

The placement buffered these nets for the wire lengths that it estimated.
The routed lengths are longer, and the buffering after global routing has
not run, since the flow stops at placement here. The reset reaches about
29,000 registers through synchronous-reset gates, and it is the first net
to watch when the clock tree and routing are run on this placement.

Not run: clock tree, routing, hold repair.
