M2 and M3 gaps under 18 nm: an own check, the tile rebuilt, and the top's route
===============================================================================

The routed top of 9b785bc (GDS of d0ad522, flow of 026bd88) breaks the
kit's M2.S.1 and M3.S.1, and sign-off never showed it. This record gives
the cause in the deck, the own check that now measures such gaps over the
whole die, the tile rebuilt from the committed flow with that check and a
whole sign-off run, where the top's gaps lie, and the change to the top's
route. The top was not routed again here.

The fault
---------

The GDS of d0ad522 has M2 gaps under 18 nm at (287.703, 132.183),
(851.535, 133.497) and (1,047.951, 139.815) um, and M3 gaps under 18 nm at
(360.106, 144.720), (289.305, 130.545), (1,051.307, 144.720), (976.689,
130.851), (968.985, 132.165), (1,067.481, 147.444) and (1,067.193,
139.860) um, and probably more. These places were measured on that GDS
outside the project's runs. The GDS was built on a machine whose build
folder is gone, so the own check below has not run on it, and the whole
count is not known.

Two things kept them out of sign-off's drc. It was not run on that top,
because on a die of this size it reads a fifth of the 10 um windows (about
739), at about seven minutes each. And the flow's KLayout deck, which
sign-off runs, writes its 18 nm rules as::

  m2.space(18.nm).polygons.not_interacting(m2.edges.with_length(0..36.nm)).output("M2.S.1", ...)

which drops every marker that touches an M2 edge of 36 nm or less, M3.S.1
likewise. A wire's 18 nm end under 18 nm from another wire, or two wire
ends on one track, are therefore never reported. The deck's rules for
short edges (S.2 to S.5) filter their markers by edge length the same way.

The own check
-------------

``scripts/checks/metal_space.drc`` measures every gap under 18 nm on the
merged M2 (20/0) and M3 (30/0), at any edge length, corner to corner
(Euclidean), inside a polygon and between polygons, in deep mode over the
whole die. ``scripts/checks/metal_space.py`` runs it and judges its report
(``doc/checks.rst``). ``make metal-space-cases``, part of ``make ci``::

  FAIL metal space: 6 gaps under 18 nm: M2.S.1 3, M3.S.1 3 (metal_space_bad, ...)
    M2.S.1 at (0.509, 0.026) um, 16.0 nm     a wire end beside a long wire
    M2.S.1 at (6.000, 0.026) um, 16.0 nm     two long wires
    M2.S.1 at (10.150, 0.200) um, 16.0 nm    a notch
    M3.S.1 at (15.505, 0.023) um, 14.1 nm    two corners (two markers)
    M3.S.1 at (20.508, 0.009) um, 16.0 nm    two wire ends on a track
  PASS metal space: no M2 or M3 gap under 18 nm (metal_space_good, ...)
  FAIL metal space: metal_space_no_m3 has no M3 shapes (20/0, 30/0) in .../no_m3.gds

Both sign-off configurations now list the deck under ``decks.own``.
Sign-off runs it on the whole GDS, not on its windows, as
``build/signoff/msd_tile/drc/own0.log.cmd`` shows.

The tile rebuilt
----------------

The machine's build folder was empty at the start, so the tile was built
again from the committed flow (``make tile-abstract``, RTL and flow of this
commit). Its detailed route took 34 passes in 2 h 19 min on eight threads
(peak 17.6 GB) and ended on one M3 spacing between VSS and a signal net at
(4.953, 100.963) um; the supply via ECO removed that stack, and the
router's checker found nothing there afterwards. Scan shift passes on all
four chains (2,146 to 2,147 flops), and the copy with chain 2 cut fails
(1,069 of 2,147 bits wrong).

The own check on its ``6_final.gds``, on four threads::

  PASS metal space: no M2 or M3 gap under 18 nm (msd_tile, whole die, 259689 M2 and
  241418 M3 shapes (hierarchical))

