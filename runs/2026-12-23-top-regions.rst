Reference fetch, taps and placement regions of the top
======================================================

The top's first placement missed 1.0 GHz by 698 ps, and its worst paths
ran inside the reference fetch, through 19 placement buffers. The fetch
compared all 24 slots pairwise in a one-cycle loop, and its cells were
spread from the tiles' request pins to the SRAMs' address pins. The lane
taps were placed beside the SRAM block, next to the trunk registers, so each
tap's 258 lane wires ran back along the strip to its tile.

What changed
------------

* The fetch keeps one requester per tile and reads both banks of a patch
  row in the same cycle (``rtl/top/msd_ref_fetch.sv``). The loop compares
  66 pairs, and the bank pins come from a second register stage.
* The tap selects one even and one odd trunk lane and swaps them
  (``rtl/top/msd_lane_tap.sv``). It no longer checks column groups.
* The trunk stores its lanes inverted. The library's flops have only an
  inverting output, and the inverter behind each trunk flop had been placed
  700 um east of its flop, on the way to every tap.
* ``flow/msd_top/regions.tcl`` holds each tap in the strip above its tile
  and the fetch's requesters and arbitration in the middle of the strip.
  The flat netlist keeps only register names, so each region takes the
  fan-in cone of the tile's lane pins, or of the fetch's registers, up to
  registers, and gates shared by several cones (the trunk's buffers, the
  reset tree) join none. The regions' boxes lie on the site grid. Off the
  grid, 92 cells at their edges failed the detailed placer's region check.
* Yosys's own ABC script maps the top (``MSD_ABC_SCRIPT = yosys``).

Cells
-----

Synthesized cells without buffers and ties, single-module counts of the new
units in brackets:

==============================  =============  =============
netlist                         cells          area script
==============================  =============  =============
b6dc880, area script            96,157
ae9a5ac, area script            80,471         (fetch 7,135, tap 1,339)
ae9a5ac, Yosys's script         66,290
08ac131, Yosys's script         67,527
==============================  =============  =============

Timing at placement
-------------------

Slack at the slow corner with placement parasitics, ideal clocks, by the
unit of the start and end register (worst slack in ps, failing endpoints):

=================================  ==================  ==================
group                              b6dc880             08ac131
=================================  ==================  ==================
fetch to fetch                     -698 (495)          -11 (16)
tap to tile                        -401 (625)          met
trunk to tile                      -159 (43)           -2 (2)
reset to every unit                -567 (hundreds)     -45 (1)
vector derivation                  -30 (5)             -478 (2,980)
vector derivation to intake        met                 -425 (1,016)
dispatch                           -372 (683)          -279 (304)
dec_ready to decision output       -65 (140)           -324 (149)
decision output to dec_data        met                 -229 (36)
whole top, WNS / TNS               -698 / -675,417     -478 / -1,065,241
=================================  ==================  ==================

With the flow's area script on the same RTL (ae9a5ac, before the trunk
change) the resized placement read -576 ps, and with Yosys's script -314
ps, both with the trunk's inverter detour still in.

The fetch, taps and trunk now place within 11 ps of the period. What fails
is the control: the vector walker's enable fans out to 2,980 registers, and
the candidate and decision ports' registers follow pins spread over the
whole south edge. The pins now stand in the middle of the south edge, and
the control units are being reworked.

Global route
------------

The same placement, routed with ``scripts/top_global_route.tcl`` (three
congestion iterations), overflowed 332,892 against 395,564 before::

  M2             4907895       1708619           34.81%            11 /  1 / 70284
  M4             4667104       1623113           34.78%            10 /  1 / 138210
  M6             4516324       1733050           38.37%            11 /  1 / 116520
  Total         30804661       8003640           25.98%            38 / 26 / 332892

By region, 46% of it lay in the SRAM band, mostly in the lower half of the
pin channels, 34% over the tiles at 60 to 100 um, where only M6 runs east
and west, and 9% in the strip. The pin channels are now 30 um wide.

The same route of commit 08ac131:

.. image:: ../doc/images/msd_top_congestion_08ac131.png

Control area and reworked control units
---------------------------------------

The placement at 08ac131 left the control failing, so the control units
were reworked (fewer cells, a reset copy per unit, registers at unit
boundaries) and given their own area between the two source banks in the
middle of the SRAM band, held by a region, with the candidate and decision
pins above it. The result was worse on every count:

==========================================  ==========  ================  ============
run                                         WNS (ps)    TNS (ns)          overflow
==========================================  ==========  ================  ============
08ac131, contiguous band                    -478        -1,065            332,892
5722360, control area between source banks  -1,692      -2,576            1,637,605
same, timing-driven placement off           -1,626      -4,099            not run
new control units, contiguous band          -2,840      -5,692            not run
==========================================  ==========  ================  ============

In each of the new runs the repair buffers that the timing-driven placer
inserts (about 25,000) join no region and were placed up to 500 um away
from the region they serve, and the logic of the control units spread over
the north band. A fetch path that closed at 08ac131 now crosses the strip
three times through such buffers. The cause is not settled, and we have not
yet tried placement without its repair buffers or regions sized for them.

Not checked
-----------

Only three congestion iterations were run, and no clock tree was built. The
workload rate fell from 690 to 652 subblocks per kcycle with the new fetch
(see the specification under "Trunk, lane taps and fetch").
