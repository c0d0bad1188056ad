Half-row trunk stage, tile pins off the straps, flat timing corrected
======================================================================

This pass corrects the flat timing of the previous record, runs the top's
sign-off on the lane-slot route as far as memory allowed, and starts the
two changes that the previous reports asked for: a register stage for each
half of the tile row in the trunk, and tile pins kept off the tracks beside
the M5 straps. Runs used four threads, detailed routing eight.

Flat timing corrected
---------------------

The flat figures of ``runs/2026-12-24-lane-slot-route.rst`` (setup
-53.0 ps, hold -277.1 ps at SS) were wrong. With two corners defined, each
``read_spef -corner`` replaced that corner's parasitics instead of adding
to them, so after the top's file and the twelve tiles' files only the last
tile had wires: ``report_parasitic_annotation`` counted 713,718 drivers
without parasitics after the top's file and 759,819 after the tiles'. On
two instances of the tile alone, the second read kept the first instance's
parasitics with no corner defined, and dropped them with two.

``scripts/flat_timing.tcl`` now runs one mode and one corner a session
(``MSD_MODE``, ``MSD_CORNER``), reads the files without ``-corner``, and
stops unless every driver without parasitics drives nothing. On the same
netlists and extraction (the top of the previous record, the tile of
``runs/2026-12-24-first-routed.rst``), 9,054 drivers are without
parasitics, all of them pins that drive nothing. With a tile SPEF cut
after its first 100 nets the script stops, as it must::

  FLAT func SS FAIL: 715475 driven nets and 6157 partly have no parasitics, first: u_tile_0/_48453_/Y ...

On the full files it reads::

  FLAT func SS   setup -911.5 ps  hold -356.0 ps
  FLAT func FF   setup -492.7 ps  hold -322.4 ps
  FLAT shift SS  setup +201.7 ps  hold  -73.9 ps
  FLAT shift FF  setup +361.4 ps  hold  -93.4 ps

The worst setup path is the one that the sign-off run's timing reports
(-883.3 ps): ``u_trunk.g_lane[11].lane_data_q[10]`` into tile 0, here
ending at ``u_tile_0/u_patch.joined[10]``, 28 ps worse than at the tile's
pin. Flat timing and the sign-off run with the tiles' views now agree, and
hold reads the same -356.0 ps in both. The launch register's clock arrives
at 1,678 ps and that of tile 0's register at 1,446 ps, so the lane starts
232 ps late, and it then takes 1,632 ps from the launch flop's clock pin
to the tile's register, 1,431 ps of it to the tile's pin.

Top sign-off on the lane-slot route
-----------------------------------

After ``scripts/supply_connect.tcl`` had connected the 94 supply pins of the
held clock buffers in the cached ``6_final.odb`` (47 cells, 0 left), a
whole ``signoff run signoff/msd_top.toml -j 4`` started at 22:56. It did
not end: at 23:36 the kernel stopped the sign-off process itself, at
27.7 GB, while the drc group was at 32 of 739 windows (a window took about
seven minutes on one core). The checks that had ended:

* lock, size, design, coverage, bench (16 of 16), placement: pass.
* gatesim: every simulation of the final netlist passes; it fails only on
  its stale pending row, which is removed.
* grid: passes with the supply pins connected; the row is removed.
* equiv: the 48 tiles' ``scan_in`` pins as before.
* rtl: the 48 pins and ``u_vec_derive.fallback_q`` as before. The
  function that builds the fallback tables and the two comparisons were
  synthesised on their own with ``read_slang``, with and without the
  options that the sign-off run's RTL reading shows, and simulated for
  every pair of sizes: both give what a Python model of the rule gives.
  The cause is not found.
* structure: open on the unused port bits (now listed, below).
* crossings: the register port's data and the scan inputs were unlisted
  (now listed, below); the reset entry fails because the port flops that
  act as the second stage of their reset synchronisers have logic between
  the stages, which the entry would have to name under ``gated_by``.

The port bits that the interface leaves unused (``cand_data[124:111]``,
``ref_data[127:120]``, ``src_data[127:80]``, ``reg_addr[1:0]``,
``reg_wdata[31:12]``) and the decision word's zero bits are now listed
under ``[[allow]]`` with the interface's reasons, and the register port's
request, acknowledge and held data under ``[[crossing]]``. A second run of
the groups that had not ended, without drc and lvs (``-j 3``, own
``--out``), then read:

