Tile core for 60% placed utilization
====================================

The tile core is sized for 60% placed utilization with the scan flops
counted, because scan replacement comes after placement in our flow. Each ``DFFHQNx1`` (0.2916 um2)
becomes an ``SDFHx1`` (0.3645 um2), which adds 0.0729 um2 a flop.

The first placement of RTL commit 94d153c used a core sized from the speed
script's synthesized area (6,556 um2 and 626 um2 for 8,587 scan flops, over
0.6). We then moved to the area script (see the run record on the ABC
script), whose placed tile is 314 um2 smaller, and sized the core again from
the placed area of that run::

  MEASURE cells 48156 taps 1746 area 6298.1 um2 SLVT 0 (0.0%) LVT 48102 RVT 54 flops 8587 BUFx2 1218
  MEASURE core 11980.4 um2 macros 0.0 util 52.6% util_with_scan 57.8%

6,298 um2 and 626 um2 of scan at 60% need 11,540 um2. At the old width that
is 480 rows of 0.27 um (89.1 x 129.6 um), which we placed first. That tile
made the top 1,170 x 259.2 um, only 4.5:1 (see the run record on the top
outline). To keep 6:1 the specification asks for wider and lower tiles
under "Measured sizes", so the final core is 2,002 sites by 396 rows, 108.108 x
106.92 um, in a die of 108.972 x 108.0 um. The floorplan check counts the
scan twins the same way::

  msd_tile: core 108.1 x 106.9 um, cells 6293 um2 and 626 um2 for scan, utilization 59.9%

================================  ================  ===============  ===============
tile, RTL 94d153c                 first core        narrow core      final core
================================  ================  ===============  ===============
script                            speed             area             area
core (um)                         89.1 x 134.46     89.1 x 129.6     108.108 x 106.92
placed cells (taps aside)         47,859            48,177           48,147
taps                              1,746             1,683            1,588
placed area with taps (um2)       6,612.5           6,299.3          6,292.8
utilization, scan counted         60.4%             60.0%            59.9%
SLVT cells                        47 (0.1%)         0                0
WNS / TNS (ps)                    -81.8 / -2,646.6  +17.6 / 0        +36.4 / 0
hold, ideal clocks (ps)           +12.2             +12.1            +12.2
================================  ================  ===============  ===============

The worst setup paths of the final core, by unit, at the slow corner with
placement parasitics and ideal clocks:

=================  ==========  ===================================================
unit               worst (ps)  worst path
=================  ==========  ===================================================
control            +36.4       ``abort_tag[1]`` to ``u_ctrl.entry_pending[6]``
vertical filter    +66.5       ``u_vfilt.step_q[0]`` to ``u_vfilt.product_q[134]``
patch store        +93.7       ``u_patch.lane_a_row_q[0]`` to
                               ``u_patch.capture_q[1738]``
=================  ==========  ===================================================

14 endpoints of the control, 59 of the vertical filter and 10 of the patch
store lie within 100 ps of failing. In the narrow core the vertical filter
was worst (+17.6 ps, through a fan-out of 93 on its step select), and the
control came second at +36.0 ps.

The tile is twice the planned size. The plan's estimate was 25,000 cells
with about 4,000 scan flops and 3,500 um2, and the tile synthesizes to 49,900
cells with 8,587 flops. Its core is 11,559 um2 against the 5,800 um2 of the
estimate, and the top's outline grows with it.

Not checked
-----------

These figures are from placement, before the clock tree, scan insertion,
timing repair and routing. Clock tree, hold buffers and repair add 8 to 24%
of cell area in this kit, so the routed tile will lie between 65% and 75%.
Whether it routes at that density was not tried.
