First synthesis of the RTL
==========================

Synthesis of the RTL at commit cae0a13, at the slow corner, LVT only, with
our own script (``flow/synth.tcl``).

Cause and fix
-------------

The first synthesis of the full RTL gave 180,235 cells with only 77 clock
gates for 28,100 flops. Yosys ``clockgate`` ran on the coarse netlist, where
it gated nothing but plain ``$dffe`` cells, while almost every register with
an enable is a ``$sdffce`` there (synchronous reset acting with the enable).
On the fine-grained netlist the same cells are ``$_SDFFCE_PP0P_``, which
``clockgate`` turns into a gate and a ``$_SDFF_PP0_``. With ``clockgate``
moved behind the techmap:

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
Cells                  180,235      140,712
Clock gates            77           295
BUFx2 from ABC         25,898       12,361
Flops                  28,101       28,266
=====================  ===========  ===========

The two columns come from RTL a few commits apart, so the flop counts
differ slightly. The floorplan step removes ABC's buffers
(``REMOVE_ABC_BUFFERS``), which takes the netlist to about 128,000 cells.

Units
-----

Cells and area of each unit before flattening, without the macros
(``synth_units.txt``):

===========================  ========  ==========  ======
Unit                         Cells     Area (um²)  Flops
===========================  ========  ==========  ======
check store                  27,615    3,498       3,755
16 check lanes               25,176    3,404       5,072
transposer                   14,825    2,867       6,415
combiner                     25,118    2,852       2,815
posterior store              11,478    1,551       2,583
scheduler                    10,616    1,390       2,194
APB registers                5,210     649         945
rotators (two)               4,114     511         516
decision unit                3,133     420         636
HARQ-out FIFO                2,574     380         788
decoder control              2,241     342         637
block control                1,653     219         366
descriptor intake            1,830     217         194
decision FIFO                1,070     164         339
ports, buses and top level   4,024     547         1,019
===========================  ========  ==========  ======

The SRAM wrappers' own logic (address and data registers) is counted with
the store that holds them.

The standard cells take 18,670 um² after synthesis and 19,890 um² once the
flops are swapped to scan flops, three times the 6,500 um² of the plan. The
outline was sized again from that figure (``doc/floorplan.rst``).

Not checked: equivalence of the netlist with the RTL, which sign-off runs.
