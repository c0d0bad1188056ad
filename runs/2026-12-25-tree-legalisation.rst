Top tree step legalised; the current top through global route and detailed routing
====================================================================================

This session found the build folder of the previous one in place. The top
was built again from synthesis at commit a6423db (RTL of 73fd977, whose
netlist ABC maps differently from the last top's) with the flow of
b32b6df, on four threads up to global route and eight for detailed
routing. A second top, placed in the previous session with the same flow
from the netlist of 8bf425e's RTL, served as a test bed for the tree
step's fix, and a third tried a different wire estimate (below).

The tree step's failed legalisation
-----------------------------------

The tree step of the current flow (M5 straps every 5.4 um, port clock
leaves, the routed tile's views) had failed twice in its last
legalisation (DPL-0036) in the previous session. The step now saves the
database when that legalisation fails (``flow/msd_top/off_blocks.tcl``),
and the second top's tree step, run again, failed the same way on 62 hold
buffers. The saved database shows where they stood: every one of them
within x 647.9 to 654.3 um, y 2.2 to 3.0 um, in the strip under tile 5
right above the candidate input pins. The hold repair strings up to about
twenty ``BUFx2`` cells on each of the 130 candidate inputs between the
input buffer and the two beat registers behind it, and the strip there is
only a few rows high, between the south edge and tile 5's keep-out.

Two causes lay behind the failure:

* The step legalised with the legaliser's default limits, 500 sites
  (27 um) along a row and 100 rows. The placement's limits
  (``DETAIL_PLACEMENT_ARGS``, 2,000 um by 100 um) reach only the flow's
  placement steps; ``env_var_or_empty DETAIL_PLACEMENT_ARGS`` read empty
  in the tree step, which is why the previous session's second attempt
  printed the same 500 sites.
* Repair puts a new buffer on the line between its driver and its loads,
  and 1,029 to 1,410 cells (current and second top) stood over a tile when
  the step legalised, up to 56 um from a free row.

The step now moves each cell that stands over a block to the nearest edge
of the block's keep-out, then legalises with ``-max_displacement {2000
100}`` (b32b6df). On the second top's saved database the same legalisation
then succeeded (largest move 19.8 um, ``check_placement`` clean), and the
current top's tree step ran through in one go (1 h 3 min, 1,214 hold
buffers, largest move 60.7 um).

Timing after the tree
---------------------