in 37 s and 1.0 GB. On a copy of that GDS with one M2 stub added, its
18 nm end 16 nm above an M2 wire at (0.632, 107.199) um::

  FAIL metal space: 1 gaps under 18 nm: M2.S.1 1, M3.S.1 0 (msd_tile, ...)
    M2.S.1 at (0.641, 107.207) um, 16.0 nm

The whole tile sign-off with the own deck (``signoff run
signoff/msd_tile.toml -j 4``, 27 minutes) reads SIGNOFF PASS with 27 groups,
with the figures of bdab2dd: setup +12.7 ps at SS, hold +10.2 ps at FF,
7.38 mW, 50,039 synthesised cells. Its drc passes 4 of 4 items: no marker
of the own deck on the whole die, and the flow's deck clean on 36 of the
die's 121 windows.

Where the top's gaps lie
------------------------

All ten places lie in the strip between the tiles (top edge at 118.8 um)
and the SRAM band, at y 130 to 148 um. Four lie in the region of the
trunk's copy 1 (x 1,044 to 1,104 um, y 134.8 to 161.2 um), one in that of
copy 0 (x 312 to 372 um), and five in the rows of the lane taps and their
repeaters (y 123.8 to 133.8 um). The router of 9b785bc left 606 violations after eleven passes, 428
of them at x 1,000 to 1,100 um, y 100 to 150 um
(``runs/2026-12-27-routed-top.rst``).

The top placed again here from the rebuilt tile's views (``make
top-place``; the RTL is that of 9b785bc and the flow up to the route that
of 026bd88) reads -9.0 ps, as before, and shows how crowded those rows
are. In bins of 20 x 5 um, standard-cell area over bin area
(``scripts/strip_density.tcl`` on ``3_place.odb``):

==========================  ===============  =============  ==============
area                        y 135 to 140 um  y 140 to 150   y 150 to 160
==========================  ===============  =============  ==============
copy 1 (x 1,040 to 1,100)   0.65 to 0.78     0.59 to 0.76   0.00 to 0.17
copy 0 (x 300 to 360)       0.77 to 0.78     0.40 to 0.74   0.00 to 0.18
taps at x 960 to 1,000      0.83 to 0.89     0.05 to 0.31   0.00 to 0.07
==========================  ===============  =============  ==============

Each copy's 1,560 cells (601 um2, almost all scan flops) stand in the
lowest 15 um of a region 26.4 um tall, nearest their tiles, and the upper
11 um are nearly empty. The taps' rows hold the tap registers with the
lanes' BUFx16f and BUFx24 repeaters. The placement density is 0.60. The
tree step then adds its hold buffers there (lane to copy hold was the
second worst hold path of 9b785bc). A trial placement with the tile's
placed views (``TILE_VIEWS_FROM=3_place``, in a work folder of its own)
gave the same picture, twice with the same result; its tree step stopped
with ``RSZ-0060`` (21,988 hold buffers, the copy registers of lane 11 at
-170.3 ps) because those views have no clock tree, and it decides nothing
about the flow.

The top's route
---------------

``flow/msd_top/config.mk`` no longer stops the detailed route after a fixed
number of passes: it now runs until the router finds no violation, or for
the flow's 64 passes at most. On 9b785bc the count fell by 22 to 41% a pass
over the last four passes (2,470, 1,843, 1,330, 1,035, 606), at 6 to 10
minutes a pass. Whether it reaches zero, and in how many passes, is not known. If it
stops short, the next step is to spread the copies' registers over their
regions' height and to pad the cells of the taps' rows.

``make tile-signoff`` and ``make top-signoff`` now need the own check to
pass on the level's GDS, so that no layout with such a gap reaches the
whole sign-off run.

Not run
-------

The top was not routed again: from an empty build folder the tile took
about 2 h 50 min, and the top's placement, tree step, global route and a detailed
route of eleven passes or more take about seven hours more. Its placement
is above; its tree step was started, and its figures are not part of this
record. So neither the own check nor sign-off's drc with the own
deck has run on a top GDS, and the top's drc stays open with the places
above.
