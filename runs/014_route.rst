Detailed routing of run 013, final stage and sign-off
=====================================================

Run 013's global-route database (flow at 60d20ae, RTL c4f14ec) taken on
through detailed routing, fill, the final stage and the sign-off run, on
the 15-core, 47 GB machine with a 32 GB swap file.

First attempt: every iteration
------------------------------

Detailed routing at 14 threads with the iteration limit at 20:

.. code-block:: text

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 02:30:39, elapsed time = 00:11:28, memory = 2273.49 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:35, memory = 23592.85 (MB).
       Completing 50% with 27035 violations.
       elapsed time = 00:28:21, memory = 38272.49 (MB).
       Completing 100% with 46301 violations.
       elapsed time = 01:35:57, memory = 45001.92 (MB).
   [INFO DRT-0199]   Number of violations = 64030.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    770      0   1039      0     49      0     25      0
   EOL                  0   3171      0    694      0    377      0     65      0      6      0      1
   Metal Spacing      547   1504      0   4696      0   1221      0    859      0     38      0      6
   Recheck             43   9083      0   6059      0   1973      0    507      0     54      0     10
   Short                0   5883    278   1529     47    789    143    676      8     89      3     10
   eolKeepOut           0  17211      0   2500      0   1719      0    324      0     21      0      3
   [INFO DRT-0267] cpu time = 21:20:11, elapsed time = 01:36:08, memory = 43671.71 (MB), peak = 47778.75 (MB)
   Total wire length = 1540707 um.
   Total number of vias = 1818390.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 64030 violations.
       elapsed time = 00:20:50, memory = 46771.14 (MB).

The first pass took 96 minutes, and the machine went into swap near its
end (peak 47.8 GB). The first repair iteration, which reroutes every
worker that holds a violation, was on course for about three and a half
hours, and the later iterations could not have finished within the working
session either. The run was stopped there. The router's gcell grid is
625 by 449 (0.57 um), so each iteration works through about 5,700 workers;
150,484 signal nets, none with more than 155 pins, so no single net
explains the time. The violations are mostly M2 end-of-line keep-out,
recheck and shorts, the usual pattern of a first pass on this kit; at
135,716 cells against the plan's 50,000 the route is simply large.

Second attempt: first pass only
-------------------------------

``DETAILED_ROUTE_END_ITERATION`` is now 0 (``flow/route.mk``), so the
route stage ends after the first pass and writes its dirty result, which
the final stage and the sign-off run take as it is. This is the first full
pass the plan asks for, not a routed layout that can be signed off.
