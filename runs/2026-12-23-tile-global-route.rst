Tile global route and the north-edge pins
=========================================

The first global route of the tile with its scan chains and clock tree
failed (RTL commit 94d153c)::

  M2   269297  138492  51.43%  2 / 0 /  25
  M3   389245  199952  51.37%  0 / 4 /  76
  M4   304522   60073  19.73%  3 / 0 / 100
  M5   283880   23888   8.41%  0 / 4 / 127
  Total                        5 / 8 / 328
  [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 193 congested cells in the report lies in the top 7 um
of the core and in its western 20 um, and the nets named there are mostly
``lane_a_data`` and ``lane_b_data``. The tile has 531 signal pins, all on
the north edge on M5, and the pin placer was allowed to put them two tracks
apart. It packed 246 of them into the western 30 um of the edge, so the
wires from there to the patch store run east along the top rows.

We tried two fixes on the same placed and clock-treed tile, each alone:

* Pins three tracks apart (``PLACE_PINS_ARGS``). With four tracks the
  placer found only 488 slots for the 531 pins (PPL-0111). With three the
  pins spread along the edge, 49 to 63 in every 10 um, and the tile was
  placed again from its stitched chains.
* Global route capacity. The platform keeps back 25% of every layer, and
  10% instead routed without overflow.

=========================  ==============  ===============  ===============
                           two tracks      two tracks,      three tracks
                                           10% kept back
=========================  ==============  ===============  ===============
overflow (M2 to M5)        328             0                0
global wire length (um)    337,276         331,044          325,270
M2 / M3 use                51% / 51%       49% / 44%        53% / 49%
setup after repair (ps)    not reached     +0.4             +0.2
endpoints failing before   not reached     357 (-44.9 ps)   87
hold buffers added         not reached     421              425
utilization after tree     68.2%           68.2%            67.9%
=========================  ==============  ===============  ===============

We keep the spread pins and the platform's 25% margin, because they fix
the cause and leave the detailed router its usual room. The spread pins
also suit the top, whose taps stand above the whole width of each tile.

Not checked
-----------

Slack here is the flow's, with global route parasitics and both corners in
one session. The run with 10% kept back was taken into detailed routing
only as a fallback.
