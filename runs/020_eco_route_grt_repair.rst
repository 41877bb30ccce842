ECO route pace and repair after global routing (run 020)
========================================================

Two trials on run 019's databases decided where timing is repaired in the
third closure attempt. Both ran with the flow at 9eff747 to cc0eda7 on
copies of run 019's results (RTL 981a33e), in build variants of their own.

ECO route
---------

``make eco-route`` had never reached its router: its first attempt on run
019's ECO database stopped at once with ``DRT-0509`` (the layer flags of
``detailed_route`` are refused by this OpenROAD). With the flags removed
it ran at 14 threads under jemalloc, with only two 4-thread analysis
sessions beside it:

======================================  ==============================
Step                                    Result
======================================  ==============================
Port registers outside the window       46, then 0 after two passes
Worst-path setup repair                 -104.3 to -40.6 ps (121 cells)
Hold repair, 5 ps margin, func          2,189 endpoints, 2,103 buffers
Hold after test-mode repair             shift +3.2 ps, capture +1.1 ps
Nets that lose their wires              4,210
Pin access, track assignment            13 s, 38 s
First pass at 10%                       9 min 13 s, 37.1 GB
End                                     killed by the kernel at 47 GB
======================================  ==============================

The repairs took 7 minutes. The router's first pass then built a worker
for every window with all the existing wires as fixed shapes, and held
far more memory than the route stage's first pass (21.9 GB at 10%). It
passed 44 GB about 11 minutes in and was stopped by the kernel (global
out-of-memory, anonymous memory 47.1 GB), so a pass would take about
90 minutes and does not fit in the machine at all. The ECO route is now a
target outside the chain. The route must start with timing met, and the
ECO only swaps Vt, which keeps every wire.

Repair after global routing
---------------------------

``runs/020_correlation.rst`` shows that global-route parasitics read hold
within 2 to 13 ps of extraction on the mean of each class, and setup about
36 ps better than extraction, while the tree stage's estimates miss both
by 22 to 70 ps. The global-route stage now repairs timing
(``flow/post_grt.tcl``): setup over every failing endpoint to a 35 ps
margin, then hold with a margin for each class of capture pin (registers
and ports 15 ps, SRAM 20 ps, the 5th percentiles of the measured gap) set
as clock uncertainty on their clock pins, under a budget of 5% of the
instances, in func and in both test modes.

The first trial on run 019's tree database allowed hold repair to break
setup (``-allow_setup_violations``) and had the margins in seconds, so
they were zero. Setup repair to a zero margin took 1,810 iterations and
the worst slack from -115.4 to -62.7 ps. Hold repair then put five delay
cells in series on a path already at -62 ps, which read -222.6 ps after
the incremental global route:

.. code-block:: text

    u_block_control.status_only_reg -> u_decision_unit.decided_reg/D
    ... _141352_/Y (OA22x2)  hold32544/Y (HB4xp67)  _141353_/Y (AND3x1)
    hold32545/Y (HB4xp67) ... hold32548/Y (HB4xp67)
    -222.6   slack (VIOLATED)

The second trial repairs hold without breaking setup and gives the
margins in ps. Setup repair to the 35 ps margin took the worst slack from
-115.4 to -2.4 ps (2,830 cells resized, 2,508 of them to SLVT, 174
buffers).

Shift mode
----------

The flow's test-mode hold repair held ``scan_en`` at 1 for shift. A clock
gate whose SE is held at 1 passes no clock edge in OpenSTA, so only 1,780
of run 019's 29,279 SI pins were timed in shift (``runs/020_shift_hold.tcl``).
The flow now holds the registers' own SE pins at 1 instead, and all
29,279 SI pins are timed.

Not done
--------

- The ECO route was not tried at fewer threads or on a smaller window.
- The trials ran on run 019's RTL only.
