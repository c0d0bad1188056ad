Both levels routed and streamed out, first pass
===============================================

This pass takes both levels through detailed routing, fill, the final
report and GDS, however dirty, so that every later stage has run once. The
route stages now stop after a fixed number of passes
(``DETAILED_ROUTE_END_ITERATION``): 34 for the tile, where the stopped run
of ``runs/2026-12-24-tile-route.rst`` had reached 3 violations, and five
for the top, whose global route still overflows. Both ran from the cached
global routes of that record and of ``runs/2026-12-24-top-tree-held.rst``
(tile flow 2992ffe, top tree of 26c8d91), on eight threads each, side by
side, with the flow of commit 25a8d57.

Tile
----

The route repeated the earlier run pass for pass and ended at the same 3
violations in 2 h 22 min (peak 18.3 GB)::

  violation type: Metal Spacing   srcs: net:VSS net:net11404      on Layer M3
  violation type: Short           srcs: net:_02169_ net:VDD       on Layer M3
  violation type: Short           srcs: net:lane_a_data[13] net:lane_a_data[10]  on Layer M4

All three lie within 4 um of the north-west corner (x 4.95 to 5.29 um, y
103.9 to 108.0 um), where the first pins of the north edge stand next to
the via stacks of the first M5 strap pair.

The ECO stage (``flow/eco/route_repair.tcl``) cleared the wires of the 247
signal nets within 1.5 um of the markers and ran the router on their
guides. It stopped ten minutes in with::

  [ERROR DRT-1231] Pin u_ctrl.g_entry\[0\].src_q\[92\]$_DFF_P_/SE does not have access point

This is a pin whose net was not touched, the trap that ``signoff help
closing`` describes for ECO routes on ASAP7. For this pass the stage was
run again with the repair's limit at zero, so the 3 violations stay in the
database. The threshold-voltage swap that follows swapped no cell. Its
slack lines printed 0.0 ps because the script formatted seconds as
picoseconds; that is fixed, and the run's slack figures come from the
sign-off run below.

Fill, the final report, GDS, the clock tree report, the Vt count and the
three timing views (one session a corner) were then written from
``6_final``, and ``signoff run signoff/msd_tile.toml -j 6`` was run in full
on them. Timing closes at every corner in both modes:

=====  ======  ============  ===========
mode   corner  setup (ps)    hold (ps)
=====  ======  ============  ===========
func   SS      +19.0         +30.2
func   FF      +175.2        +2.4
shift  SS      +7,619.0      +13.8
shift  FF      +7,775.2      +2.4
=====  ======  ============  ===========

``slack``, ``clocks``, ``corners``, ``bench``, ``coverage``, ``rtl``,
``equiv``, ``power``, ``structure`` and the constraint checks pass, and
``electrical`` passes on slew for the first time, so its pending row is
removed. Hold at FF is 2.4 ps, under the 4 to 6 ps that hold inside a
block loses in flat timing.

The verdict::

  SIGNOFF FAIL msd_tile (not signed off): 23 passed; failed: routing, drc, lvs, electrical