=============  ======  ==================================================
group          result  figure
=============  ======  ==================================================
structure      pass    the listed port bits (its row is removed)
gatesim        pass    every simulation of the final netlist
grid           pass    (row removed)
crossings      open    only the reset entry, below
power          pass    (row removed)
macros         open    11 obstruction differences in the tile's LEF
electrical     open    8,438 slew misses at SS, as before
parasitics     pass
corners        pass
slack          open    setup -883.3 ps, hold -356.0 ps at SS, as before
ir             open    drop 2.39% on VDD, 2.42% on VSS (at most 2%)
clocks         open    port skew 217 ps (at most 50), clock slew 224 ps
sdc            pass    (row removed)
constrained    pass    (row removed)
exceptions     pass    (row removed)
routing        none    stopped, below
=============  ======  ==================================================

The run was stopped at 01:26 while its routing group read the shapes of
the 10,698-violation route, when 1 GB of memory was left beside the tile's
detailed route (18 GB), so routing, levels, goals, faults and record did
not end. No whole sign-off run of the top exists yet.

The reset entry fails where a port flop acts as the second stage of its
reset synchroniser: the port's handshake logic lies between the stages.
Each port now has a two-flop synchroniser of its own for its close flag
(commit 99e10d4), whose output masks the port flop's output, so that the
port still closes at the second edge after the pin falls, and clears the
flop an edge later. Internal accepts use the masked signal. Bench (16 of
16), coverage and mutants pass on it; the crossing check itself needs a
new top layout and has not been run on it.

The macro check compares the tile master in the top's database with the
tile's current LEF. The top was placed against the tile's tree-stage view,
whose obstructions end at the core (0.432 um in), and the route step only
adds the routed view's obstructions (0.025 um from the edges) to it, so
the master keeps both. The tile's views now obstruct the whole die on
every layer they use (``flow/msd_tile/abstract.tcl``), so that a placed
and a routed tile give the same LEF, and ``tile_master.tcl`` stops the
top's route if the master still differs from the LEF.

Of the 8,438 slew misses, 3,540 are at the inputs of the repeaters that
repair put on long nets, and most of the rest at gates behind them, on the
lanes and other long nets whose routed wires are slower than the
placement's estimate. 25 are at the fetch registers behind tile outputs
that the tile ties to a constant (``fetch_rows`` bits 0, 2 and 3, since a
patch is 9 or 11 rows), the worst of all (3.146 ns): the tile's Liberty
gives such pins no arc, so the top's repair sees no driver to judge, and up
to 620 um of wire hangs on a tie cell inside the tile.

The top's drc needs about 739 windows and the sign-off process more than
27 GB, so a whole run of the top must have the machine to itself.

The fetch now reads only ``fetch_rows[1]`` of each tile (commit 8bbdd21):
a patch is 11 rows, or 9 for the six-tap filter, so the other three bits
are tied inside the tile, and their wires to the fetch were the 25 worst
slew misses. This also takes 36 registers out of the fetch.

Trunk: a register stage for each half of the row
------------------------------------------------

The launch registers stand in the middle of the row and drive all twelve
taps, about 650 um of lane to the end tiles. On the routed top that took
1,431 ps, and no placement of one register can serve both ends in a
cycle. Each half of the row (tiles 0 to 5, tiles 6 to 11) now takes the
lanes from its own copy of them, registered one cycle after the launch
register, and ``flow/msd_top/regions.tcl`` holds each copy in a 120 um
region above the middle of its half. No lane then runs more than about a
quarter of the row in one cycle. Every row reaches the taps one cycle
later, and the fetch's tap select has a fourth stage to match
(``SELECT_STAGES``).

The launch lane now holds the row as read, and the copy its inverse,
straight from the launch flop's inverting output; the copy's own
inverting output drives the taps. Before, the launch lane held the
inverse, which took an inverter at each of the 1,548 launch inputs. A
first synthesis had also merged the two copies' valid registers into one
(the same input, clock and reset); they are now kept apart.

=========================  ==========  ==========
function check (top)       before      half-row
=========================  ==========  ==========
bench                      16 of 16    16 of 16
workload rate              643         640
coverage, mutants          pass        pass
synthesised cells (size)   51,934      54,204
=========================  ==========  ==========

