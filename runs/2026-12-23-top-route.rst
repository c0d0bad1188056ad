Top from placement to routing with the routed tile's views
==========================================================

This run takes the top of commit 733b815 (registered cmd_ready in the
dispatch, no top scan yet) from synthesis through placement, the clock tree
and global routing to detailed routing. For the first time the top reads
the views of the routed tile (``msd_tile_slow.lib`` and ``msd_tile_fast.lib``
written one corner a session from the tile's ``6_final``, clock tree path
222.4 to 292.5 ps at SS). All stages used four threads, routing eight.

Placement
---------

The routed tile's views time the tile inputs against the tile's registers,
222 ps after its clock pin. With the platform's signal estimate, a mean of
M2 and M3, the trunk to the far tiles then missed by up to 167 ps after
legalization (747 endpoints, TNS -43.9 ns) and repair had not finished
after half an hour. Most of the top's wire is in nets of 100 to 700 um,
which route on M4 to M7, so the flow now estimates signal wires on M4
before routing (``flow/msd_top/wire_rc.tcl``). Placement then ended at
WNS -8.5 ps, TNS -119 ps at SS.

Clock tree
----------

Each SRAM now has a buffer of its own at its clock pin. Hung straight on a
leaf 110 to 150 um away, as before, the SRAMs were clocked 40 to 200 ps
after the registers' mean. The feed of each buffer is the ungated tree net
whose arrival, with the buffer and its wire, comes nearest the mean, and
the choice is corrected three times by the measured arrival. Hold buffers
after the tree fell from 2,163 to 319.

Clock arrivals from ``scripts/top_clock_tree.tcl`` on ``4_cts``, one
corner a session (ps):

==================  ===========================  ==========================
sinks               SS (min / mean / max)        FF (min / mean / max)
==================  ===========================  ==========================
top registers       1,202.9 / 1,289.3 / 1,414.2  727.3 / 783.4 / 906.0
port registers      1,265.0 / 1,288.3 / 1,333.3  756.6 / 781.5 / 844.5
SRAM clock pins     1,231.1 / 1,292.8 / 1,373.9  766.9 / 807.0 / 871.2
tile registers      1,301.5 to 1,331.8           922.0 to 949.1
==================  ===========================  ==========================

The tiles are balanced at SS only. At FF their registers come 140 to
165 ps after the top's mean, because the tile gates' trunk and the tile's
own tree scale less than the register tree between the corners.

After the tree and its repair the flow's estimate at SS read setup
WNS -95.9 ps, TNS -26.4 ns (793 endpoints, worst the trunk into tile 0) and
a hold miss of -93.2 ps (TNS -6.5 ns, RSZ-0064) that repair left. The
setup miss of 334 ps through cmd_ready at commit 816ad4c is gone.

The worst clock skew on a setup path is 561 ps, from a tile's enable
register (clocked with the registers, 1,391 ps) to the tile's clock gate
(860 ps). The enable registers and the inverters that drive the gates stood in the
middle of the die, up to 472 um from their gates, and tile 0's gate enable missed by 271 ps before repair.
The tree step now moves each enable register, and the inverter after it,
next to its gate (``flow/msd_top/cts.tcl``). That change came after this
run and is not in its figures.

Global and detailed routing
---------------------------

Global route now holds back 25% of M2 and 10 to 15% of M3 to M7 in place
of 25% everywhere, because above M2 the top has no pins but the macros'
edges, and the supply straps are already blockages. On the placed top of
commit 816ad4c after its tree, three congestion iterations overflowed by
131,606 with the platform's 25% and by 40,298 with this profile, and eight
iterations by 5,342 (42 minutes). The router's incremental passes after
repair stop on any overflow, so the flow gives every global route call
``-allow_congestion`` and takes what is left into detailed routing.

On this run's tree, ten congestion iterations (52 minutes) left an
overflow of 303, against 131,606 for the tree of commit 816ad4c with the
platform's adjustment and three iterations:

=====  ===========  ===========  =========
layer  resource     demand       overflow
=====  ===========  ===========  =========
M2     5,472,473    1,688,484    26
M3     7,445,764    1,460,401    15
M4     5,816,708    1,818,026    97
M5     5,962,905    1,101,422    22
M6     6,024,042    1,639,921    125
M7     8,105,736    425,933      18
total  38,827,628   8,134,187    303
=====  ===========  ===========  =========

The flow's repair on global-route parasitics that follows had checked
11,000 of about 100,000 nets after some eight minutes and would have taken
well over an hour, so it was stopped. The global route was then run again
with that repair left out (``SKIP_INCREMENTAL_REPAIR = 1``). It reached the
same overflow of 303, but the stage then stopped at
``estimate_parasitics -global_routing`` after the antenna check (EST-0005,
"Run global_route before estimating parasitics"), so no global-route
database was written. The flow keeps the repair, and detailed routing has
not been run.

Not run or not met
------------------

* The top scan (merged after this run) is not in this database. A placement
  with it (commit efcfb22) inserted 64,050 repair buffers against 29,530
  here and started detailed-placement repair at -398 ps on the trunk into
  tile 0. It was stopped. Its extra buffers sit on the trunk: the resize
  step put about 4,280 long-wire buffers behind each trunk lane's launch
  registers, against about 1,680 without scan, while the global placements
  of the two runs have the same wirelength (3.045 and 3.047 m). Its resize
  step sized 1,036 cells against 3,151 here, because the top's flow barred
  the scan flops from sizing after synthesis. From commit 9ce75bb it no
  longer does, which has not yet been run to the end of placement.
* Throughput, abort latency and the bench are unchanged by the flow. The
  RTL of this run reaches 643 subblocks per kcycle.
