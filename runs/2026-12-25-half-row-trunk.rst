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
parasitics, all of them pins that drive nothing::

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
the remaining groups without drc and lvs (``-j 3``, own ``--out``) then
reads:

(figures of that run)

The top's drc needs about 739 windows and the sign-off process more than
27 GB, so a whole run of the top must have the machine to itself.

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

The size check now fails by 204 cells against its 54,000 (1.5 times the
36,000 planned): the stage adds 3,120 registers and 24 clock gates, and
taking the inverters out saved about as many cells as the first synthesis
had over 54,000 (57,051). Synthesis of the flat top moves by about 200
cells for any small change of the RTL, so a cut of a few dozen cells
would not hold. The miss is in ``signoff/pending``.

Tile: pins off the strap tracks
-------------------------------

``flow/msd_tile/pin_tracks.tcl`` runs before the pin placer and excludes
each M5 strap pair that reaches the north edge, widened by 0.1 um on each
side (two tracks), from the placer's north edge: 36 spans.
``pin_tracks_check.tcl`` runs after it and stops on any signal pin within
those spans. On the tile of the previous record it stopped as it should::

  pin_tracks_check: 531 M5 pin shapes, 36 strap spans, 50 pins within 0.1 um of a strap

and on the new placement it passes (0 pins). (route and sign-off figures)
