Tile with split fan-out and a slew margin
=========================================

The tile's last sign-off run missed slew by 11 ps at SS (19 ps at FF) on
three select nets that placement repair had buffered
(``runs/2026-12-23-tile-slew-eco.rst``). This run builds the tile again
from its sources (RTL 90420a7, flow of commit 1bbb09f) with two changes
that act before routing:

* The functional SDC, as the flow reads it, sets a fan-out limit of 40.
  Sign-off does not see that limit and checks the Liberty's.
* ``SLEW_MARGIN = 10``, so every repair aims 10% under the slew limit. The
  repair after global routing, on its parasitics, is the one that should
  see the long select nets.

Placement and tree
------------------

Synthesis to the tree took about 12 minutes on four threads. Timing-driven
global placement found the fan-out limit at work::

  [INFO RSZ-0034] Found 283 slew violations.
  [INFO RSZ-0035] Found 165 fanout violations.
  [INFO RSZ-0036] Found 17 capacitance violations.
  [INFO RSZ-0038] Inserted 909 buffers in 297 nets.

Global placement started at 61% of the core (7,023 um2). The repair after the
tree fixed 286 setup endpoints with a 25 ps margin and put in 5,092 hold
buffers. The tree's insertion is 249.4 to 323.0 ps at SS, as the view
written from ``4_cts`` states. Each corner's view was written in a session
of its own, and a second build from the same inputs gave the same views.

Global and detailed routing
---------------------------

==============================  =================  ========================
capacity held back              global overflow    detailed routing
==============================  =================  ========================
18% (flow of the last build)    384, stopped       not run
12%                             51                 5,939 violations after
                                                   seven iterations, stopped
18%, congestion allowed         384                21,919 violations after
                                                   two passes, stopped
==============================  =================  ========================

At 18% the overflow lay in 251 gcells, each one or two tracks short, all
under the pin edge, and the stage stopped on it. The flow now allows the
overflow and leaves it to detailed routing. At 12% detailed routing took
11 to 19 minutes an iteration on eight threads and went from 12,352
violations to 11,771, 7,187, 6,593, 6,380 and 5,939. The report after the
fifth iteration placed every violation above y = 90 um, under the pins,
nearly all in the western 30 um and the eastern 18 um of the edge
(end-of-line keep-out 2,679, shorts 1,792, metal spacing 678). The last
build of the tile, without the fan-out limit and the margin, routed clean
at 18% in 1 h 46 min on four threads. At 18% with the overflow allowed,
on six threads, the first pass left 39,797 violations and the second
21,919, 22 minutes each, so that route was stopped as well.

The fan-out limit
-----------------

A third build from the same sources, with the slew margin but without the
fan-out limit, took the tile through global routing at 18% on four
threads. Global placement's repair then found no fan-out violations
(283 slew and 41 capacitance violations, 929 buffers in 283 nets), and
the global route ended without overflow::

  Total          1320548        422359           31.98%             0 /  0 /  0

against an overflow of 384 with the limit. The limit is therefore taken
out again in the commit of this record. The slew margin stays. Whether the
margin alone closes the slew item needs the routed tile, which this
build did not reach: its detailed route was not started.

Global routing also stopped at its parasitics estimate (EST-0005) once
overflow was allowed. A trial on this tile's tree showed that the routes
survive an empty incremental route, and the stage passed once the antenna
repair after global routing was left out (``SKIP_ANTENNA_REPAIR``). The
platform has no diode cell, so that repair can insert nothing.

Not done
--------

The rebuilt tile has no routed database at this commit, so whether the
two changes close the slew item is not known. The tile's sign-off verdict
stands as in its last run (``SIGNOFF OPEN`` on slew, flow 3064a85), and
the routed figures in the README come from that build.