The size check then failed by 204 cells against its 54,000 (1.5 times the
36,000 planned): the stage adds 3,120 registers and 24 clock gates, and
taking the inverters out saved about as many cells as the first synthesis
had over 54,000 (57,051). Synthesis of the flat top moves by about 200
cells for any small change of the RTL, so a cut of a few dozen cells would
not hold. The cut that brings the top back under the bar is in
``runs/2026-12-25-top-size-cut.rst``.

Tile: pins off the strap tracks
-------------------------------

``flow/msd_tile/pin_tracks.tcl`` runs before the pin placer and excludes
each M5 strap pair that reaches the north edge, widened by a margin on
each side, from the placer's north edge: 36 spans.
``pin_tracks_check.tcl`` runs after it and stops on any signal pin within
those spans. On the tile of the previous record it stopped as it should, with
margins of 0.1 and 0.05 um::

  pin_tracks_check: 531 M5 pin shapes, 36 strap spans, 50 pins within 0.1 um of a strap
  pin_tracks_check: 531 M5 pin shapes, 36 strap spans, 31 pins within 0.05 um of a strap

With a margin of 0.1 um (two tracks) the new placement passes the check,
but the pins then fill the edge: 54 to 59 pins in every 10 um, against
about 57 free slots at three tracks apart. Global route overflowed by 66
(0 before), all at the north-west and north-east corners, and the router
(eight threads) counted::

  pass        0       1       2       3       4      5      6
  this tile   32,744  14,956  14,202  10,004  9,567  9,398  (stopped)
  last tile   24,417  6,055   5,403   1,184   ...

All 9,398 markers of pass 5 lie in the top 18 um, 53% of them in the
north-west 20 um, so the route was stopped there. Pins on M3 as well as
M5 (``IO_PLACER_V``) were tried next to give the edge more slots: global
route overflowed by 1,632 (599 on M3), so that was dropped. A margin of
0.05 um, which keeps only the track next to each strap free, gives 0
overflow at global route (337,427 um of wire, 336,660 before the change)
and the router's first passes are as good as before the change::

  pass        0       1
  margin 0.05 24,685  5,573
  last tile   24,417  6,055

That route was stopped with the session after these passes; the tile's
sign-off run waits for a complete route.

Top: placement, tree and global route with the half-row trunk
-------------------------------------------------------------

The top of commit c74c181 (half-row trunk, against the tree-stage views
of the tile with its pins two tracks off the straps) was placed, given its tree and globally
routed on four threads. Synthesis gave 62,341 cells with buffers; the
copies' regions held 1,560 registers each. After the tree the worst setup
was -102.5 ps on ``u_dispatch.occupancy`` (-41.6 ps on the lane-slot top),
with the end tiles' inputs at -51.8 to -93.7 ps, and hold -108.6 ps.

The global route took 1 h 53 min (8.9 GB) and overflows by 212,493, against
2,621 on the lane-slot top::

  Layer   Resource   Demand    Usage   Total overflow
  M2      5455111    1877699   34.42%   36,426
  M4      5841148    2486545   42.57%  106,139
  M6      6038218    2383244   39.47%   68,633
  Total                                212,493

Wire length is 7,254,006 um (5,018,751 um on the lane-slot route). The
overflowing cells lie at x 400 to 600 um and 800 to 1,000 um, between each
copy's region and the fetch region, and at y 100 to 240 um, in the strip
and over the SRAM band. There each cut carries the 1,548 lanes from the
launch registers to the copy and the 1,548 lanes from the copy to the
taps of the inner tiles, twice the single trunk that the strip had, and
the strip's M4 and M6 tracks hold about one trunk. The horizontal layers
over the tile row (M6 and above, y 12 to 120 um) stayed almost unused.
On the global route's parasitics setup reads -975.7 ps, hold -347.1 ps
and TNS -475.5 ns; the worst paths are now the command bus from the
dispatch to tile 0 (-975.7 ps) and the copies' lanes to the inner tiles
(-886.2 ps into tile 7), both through the congested cells. Setup
endpoints by group: 419 into tile 0, 404 into tile 11, 325 into tile 1,
284 into tile 10, 254 into tile 7.

So the copies, placed in the middle of their halves, double the trunk in
the strip between them and the fetch, and the top cannot route. The feed
from the launch registers to the copies must run elsewhere (over the tile
row on M6, where about 1,580 tracks are free) or the copies must sit where
their feed and their lanes do not share a cut. No detailed route was
started on this global route.