``electrical`` failed only on its stale pending row. ``gatesim`` (24
items) and ``mutants`` pass, as does ``ir``. ``drc`` finds 13,496
V1.M2.EN.2 (V1 enclosure by M2), 1,217 M3.S.6 and 265 M2.S.6 corner
spacing and 2 V1.S.3 markers. Of the others, ``lvs`` finds the short VDD to ``_02169_`` (one of the
router's 3) and 9 M2 wires of the database missing from the GDS.
``routing`` finds 13,580 Min_Area markers on M2, 1,122 on M3 and 990 on
M4, and 6,277 corner spacing markers on M2 to M4, where the router listed
3. The run notes that no wire has a patch, because extraction drops them.
The ECO stage extracted the routed tile and then wrote it, so every
minimum-area patch of the router was lost there. The stage now writes the
database ahead of extraction and applies the swaps to that copy
(commit 9a4298f).

The tile was then rebuilt from the ECO stage with that fix (no swap, the
same 3 router violations), through fill, GDS and its three views, and run
again in full::

  SIGNOFF FAIL msd_tile (not signed off): 24 passed; failed: drc; open: routing, lvs

``drc`` now passes on every rule and fails only on its pending row, which
is removed, so with the rows of this commit the tile reads OPEN on
``routing`` and ``lvs``: the three router violations at the north-west pin
corner (the short VDD to ``_02169_`` on M3, M3 spacing VSS to ``net11404``
and M5 spacing VDD to ``lane_a_data[10]``). The 9 wires missing from the
GDS are gone as well, so they were patches too. Timing is unchanged
(setup +19.0 ps at SS, hold +2.4 ps at FF).

Top
---

The top's route ran six passes (0 to 5) in 2 h 55 min, peak 21.0 GB:

=====  ===========  =========
pass   violations   minutes
=====  ===========  =========
0      92,136       32
1      51,112       41
2      54,082       23
3      27,966       27
4      23,834       22
5      21,778       17
=====  ===========  =========

The earlier tree's route (overflow 1,273) had 11,810 after the same six
passes; this tree's global route overflows by 2,189, and its route is
about twice as dirty. The markers sit in the same two clusters, below the
pin channels of the innermost reference bank pairs at the two ends of the
fetch region (``doc/images/msd_top_final_route.png``, the white clusters).

The ECO stage was not run on the top: with more than 300 violations the
route repair skips, and the threshold-voltage swap was left out for time.
Fill, the final report and the GDS merge with the tile's ``6_final.gds``
ran (``6_final.gds``, merged with the first tile build, before the ECO fix below; 645,708 instances in the top's cell report with fill
and taps, 320,398 um2). The final report, on the routed top with the
tile's views of the earlier 4_cts abstract, reads::

  Corner slow
  u_tile_11/lane_a_data[89] (msd_tile) 1500.1 2987.5 -1487.4 (VIOLATED)
  u_cost.capture_value_q[89]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1717.0 893.0 -824.0 (VIOLATED)
  tns max -4535091.5
  tns min -247378.1
  Percentage drop  : 5.80 %

Setup misses by 1,487 ps on the lanes into tile 11 and hold by 824 ps at
the cost unit's capture registers. These are about ten times the tree
step's estimate (-77.6 and -153.2 ps). The report also warned that the
SPEF names pins it does not find (STA-1652, from ``scan_en_fanout_77``
onward, over the message limit of 1,000), so part of the top's wiring was
not annotated, and the report's figures are not taken as the routed
timing. The detours of an unconverged route, the annotation and the IR
drop of 5.8% (limit 2%) were not analysed in this pass.

No sign-off run of the top was started. Read flat, the top with its
twelve tiles holds about a million cells, and its run would not have ended
within this session's time. The top's scan shift, views and flat timing
were not run either.

Lane slots at placement (trial)
-------------------------------

A scratch build gave each of the twelve trunk lanes its own placement slot
of 26.7 um across the fetch region for global placement only. Its first
detailed placement stopped (DPL-0017), because the slots covered the whole
fetch region and left the fetch group's other cells no room. With the slot
cells put back into the fetch group ahead of legalization it placed, and
its tree step read after repair::

  setup WNS -41.6 ps (tree step of 26c8d91 on the old placement: -77.6 ps)
  hold  WNS -116.3 ps (-153.2 ps)
  tiles 0 and 11, inputs: -57.1 and -60.1 ps; outputs -33.1 and +1.2 ps

Its global route was still running when this record was committed, so it
is not judged, and the trial is not in the flow.

Not run
-------

The top's ECO, views, scan shift and sign-off run; flat timing; the own
checks on the final databases; a clean tile route (the repair route needs
the DRT-1231 nets' wires destroyed as well, or the corner pins moved
inwards).
