M2 and M3 wire ends under 31 nm, the tile checked again, and the top's tree step
================================================================================

No part of drc measured the kit's 31 nm between two facing M2 or M3 wire
ends. This record gives the cause in the flow's deck, the rule added to the
own spacing check with its cases, the check and sign-off's drc run on the
tile's GDS, and how far the top's layout run of this session came.

The fault
---------

The flow's KLayout deck writes its end-to-end rules as::

  m2.space(31.nm).polygons.not_interacting(m2.edges.with_length(24.nm..100.mm)).output("M2.S.4-5", ...)

and M3.S.4-5 likewise. A marker between two facing wire ends touches the
wires' sides, which are longer than 24 nm, so every such marker is dropped.
The technology LEF gives the router the same 31 nm as ``ENDTOEND 0.031``
in the ``LEF58_SPACING`` of M2 and of M3, but only where a parallel edge
lies within 25 nm beside the end (``PARALLELEDGE 0.025 WITHIN 0.02``), so
a clean route keeps it there and need not keep it elsewhere. The drc of
the GDS is the only check of the rest, and of the merged layout after the
ECOs and where the top's wires meet those of the tiles and the macros.

The rule added
--------------

``scripts/checks/metal_space.drc`` now also takes every M2 and M3 edge of
24 nm or less (``with_length(0, 24.nm + 0.5 * dbu)``, since the upper bound
of ``with_length`` is not included) and reports two such edges that face
each other under 31 nm apart, where their projections overlap, as
M2.S.4-5 and M3.S.4-5. ``metal_space.py`` reads the four rules and fails on
a report that lacks any of them.

The cases (``make metal-space-cases``) gain four pairs of wire ends on a
track, and a pair that must not be reported::

  FAIL metal space: 11 markers: M2.S.1 3, M3.S.1 3, M2.S.4-5 3, M3.S.4-5 2 (metal_space_bad, ...)
    M2.S.1 at (0.509, 0.026) um, 16.0 nm
    M2.S.1 at (6.000, 0.026) um, 16.0 nm
    M2.S.1 at (10.150, 0.200) um, 16.0 nm
    M3.S.1 at (15.505, 0.023) um, 14.1 nm
    M3.S.1 at (15.505, 0.023) um, 14.1 nm
    M3.S.1 at (20.508, 0.009) um, 16.0 nm
    M2.S.4-5 at (25.512, 0.009) um, 25.0 nm    18 nm wires, ends 25 nm apart
    M2.S.4-5 at (30.510, 0.009) um, 20.0 nm    18 nm wires, ends 20 nm apart
    M2.S.4-5 at (40.515, 0.012) um, 30.0 nm    24 nm wires, ends 30 nm apart
    M3.S.4-5 at (20.508, 0.009) um, 16.0 nm    18 nm wires, ends 16 nm apart
    M3.S.4-5 at (35.513, 0.009) um, 25.0 nm    18 nm wires, ends 25 nm apart
  PASS metal space: no M2 or M3 gap under 18 nm and no wire ends under 31 nm (metal_space_good, ...)
  FAIL metal space: metal_space_no_m3 has no M3 shapes (20/0, 30/0) in .../no_m3.gds

The pair of 26 nm wide M2 wires 28 nm apart at x 45 um is not reported, as
its edges are over 24 nm. ``good.gds`` holds every pair 31 nm apart.

Before the change, on the same ``bad.gds``:

* the own check of commit 43bff40 reported the six gaps under 18 nm and
  none of the four pairs of wire ends 20 to 30 nm apart;
* the flow's deck (``asap7.lydrc``, run alone on the file) reported one
  marker, M3.S.6 at the corner case, and none of the gaps under 18 nm or of
  the pairs of wire ends;
* ``make metal-space-cases`` with the deck of 43bff40 fails.

The tile
--------

The tile's GDS is that of the layout rebuilt with the flow and RTL of
eb05554 (``runs/2026-12-28-metal-space.rst``); its inputs are unchanged,
so it was not laid out again. The own check on it, on eight threads::

  PASS metal space: no M2 or M3 gap under 18 nm and no wire ends under 31 nm
  (msd_tile, whole die, 259689 M2 and 241418 M3 shapes (hierarchical))

in 2 min 26 s. Sign-off's drc alone (``signoff run signoff/msd_tile.toml
--only drc``, own ``--out``, 798 s) passes 4 of 4 items: the own deck,
which it runs on the whole GDS on one thread, ran its 4 rules with no
marker, and the flow's deck ran 258 rules on 36 of the die's 121 windows
with no marker outside the rules that stock blocks break too.

The top
-------

A checkout laid anew dates every file after the saved results, and the
flow's date rules began the tile again from synthesis although the hash of
its inputs was unchanged. ``scripts/stage_inputs.sh`` now dates an
unchanged input back to its stamp, which is older than every result; the
tile's two files that the stopped synthesis had rewritten were dated back
by hand. ``make -n --debug`` then showed the top's stages up to placement
current.

The top's tree step was started from the saved placement with ``make
top-route -o top-place`` (flow of 43bff40, RTL of 9b785bc), which leaves
the tile's stages and the top's placement as they are.

* Tree step, four threads, 1 h 46 min: after the repair in
  ``cts_post.tcl``, setup -178.3 ps (TNS -2,662.1 ps over 37 endpoints,
  worst at ``u_dispatch.occupancy[5]``), with ``RSZ-0062``; hold
  -183.2 ps after 3,468 hold buffers (``RSZ-0064``, worst at the lanes
  into trunk copy 0).
* Global route, twelve threads, 1 h 05 min, peak 8.7 GB: overflow 52
  (M2 8, M4 18, M6 26), the same count and layers as the route of
  9b785bc; 107,304 nets, 5,021,784 um. The 25 boxes left lie in the strip
  and at the foot of the SRAM band: at x 370 um (the edge of copy 0's
  region, lane-tap nets of tile 0), x 597 to 608 um (y 135 to 167 um,
  ``cmd_src`` nets), x 854 and 889 um, and x 975 um. None lies at x 1,000
  to 1,100 um, where the detailed route of 9b785bc left most of its
  violations.

Its detailed route was started after the global route, on twelve
threads, and stopped with the session, since a route of this top takes
longer than the time that was left (``runs/2026-12-27-routed-top.rst``:
eleven passes in 2 h 59 min, 606 violations left). ``5_1_grt.odb`` is the
stage that the next run starts from.

Not run
-------

The top has not been routed in detail on this flow, so neither the own
check nor sign-off's drc has run on a top GDS, and the top's drc stays open
(``signoff/pending``).
