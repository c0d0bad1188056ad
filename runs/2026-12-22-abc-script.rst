ABC script and the synthesis buffers
====================================

Synthesis with the stock speed script left 3,927 ``BUFx2_ASAP7_75t_L`` in the
tile netlist and 15,444 in the top's. They come from the ``buffer -c`` step
that both of the platform's ABC scripts end with. We wanted to know whether
the area script (``ABC_AREA = 1``) or dropping the buffers at the floorplan
(``REMOVE_ABC_BUFFERS = 1``) gives a smaller netlist without losing placed
slack, since placement repair buffers the long nets again anyway.

All three tile runs used the RTL of commit 94d153c, the same core
(89.1 x 134.46 um) and four threads, and were taken to the end of global
and detailed placement.

Finding
-------

No buffer from synthesis reaches the placed tile with either script.
Timing-driven global placement removes them all before it starts::

  speed script   [INFO RSZ-0026] Removed 3990 buffers.
  area script    [INFO RSZ-0026] Removed 3315 buffers.

What the placed design then holds is port buffering (519 cells) and the
buffers of ``repair_design``. The choice of script matters through its
mapping, not through its buffers. The area script maps with ``map -B 0.9``
against the clock period, and its netlist placed 117 ps better than the
speed script's, in 5% less area. Removing the buffers at the floorplan
instead skips the floorplan's own timing repair and made the speed
script's result 39 ps worse.

=============================  ========  ========  ===================
tile, placed                   speed     area      speed, buffers
                                                   removed at floorplan
=============================  ========  ========  ===================
synthesized cells              48,161    49,900    48,161
synthesized area (um2)         6,556     6,362     6,556
``BUFx2`` after synthesis      3,927     3,203     3,927
placed cells (taps aside)      47,859    48,156    48,040
placed area with taps (um2)    6,612.5   6,298.1   6,626.5
``BUFx2`` after placement      3,000     1,218     3,161
WNS (ps)                       -81.8     +35.1     -120.9
TNS (ps)                       -2,646.6  0         -6,429.4
=============================  ========  ========  ===================

At the speed script the failing endpoints were 65 in the vertical filter
(worst -81.8 ps) and 2 in the horizontal filter (worst -35.3 ps). Hold read
+12 ps in all three, with ideal clocks.

Decision
--------

Both levels now synthesize with ``ABC_AREA = 1``. At the top, the area
script gives 110,836 cells and 32,292 um2 (SRAMs included) against 107,382
cells and 32,791 um2 with the speed script, and 14,119 ``BUFx2`` against
15,444. The size check counts cells with buffers and ties aside, so the
synthesis buffers do not move it either way.

Not checked
-----------

The top was not placed with the speed script, so the choice rests on the
tile's placed slack. The comparison stops at placement, before the clock
tree and timing repair.
