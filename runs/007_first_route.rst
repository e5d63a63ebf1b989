Run 007: first routing of the full design
=========================================

``make route THREADS=8`` on the repaired database of run 006 (commit 2f4eae3). Signals and clocks are
routed on M2 to M7 with the layer adjustments of ``flow/route.tcl`` (M2 0.3, M3 and M4 0.25, M5 to M7
0.15).

Global route
------------

Global routing ended with no overflow in 4 minutes. No layer is near its capacity, and M7 carries
almost nothing, because its straps take a quarter of its tracks and the long buses stay on M5 and M6.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              726708        391140           53.82%             0 /  0 /  0
   M3             1050761        519192           49.41%             0 /  0 /  0
   M4              862762        415661           48.18%             0 /  0 /  0
   M5              941110        217900           23.15%             0 /  0 /  0
   M6              723814        319457           44.14%             0 /  0 /  0
   M7              721572         26698            3.70%             0 /  0 /  0
   Total          5026727       1890048           37.60%             0 /  0 /  0
   Total wirelength: 1284395 um, routed nets: 99410
   check_antennas on the global routes: 0 net violations, 0 pin violations

Detailed route
--------------

Pin access took 8.5 minutes, and took as long again inside ``detailed_route``, because the explicit
``pin_access`` before global routing is not reused. The first pass of the detailed router took about
80 minutes on 8 threads, with the machine shared, and left 106,378 violations. The second pass took
about 80 minutes more and left 34,384. The third pass had just started when the session ended, and the
run was stopped there. No routed database was written.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 106378.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 85673 violations.
       Completing 60% with 68501 violations.
       Completing 90% with 49371 violations.
   [INFO DRT-0199]   Number of violations = 34384.
   [INFO DRT-0195] Start 2nd optimization iteration.

Not done
--------

The ECO, fill, GDS, layer check, hand-off views and the whole sign-off run have not been made on this
design. They need a routed database, so the first full pass continues from this stage. The explicit pin
access should be dropped from the routing stage, and the router's iteration count watched against the
time a session allows.
