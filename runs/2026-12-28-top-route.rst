The top's detailed route run past eleven passes
================================================

The top's detailed route ran from the saved global route of
``runs/2026-12-28-wire-ends.rst`` (RTL of 9b785bc, flow of 43bff40, views
of the tile of eb05554), on twelve threads, with no cap on its passes, to
find whether it ends clean and how long it takes. This record gives its
passes, the violations it kept, and what was not run.

Detailed route
--------------

``make top-route -o top-cts`` read ``5_1_grt.odb``; pin access and the
router's data preparation took 5 min 2 s by the router's own times. Each row gives the count after the
pass and the pass's own time:

====  ===========  ==========  ====  ===========  ==========
pass  violations   time        pass  violations   time
====  ===========  ==========  ====  ===========  ==========
0     96,442       28 min 37   22    7            16 s
1     44,811       38 min 16   23    7            1 min 58
2     45,582       19 min 08   24    7            17 s
3     10,911       16 min 39   25    7            4 min 55
4     5,599        10 min 14   26    7            13 s
5     3,422        7 min 24    27    6            2 min 34
6     2,470        6 min 18    28    6            17 s
7     1,843        7 min 08    29    6            2 min 43
8     1,330        5 min 38    30    6            1 min 56
9     1,035        7 min 28    31    6            33 s
10    606          7 min 39    32    3            7 min 10
11    388          7 min 20    33    3            1 min 13
12    271          6 min 17    34    3            19 s
13    142          9 min 22    35    3            2 min 49
14    83           5 min 37    36    skipped      
15    56           1 min 50    37    3            2 min 01
16    55           19 min 47   38    3            21 s
17    55           14 min 31   39    3            2 min 47
18    27           1 min 11    40    3            33 s
19    27           53 s        41    3            1 min 44
20    27           1 min 07    42    3            58 s
21    7            9 min 28    43    3            41 min 58
====  ===========  ==========  ====  ===========  ==========

Passes 0 to 10 gave the same counts as the route of 9b785bc on eleven
threads (``runs/2026-12-27-routed-top.rst``). Passes 0 to 32 took
4 h 15 min; the peak memory was 26.1 GB.

The three violations left from pass 32 on (``5_route_drc.rpt-40.rpt``,
the router's report after pass 40):

==============  =====  ===========================  ========================================
kind            layer  place (um)                   nets
==============  =====  ===========================  ========================================
short           M2     (370.786, 137.268)           ``g_tile[0].u_tap.trunk_data[0]`` and
                                                    ``net30210``
short           M3     (1,056.615, 148.483)         VSS and ``net11637``
metal spacing   M4     (365.600, 145.512)           VDD and ``net7167``
==============  =====  ===========================  ========================================

All three lie in the strip above the tiles (y 137 to 149 um), at x 365
to 371 um by the edge of copy 0's region and at x 1,057 um beside copy
1's region, where the ten M2 and M3 gaps of the GDS of d0ad522 lay. Two
are against supply shapes on M3 and M4. The top's grid has no M3 or M4
straps (``flow/msd_top/pdn.tcl``), so these shapes belong to the via
stacks from the M2 rails to the M5 straps or to a macro's pins; the
database was not read to tell which. The report after pass 30 had three
more, each between VSS and a signal net on M3 or M4, at x 868, 1,051 and
1,068 um; pass 32 cleared them.

The run was stopped during pass 44, 5 h 28 min after it started, since
it had made no progress after pass 32 and its remaining 20 passes, the
ECO, the final stage and the checks could not end before the session's
landing. The router writes its database only at the end, so no routed
database of this run is kept.

Change taken from it
--------------------

The top's detailed route now stops after 33 passes (0 to 32,
``DETAILED_ROUTE_END_ITERATION`` in ``flow/msd_top/config.mk``). The
passes repeat exactly at a fixed thread count, so the capped run should end with
the three violations above, about 4 h 25 min after it starts, instead of
running passes 33 to 63, of which those run here (33 to 43) made no
progress. The setting reaches only the
detailed route, so the level's input hash in the build folder was renewed
by hand, with its date kept, to keep the saved stages up to global route.

``make top-route-metal-space`` (new) streams ``5_route.odb`` with the
flow's ``def2stream.py`` and runs the own M2 and M3 spacing check on that
GDS. The ECO swaps only threshold-voltage twins, which share their layout
(its route repair is off), the route stage has already placed the filler
cells, and the final stage's density fill is off (``USE_FILL`` 0), so the
final GDS should hold the same M2 and M3 shapes. This gives the route's
count about an hour before the final GDS exists. ``make top-metal-space``
on the final GDS stays the check that gates ``top-signoff``. The target's
KLayout command, run by hand on the tile's ``6_final.def``, wrote a GDS in
10 s with every LEF cell matched to a GDS cell. The target has not run on
the top.

Not run
-------

No top GDS was written on this flow, so neither the own check nor
sign-off's drc has run on a top GDS, and the top's drc and routing stay
open (``signoff/pending``). The three router violations above are to
be mended or listed once a routed database exists. The top has no stage
that mends them: the tile's supply via removal (``flow/eco/supply_via.tcl``)
stops on a violation that names no supply net, such as the M2 short.
