The top routed in detail, the routed ECO, and the lanes' copies clocked early
=============================================================================

The top of the current layout (RTL of 9b785bc, flow of 026bd88, views of
the signed-off tile of bdab2dd) was routed in detail from its global
route, taken through the routed ECO, the final stage and the sign-off
groups that fit in the time. A second tree step from the same placement
clocked the lanes' copies early as well and was taken through global
route.

Detailed route
--------------

Eleven passes on eleven threads (``DETAILED_ROUTE_END_ITERATION=10``,
2 h 59 min, peak 22.1 GB):

====  ===========  ==========
pass  violations   time
====  ===========  ==========
0     96,442       29 min
1     44,811       37 min
2     45,582       26 min
3     10,911       19 min
4     5,599        11 min
5     3,422        8 min
6     2,470        7 min
7     1,843        8 min
8     1,330        6 min
9     1,035        9 min
10    606          10 min
====  ===========  ==========

Of the 606 left, 428 lie in one box at x 1,000 to 1,100 um, y 100 to
150 um, in the strip beside the right copy region (end-of-line keep-out
264, shorts 139, metal spacing 71, end-of-line spacing 61, cut spacing
47). The route repair of ``flow/eco/route_repair.tcl`` is off
(``ECO_REPAIR_LIMIT`` 0), so they stand.

The routed ECO
--------------

``flow/eco/routed.tcl`` now swaps LVT cells to their SLVT twins in rounds:
each round takes every endpoint under the 10 ps margin and swaps every LVT
cell on its worst path, and six rounds at most. One endpoint at a time, as
before, retimed the whole top for each endpoint. On the global route's
wires of this top the rounds took under four minutes::

  ECO before: setup WNS -322.2 ps, TNS -86590.3 ps, hold WNS -237.4 ps
  ECO round 1: 1393 endpoints under 10 ps, 6682 cells to swap
  ECO round 6: 62 endpoints under 10 ps, 0 cells to swap
  ...          setup WNS -287.4 ps, TNS -6555.6 ps, hold WNS -256.8 ps

After the swaps the worst paths on the global route are no longer the
lanes but the SAD returns of the end tiles into the dispatch's occupancy
counters (``u_tile_1/sad_tag`` to ``u_dispatch.occupancy``, -287.4 ps, 12
endpoints; tile 0 -170.1 ps, tile 11 -145.9 ps). Tile 1's clock pin is at
1,169 ps, its ``sad_tag`` leaves 426 ps later, and seven repeaters carry
it about 600 um to the dispatch.

The first ECO on the routed database read setup -1,149.1 ps and hold
-892.8 ps, and swapped 25,557 cells on that timing: the trunk's, scan
enable's and port buffers carry their nets' names, so the SPEF reader
took the nets' nodes for the instances' pins (``STA-1652`` on
``scan_en_fanout_*``). It was stopped. ``make top-eco`` now runs
``scripts/unique_names.tcl`` on the routed database before the ECO
(413 instances renamed). The ECO then read::

  ECO before: setup WNS -544.0 ps, TNS -254684.1 ps, hold WNS -229.3 ps
  ECO round 1: 2268 endpoints under 10 ps, 9695 cells to swap
  ECO round 6: 1268 endpoints under 10 ps, 16 cells to swap
  ...          setup WNS -479.4 ps, TNS -122659.7 ps, hold WNS -229.3 ps
  ECO: 11085 cells swapped

The final stage wrote the GDS with the tile's GDS merged (filler
placement 529,447 cells, no density fill). Its own report reads setup
-479.4 ps at SS (``u_tile_3/lane_b_row[2]``, then the fetch's pin gate
enable at -433.2 ps) and hold -229.3 ps (``u_dispatch.bus_valid[5]/SI``, a
scan path, then ``u_trunk.g_copy[0].g_lane[0].copy_data_q``), TNS -122.5
ns and -202.4 ns, and 3.65% of static drop in the flow's own analysis with
its default supply points.

Copies clocked early in the tree step
-------------------------------------

The tree step of ``flow/msd_top/cts_post.tcl`` was changed, in a copy of
the tree, to hang the gates and valid registers of both copies of each
lane on buffers of their own as well, 72 pins in all, with each trunk feed
taking at most three of them while another is within reach (200 um, then
400 um), one pass that moves a pin still late to an earlier feed, and one
pass that adds or removes pads where the shared loads left a pin off its
target. A first version with two buffers a feed and only near feeds left
lane 11's gate without any feed (1,544 ps against 1,165 ps) and was
stopped. The second put 62 of the 72 pins within 15 ps of the target, but
copy 1 of lane 2 stayed at 1,357 ps, lane 10 at 1,346 ps, and the valid
registers of lanes 3 to 9 at 1,195 to 1,351 ps, since a feed chosen again
was itself loaded by the other moves.

==============================  ============  ============
from B's placement              B: lanes      D: lanes and
                                early         copies early
==============================  ============  ============
hold buffers of the tree step   3,468         5,326
after the tree, setup           -171.7 ps     -142.2 ps
after the tree, hold            -194.5 ps     -347.2 ps
global route overflow           52            142
global route setup              -322.2 ps     -501.4 ps
global route TNS                -86.6 ns      -293.3 ns
after the SLVT rounds, setup    -287.4 ps     -290.4 ps
after the SLVT rounds, TNS      -6.6 ns       -10.3 ns
global route hold               -237.4 ps     -495.4 ps
==============================  ============  ============