The current top places at -1.24 ps. After its tree, on placement
parasitics with the routed tile's views, a report of the failing endpoints
grouped by start and end register bus (a scratch script run through the
flow's ``make run``, not kept in the repository) reads:

==============================================  ==========  =========
endpoints                                       worst (ps)  count
==============================================  ==========  =========
setup, all                                      -178.5
candidate inputs into the beat registers        -178.5      155
decision output register                        -71.1       17
dispatch occupancy                              -10.9       6
hold, all                                       -111.3
dispatch occupancy                              -111.3      16
==============================================  ==========  =========

The candidate inputs fail setup because of their hold buffers. The port's
budget is 450 ps each way from the registers' mean clock arrival, with
-min 0, and the reference pin (a trunk lane register at 1,278 ps) takes
the late derate while the beat register's clock (1,146 ps) takes the early
one, so the window is about 120 ps narrower at each end than the budget.
The repair that met hold at the fast corner left 17 hold buffers and the
input buffer on ``cand_data[93]``, 530 ps at SS against the 380 ps left
for setup. The tile slacks that the step prints after its repair are all
within -10.9 ps (tile 0 outputs) at worst.

Clock arrivals after the tree
-----------------------------

``scripts/top_clock_tree.tcl`` on the current top's ``4_cts.odb``, one
corner a session, placement parasitics (the sign-off measures the routed
top, which does not exist):

==================  =========================  =========================
                    slow                       fast
==================  =========================  =========================
top registers       1,196.3 to 1,430.3 ps,     724.8 to 923.4 ps,
                    mean 1,277.1               mean 786.8
port registers      1,196.3 to 1,306.7 ps,     724.8 to 827.1 ps,
                    mean 1,263.0               mean 790.6
furthest port reg.  -80.8 ps from the mean     -62.0 ps from the mean
SRAM clock pins     1,180.0 to 1,287.2 ps      746.2 to 829.1 ps
tile gate inputs    945.4 to 1,005.5 ps        620.8 to 662.2 ps
==================  =========================  =========================

With the port clock leaves the furthest port register stands 81 ps from
the mean at the slow corner, against 217 ps on the routed lane-slot top,
still over the sign-off's bar. It is ``u_ref_loader.write_data[82]``, a
north port register on the plain register tree. The tile registers reach
1,304 to 1,357 ps from the tile views (254 ps after the tile's pin).

Global route
------------

==========================  ===================  ===================
                            current top          second top
==========================  ===================  ===================
netlist                     73fd977              8bf425e
overflow                    1,054                807
M2, M4, M6                  107, 171, 767        126, 189, 485
wire                        5.34 M um            5.42 M um
setup on the route's wires  -466.1 ps            -430.8 ps
hold                        -118.7 ps            -140.3 ps
==========================  ===================  ===================

On the current top's route the failing setup endpoints, by group:

==============================================  ==========  =========
endpoints                                       worst (ps)  count
==============================================  ==========  =========
lanes into tile 3                               -466.1      227
lanes into tile 4                               -339.6      131
lanes into tile 5                               -235.3      21
copy registers of the trunk                     -231.7      14
lanes into tile 8                               -227.1      55
dispatch occupancy                              -206.1      85
candidate inputs                                -187.1      164
lanes into tile 7                               -166.2      47
decision output register                        -152.2      27
==============================================  ==========  =========

This is 234 ps better than the last session's -700.1 ps on the top before
the grid change (runs/2026-12-25-supply-via-arbiter.rst), and the lanes
into the end tiles' copies and the command bus no longer lead. The second
top's worst lane path shows why the lanes still miss: from the launch
register of lane 11 to tile 3's ``lane_a_data[12]``, one repeater net of
80 fF takes 476 ps and the next three 126 to 158 ps each. On the same
top's worst lane path into tile 8 the repeater nets' global route guides,
summed over their gcell boxes, run two to three times each net's
half-perimeter (one of 167 um has 245 um of M5, 78 of M6 and 83 of M7
guides; another of 106 um has 49 of M2 and 87 of M3), so the lanes are
both detoured and partly on the thin layers. Repair placed those
repeaters for a straight wire on M4.

The horizontal layers carry the overflow (M6 767, M4 171, M2 107), while
M7 is 5.9% used and M3 21%: the lanes' horizontal runs out of the fetch
region's ends crowd the 45 um strip. The router's final congestion report
lists 390 overflowing gcells; in 50 by 25 um bins, 335 of the 430 units of their
overflow lie at x 550 to 650 um and 800 to 900 um, y 125 to 175 um, the
two ends of the fetch region up to the SRAMs' lower edge (y 164 um), as
on the earlier tops.

Detailed route
--------------

Detailed routing of the current top on eight threads (peak 21.7 GB):

====  ===========  ==========
pass  violations   time
====  ===========  ==========
0     111,506      40 min
1     53,044       25 min
2     53,488       26 min
====  ===========  ==========

Pass 2 gained nothing, so the route was stopped in pass 3 and wrote no
database: this top has no routed database, final report, GDS or sign-off
run. The stop was early. The chain top's route stood still at the same
pass (94,477, 44,653, 48,312) and then fell to 11,603 and 6,547 in passes
3 and 4, and this top's global route overflows by about as much (1,054
against 1,051).
Pass 2's 53,488 violations are shorts (about 12,500), end-of-line
keep-outs (about 25,000) and spacing, nearly all on M2 to M4, the layers
that the global route overflows with M6. Their positions were not read,
since the stopped pass wrote no report.

Trial: the placement estimate on M3
-----------------------------------

A third top (same netlist as the current one, a worktree of b32b6df with
``flow/msd_top/wire_rc.tcl`` setting the signal estimate on M3 in place
of M4, for placement repair and the tree step's repair alike) was placed,
given its tree and routed globally, to see whether repair placing the
repeaters for a thinner layer rescues the lanes:

==========================  ===================  ===================
                            M4 estimate (flow)   M3 estimate (trial)
==========================  ===================  ===================
repair buffers, placement   25,861               26,746
placement                   -1.2 ps              -1.4 ps
after the tree, setup       -178.5 ps            -193.2 ps
after the tree, hold        -111.3 ps            -120.4 ps
tree step's hold buffers    1,214                1,809
overflow                    1,054                1,033
wire                        5.34 M um            5.44 M um
global route, setup         -466.1 ps            -370.8 ps
global route, TNS           -80,782 ps           -81,918 ps
lanes into tile 3           -466.1 ps            -370.8 ps
lanes into tile 4           -339.6 ps            -246.2 ps
candidate inputs            -187.1 ps            -277.8 ps
global route, hold          -118.7 ps            -134.0 ps
==========================  ===================  ===================

The thinner estimate brings the lanes about 95 ps closer and leaves the
overflow where it was; the candidate inputs get worse, with more hold
buffers in the strip. Both tops judge the setup after the tree each on
its own estimate. The change is not in the flow: it does not close the
lanes, and the strip's congestion, which stretches the lanes' routes to
twice their length, is the larger cause.

Next
----

* The lanes into tiles 3 and 4. Their repeaters were placed for a straight
  wire on M4, and the global route lays them about twice as long and
  partly on M2 and M3 through a strip whose horizontal layers are full,
  while M7 carries 5.9% of its capacity. Either repair places the
  repeaters for the route that the lanes will get (a trial with the
  placement estimate on M3 is above), or the lanes' horizontal runs move
  out of the strip. The trial above gained about 95 ps on the worst lanes
  and nothing on the overflow.
* The candidate inputs. Their window is about 380 ps at SS for setup and
  about 140 ps for hold once the derates of the reference pin and of the
  beat register's clock are counted, and the hold repair left about 530
  ps of buffers on the worst input, whose buffers the legaliser spread
  along the crowded strip. The hold repair needs room next to the input
  buffers, or its buffers held where it puts them.
* Detailed routing of this top run to its five passes, then the final
  report, GDS and the sign-off groups that can run in a session.
