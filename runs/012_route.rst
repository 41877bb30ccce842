Detailed routing of run 011's third tree
========================================

Run 011's third tree (flow at fbf4143, RTL c4f14ec) taken on through
``make route`` at commit 6665463, which leaves out the repair with
global-route parasitics (``SKIP_INCREMENTAL_REPAIR = 1``).

Global routing
--------------

Pin access took 670 s and global routing 992 s at 13 threads, with no
overflow left after 16 extra iterations. Antenna repair found nothing, as
expected on a kit without antenna rules.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1582427        522859           33.04%             0 /  0 /  0
   M3             2180057        859874           39.44%             0 /  0 /  0
   M4             1683739        367341           21.82%             0 /  0 /  0
   M5             1906049        564361           29.61%             0 /  0 /  0
   M6             1491398        271776           18.22%             0 /  0 /  0
   M7             1501002        215251           14.34%             0 /  0 /  0
   Total         10344672       2801462           27.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1932810 um

Detailed routing stopped on the macro pins
------------------------------------------

Ten minutes into its first iteration, the detailed router stopped on
posterior bank 2:

.. code-block:: text

   Failed to find a path between pin u_decoder.u_posterior.g_bank\[2\].macro.macro/rd_out[3] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_decoder.u_posterior.g_bank\[2\].macro.rd[3] in worker of routeBox ( 103740 39900 ) ( 107730 43890 ).

The pin access step had already warned about every signal pin of every
macro, 1,580 times with DRT-0419 ("No routing tracks pass through the
center of Term") on the posterior banks and the table, and with DRT-0418
("has no pins on routing grid") on the check store. Each fakeram pin is a
24 nm square on the macro's edge, 60 nm above a multiple of 48 nm in the
macro. The M4 tracks start at 12 nm and repeat every 48 nm, so a pin is on
a track only when the macro's origin is a multiple of 48 nm. The floorplan
script had put the origins on the row grid instead (y = 39.96 um), half a
track off. It had also rounded the stacked macros' origins down to a row,
so banks 1 and the table overlapped the macros below them by 30 nm, which
the floorplan check did not look for. Bank 2 is the first to fail because
its pins face the lanes directly, with the leaf clock buffers of its
capture registers packed against the halo, where banks 0 and 1 face the
12 um channel.

Fix
---

- ``flow/floorplan.tcl`` now puts each macro's origin on the M4 track
  lattice of its pins and starts a stacked macro at the top edge of the one
  below (y = 39.984 and 123.984 um).
- ``scripts/check_floorplan.tcl`` fails on a signal pin off the M4 tracks
  and on overlapping macros. On run 011's tree it reports 92 to 267 pins
  off track for every macro and both overlaps; its bad case now plants a
  bank half a track down onto the one below.
- To reach a routed layout in this session, the tree database of run 011
  was moved onto the same positions by ``runs/012_macro_tracks.tcl``
  (24 nm up for the lower macros, 54 nm for the upper ones, no cell
  overlapped) and the power grid was built again from ``flow/pdn.tcl``,
  with the same number of wires and vias as before. The placement and the
  tree were not run again, so this database is not what ``make`` builds
  from the committed files. A clean rebuild places the macros there from
  the start.

With the macros on track the pin access step gave no DRT-0418 or DRT-0419
warning, and global routing again ended without overflow (27.13% usage).

Second attempt, with the macros on track
----------------------------------------

``make route`` on the moved database, at 11 threads, passed pin access
without a warning on any macro pin and started detailed routing at 16:21.
Its first pass went on much more slowly than the die's size suggests, and
its memory rose to 40 GB of the machine's 47:

.. code-block:: text

   Completing 10% with 0 violations.       elapsed time = 00:07:53, memory = 22060.11 (MB).
   Completing 30% with 15960 violations.   elapsed time = 00:18:56, memory = 34987.76 (MB).
   Completing 50% with 29108 violations.   elapsed time = 00:37:30, memory = 38369.49 (MB).
   Completing 60% with 29709 violations.   elapsed time = 00:58:36, memory = 40394.01 (MB).

At that rate the first pass would have ended after about 100 minutes, with
the repair passes still to come, which did not leave time for the final
stage and sign-off in the session, so the run was stopped at 60% of the
first pass. No routed database exists from it.

The placement explains at least part of it. The cells of the tree database
fill 37% of the core's free area on average, but 10 um bins reach 81%:

.. code-block:: text

   densest bins (x,y in 10 um, fill of 100 um2, pins):
     6,9 0.812 2320      (channel between the stacks)
     6,6 0.792 2575      (channel between the stacks)
     1,8 0.783 2004      (west band)
     6,8 0.783 2243      (channel between the stacks)
   193 bins at 60% or more, 38 at 70% or more

The placer packed the 12 um channel that takes the pins of banks 0 and 1,
and the repair, tree and hold buffers added after placement (about 10,000
hold and scan-enable buffers alone) went into whatever room was left near
their loads.

Changes for the next run
------------------------

- Soft placement blockages over the stack channel and the three check-store
  pair channels (``flow/floorplan.tcl``), so that global placement keeps
  out and only buffers go there.
- ``PLACE_DENSITY`` from 0.62 to 0.50, to leave room for the buffers that
  come after placement.
- The repair after global routing stays off. A DRT-only restart from a
  saved global route (ORFS ``do-5_2_route``) saves the 30 minutes of pin
  access and global routing when only detailed routing needs another try.
