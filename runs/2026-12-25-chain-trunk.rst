Tile routed with its pins off the straps, trunk as a chain
==========================================================

This pass routes the tile of the current flow to the end and signs it off,
and replaces the trunk's half-row copies, which made the top unroutable,
by a chain. Placement and the tree ran on four threads, routing on eight
(tile) and four (top global route).

Tile
----

The tile of ``runs/2026-12-25-half-row-trunk.rst`` (pins kept off the track
next to each M5 strap, global route 0 overflow and 337,427 um of wire) was
routed from its global route. The router converged in 14 passes and then
held one violation to its 34th::

  pass        0       1      2      3    4    5    6    7   8   ... 13  14 ... 33
  violations  24,685  5,573  4,918  747  245  129  116  49  44  ... 13  1  ... 1

The last tile of the earlier flow had stopped at 3 after 34 passes. The one
left is an M3 spacing between VDD and net11920 at (5.146, 105.030) um, in
the north-west corner as before. The ECO stage found nothing to swap
(setup +32.3 ps, hold +8.5 ps on the routed wires), and the tile went on to
GDS, views (one session a corner) and the scan shift run, which passes and
fails as it should on the chain cut at ``u_hfilt.g_lane[1].g_tap[2].x3_q[10]``.

``signoff run signoff/msd_tile.toml -j 8`` on that database:

===========  ======  ==================================================
group        result  figure
===========  ======  ==================================================
slack        pass    setup +34.9 ps at SS (``abort_flush`` to
                     ``u_ctrl.entry_pending[7]``), hold +7.1 ps at FF in
                     shift mode, +11.0 ps in func mode
clocks       pass    port skew 19.9 ps at SS, clock slew 53.6 ps at TT
electrical   pass    worst slew 313.9 ps against 320 ps
drc          pass    0 violations on the 36 windows that the deck ran
lvs          pass    0 shorts, 0 opens; its pending row is removed
ir           pass    0.064% on VDD, 0.062% on VSS (at most 1%)
power        pass    7.48 mW on the workload at TT
routing      open    the one M3 spacing above
record       fail    the bench figures of the previous RTL (655) and the
                     old setup slack (+2.6 ps) in ``runs/signoff.csv``
===========  ======  ==================================================

Every other group passes. The run's bench, coverage and mutant groups read
the top RTL of the half-row trunk, which the chain below then replaced, so
``runs/signoff.csv`` now holds this route's figures and the chain RTL's
bench figures, and the run was repeated on the chain RTL.

Top: the trunk as a chain
-------------------------

With a copy in the middle of each half of the row, the copy's feed from
the launch registers and its own lanes back to the inner tiles ran side by
side between the copy and the fetch, twice the trunk that the strip holds,
and global route overflowed by 212,493. Any copy whose lanes run in both
directions from it does the same. So the lanes now form a chain: the launch
lanes serve the six middle tiles (3 to 8) and run on to a copy above each
channel between the middle and the end tiles (2 and 3, 8 and 9), and each
copy serves its three end tiles one cycle later. One trunk then crosses
every cut of the row. The launch lane reaches about 360 um each way, and a
copy's lanes about 340 um.

The fetch's tap select is one stage shorter for the middle tiles, so the
rows still line up with their selects. The middle tiles get their rows a
cycle earlier than before, which raises the workload rate from 640 to 649.
The copies' regions are 60 um wide and reach at most 15 um over the middle
tiles (``flow/msd_top/regions.tcl``).

=========================  ==========  ==========
function check (top)       half-row    chain
=========================  ==========  ==========
bench                      16 of 16    16 of 16
workload rate              640         649
coverage                   pass        pass
mutants (all, control)     pass        28 of 30, 13 of 20
synthesised cells (size)   pass        58,051, pass
=========================  ==========  ==========

The control draw of the mutants changed with the RTL and missed its bar by
one. ``runs/2026-12-25-chain-mutants.rst`` makes one survivor visible with
a stronger register-port check in the reset run (14 of 20) and argues why
the others cannot show at the ports.

After placement and the tree the top reads setup -52.7 ps
(``u_dispatch.occupancy[5]``) and hold -115.9 ps (a scan input in the
fetch). The tile inputs of the end tiles are within -55.5 ps (tile 10) and
those of the middle tiles have 71 to 178 ps to spare. The register tree's
mean arrival is 1,305 ps and the tiles' registers see 1,327 to 1,358 ps.
Repair after the tree took 54 minutes and added 4,633 hold buffers.

The global route (four threads, 52 minutes) overflows by 1,051, against
2,621 with one trunk and 212,493 with the half-row copies, on the same
5.33 M um of wire as the one-trunk top::

  Layer   Resource   Demand    Usage   Total overflow
  M2      5417971    1683463   31.07%     113
  M4      5807288    1904080   32.79%     217
  M6      6020498    1872259   31.10%     710
  Total                                 1,051

The overflow lies in the strip and over the SRAM band between x 400 and
900 um, around the fetch region, as on the one-trunk top. On the global
route's parasitics setup reads -632.0 ps and hold -207.2 ps at SS. The
failing endpoints fall into three groups:

==========================================  ==========  =========
endpoints                                   worst (ps)  count
==========================================  ==========  =========
command bus into tiles 0, 1, 2, 9, 10, 11   -632.0      about 600
launch lanes into tiles 3, 4, 7, 8          -468.0      about 430
fetch requester registers (seq, list, row,  -336.5      about 170
mask, bank)
==========================================  ==========  =========

The command bus leaves the dispatch's command register in the control area
and reaches the end tiles 600 to 700 um away: 1,312 ps from the register's
clock pin to tile 0's pin. It needs the same treatment as the lanes, a
register stage for the end tiles. The launch lanes into tile 3, the middle
tile furthest from the fetch region, still miss by 468 ps, so the launch
registers, held in the fetch region 320 um wide, stand too far from the
copies' end of their lanes. The fetch's one-cycle arbitration loop over all
twelve requesters misses by up to 336 ps. Every path starts late, too: the
register tree's mean arrival is 1,305 ps, behind the 20 balancing buffers
and long-wire repeaters at its root that match the tiles' latency.

Detailed routing of this top (eight threads, from the global route above)
was started and stopped with the session after five passes, against the
one-trunk top's route of ``runs/2026-12-24-lane-slot-route.rst``::

  pass        0       1       2       3       4
  chain       94,477  44,653  48,312  11,603  6,547
  one trunk   78,011  37,311  39,740  17,584  13,267

It has no routed database, GDS or sign-off run. The command copies of
``runs/2026-12-25-command-stage.rst`` came after it, so the next layout of
the top starts from synthesis.