The copies' own hold misses are gone in D, but the tree step's hold repair
stopped again (``RSZ-0064``, -365.2 ps on
``tile_abort_flush_q[11]/SI``), now on scan paths: the chains, stitched by
location after placement, run from the early lane and copy registers into
registers clocked at the mean or later (``copy_data_q`` to
``u_dispatch.g_copy[*].copy_src_q``, 152 endpoints at -375.4 ps on the
global route). The copies' gate enables, now clocked early, miss setup from
the core reset and the lanes' valid registers (-290.4 ps). D is not taken
into the flow.

Scan shift
----------

``tb/scan/top_scan_shift.py`` on the final netlist with the tile's final
netlist (the commands of ``make top-scan``)::

  12947 top scan flops, 12 tiles of 4 chains and 8587 scan flops
  chain 0: 14498 flops, 14500 bits checked, 0 wrong
  chain 1: 14499 flops, 14499 bits checked, 0 wrong
  ...
  chain 7: 14499 flops, 14499 bits checked, 0 wrong
  SCAN SHIFT PASS

The copy with chain 5 cut at ``u_intake.state[1]`` fails as it must
(7,236 of 14,499 bits wrong). The chain lengths and parities equal the
table in ``doc/integration.rst``.

Sign-off groups
---------------

Three runs side by side on the final database (``signoff run
signoff/msd_top.toml --only ...``, each with its own ``--out``): the
logic, layout and timing groups on six threads (about 75 minutes), lvs on
two (19 minutes) and gatesim on four (8 minutes). drc was left out: the
deck splits the top into about 739 windows of about seven minutes each on
one core. bench, coverage and mutants were not run again, since the top's
RTL and bench are those of the last run.

==============  ======  ===========================================================
group           result  figure
==============  ======  ===========================================================
design          PASS
structure       PASS
equiv           PASS    compared with ``scan_en`` = 0 (the 48 tile ``scan_in``
                        misses of dfe6369 are gone)
rtl             PASS    20 of 46,813 points rest on 20,000 random cycles
crossings       PASS    9 of 9
grid            PASS
placement       PASS
macros          PASS    11 of 11
parasitics      PASS
corners         PASS
sdc             PASS    21 of 21
constrained     PASS    19 of 19
exceptions      PASS    3 of 3
power           PASS    an estimate on the SRAM's typical-only view
ir              PASS    VDD 1.53% (10.7 mV), VSS 1.58% (11.1 mV) of static drop,
                        ideal supplies on the 57 M9 pin shapes of each rail (an
                        estimate, as power)
gatesim         PASS    24 of 24, synthesised and final netlists
size            FAIL    54,376 synthesised cells, buffers and ties aside, against
                        at most 54,000
slack           OPEN    setup -479.4 ps at SS (``u_trunk.g_lane[10].lane_row_q[2]``
                        to ``u_tile_3/lane_b_row[2]``, 1,132 endpoints, -120.8
                        ns), -315.9 ps at TT, -216.6 ps at FF; hold -229.3 ps
                        at SS (``u_dispatch.bus_valid[5]/SI``, 2,236 endpoints)
                        and -214.8 ps at FF (``u_intake.cu_left[3]/SI``, 4,943
                        endpoints, -203.5 ns)
electrical      OPEN    5,738 pins over the slew limit at SS in func mode, worst
                        ``scan_out[7]`` 1.589 ns against 0.25 ns; 1,477 at SS in
                        shift mode (``wire10399/A`` 0.914 ns against 0.32 ns)
clocks          OPEN    port registers up to 109.6 ps from their mean at SS (436
                        of 530 over 50 ps), 89.6 ps at TT, 85.1 ps at FF; 45
                        clock pins over the 60 ps slew limit at TT (125.6 ps at
                        ``u_reset.u_core_sync.stage_q/CLK``)
lvs             OPEN    74 shorts: VDD and VSS to signal nets, and the clock nets
                        behind the gates of copy 1 of lanes 7 to 10 to each other
                        and to data nets
the others      \-      routing, levels, goals and record had not reported
                        when this record was written
==============  ======  ===========================================================

The size bar counts the synthesised netlist. The last count that passed
was 52,736 cells on db4060a, and the RTL changes since then (among them
the register port's mend and the tiles' chains joined in the RTL) raised
it by 1,640; the share of each was not measured. The hold misses are the
ones that the tree step's repair left when it stopped: scan paths between
unrelated registers and the lanes into their copies, which B clocks at the
mean. The lvs shorts lie where the router's violations are.

Not run
-------

* drc on the top (about 739 windows of seven minutes each).
* A route repair of the 606 violations, and a hold ECO on the routed
  database.
* Flat timing of both levels (``make top-flat-timing``) and the own checks
  on the final databases. The top's hand-off views (LEF, Liberty for SS,
  TT and FF, netlist, SPEF, GDS, and the ``func`` and ``shift``
  constraints) were written with the commands of ``make top-views``, and
  not checked further.
* The tree step with the copies clocked early and the scan chains kept
  apart by clock arrival, which D's hold misses ask for.
