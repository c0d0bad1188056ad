Top routed on the lane-slot placement; the tile's repair route
===============================================================

This pass adopts the lane slots of ``runs/2026-12-24-first-routed.rst`` in
the top's flow (commit f3c927e), routes the top on them, and tries again to
mend the tile's 3 router violations on the routed database. The top's
placement and tree step are those of the scratch build of that record
(the flow of f3c927e with the tile's views of its tree stage), copied into
the build; every later step ran from the flow of this commit. Runs used
eight threads for detailed routing and four to six elsewhere.

Top: global route
-----------------

Before the route, the top's tile master now takes the obstructions of the
tile's current abstract (``flow/msd_top/tile_master.tcl``). The placed
abstract that the floorplan read obstructs the tile from 0.432 um to
108.54 um; the routed tile reaches 0.025 um from each side, and 11
obstruction boxes were added. The script compares every signal pin as
well and stops the stage if one has moved; it was run once on a copy of
the abstract with ``lane_a_data[10]`` moved and stopped there.

The global route (six threads, 1 h 16 min, 8.3 GB) ends with overflow::

  Layer   Resource   Demand    Usage   Total overflow
  M2      5437285    1670813   30.73%  615
  M3      7439114    1481378   19.91%  9
  M4      5812948    1920112   33.03%  888
  M5      5957585    1269260   21.30%  8
  M6      6020498    1890552   31.40%  1096
  M7      8105736     525057    6.48%  5
  Total                                2621

2,024 global cells overflow, against 669 in the route of 26c8d91 without
slots (total 2,189). The slots take the two hot spots at the fetch region's
ends apart, but the lanes now cross the whole fetch region (x 500 to
900 um), and the overflow lies there, on the horizontal layers.

Timing on the global route's parasitics (scratch script, the flow's SDC,
propagated clocks, ``estimate_parasitics -global_routing``)::

  worst slack max -831.7 ps
  worst slack min -305.4 ps
  tns max         -919,280.9 ps

The tree step had read -41.6 and -116.3 ps on placement parasitics. The
worst setup path runs from ``u_trunk.g_lane[6].lane_data_q[1]`` to tile
11: between its repeaters the wires have 691 and 1,146 ps of slew and
229 and 381 ps of delay, where the placement estimate (``wire_rc.tcl``, M4)
had the repeaters about 150 ps apart. The worst hold path ends at
``u_dec_out.dec_valid``: its capture clock runs through the register
tree, whose buffers took 126 to 140 ps a stage on the global route's
wires, and arrived 520 ps after the launch clock on the main tree. The
tree was built and balanced on M5's resistance, and the global route was
free to put its nets on M2 and M3. Setup endpoints by group: 450 into tile
11, 438 into tile 0, 433 into tile 10, 394 into tile 1, down to 19 into
tile 6, then the intake, fetch and dispatch registers.

Detailed routing was started on this global route all the same, as the
second first pass of the top.

Tile: the repair route
----------------------

The tile's routed database (34 passes, 3 violations at the north-west pin
corner) was given to the ECO stage's repair route twice, each time on
eight threads from the router's own output:

1. With the wires of the 247 signal nets within 1.5 um of the markers
   cleared, the router stopped in its first pass with DRT-1231 on
   ``u_ctrl.g_entry\[0\].src_q\[92\]$_DFF_P_/SE``, a scan-enable pin at
   (103.5, 88.6 um), far from the corner and on a net that was not
   touched. The stage now reads the pin from the router's own log, clears
   that net's wires as well and starts again (commit of this record). The
   second start counted 3,079, 2,302, 2,269, 1,609, 1,601 and 1,571
   violations after its passes 0 to 5, and was stopped there.
2. With the window at zero, so that only the 3 nets that the report names
   lose their wires, the first pass had 396 violations at 70% before the
   same DRT-1231, and 951 at 90% of the next start, which was stopped.

However few nets are cleared, the router's first pass on the reloaded
database finds hundreds of violations away from them, and ten passes do
not bring them back to 3. The repair route is off in the flow
(``ECO_REPAIR_LIMIT`` 0), as it was for the tile's build, whose database
keeps the router's 3.

The corner's cause lies in the pins. The tile's 531 signal pins all stand
on M5 along the north edge, and 42 of them sit 0.024 um beside an M5 strap
(the straps are 0.12 um wide in pairs 0.072 um apart, every 2.976 um).
``lane_a_data[10]`` is one of them, next to the first VDD strap at
5.04 to 5.16 um; the router left its wire running 0.3 um down along the
strap (the M5 spacing marker), and the two M3 markers are the via stacks
of the same strap pair at the rails below. The router cleared the other 41
pins. Keeping the pins off the tracks beside the straps changes the tile's
abstract, and the top must then be placed again; that was not started.

The tile's scan shift ran on its final netlist (``tb/scan/scan_shift.py``,
Icarus, 6 min): four chains of 2,146 to 2,147 flops, every bit out
unchanged; with chain 2 cut the run fails with 1,069 wrong bits on that
chain alone.

Top: global route by resistance, with the tree on M5 to M7
----------------------------------------------------------

A scratch copy of the flow (not in the flow of this commit) ran the same
global route from the same tree-step database with two changes:
``set_routing_layers -clock M5-M7`` in the route's hook, since the tree was
built and balanced on M5's resistance, and ``-critical_nets_percentage 10
-resistance_aware`` in ``GLOBAL_ROUTE_ARGS``. Four threads, 1 h 17 min::

                 plain route    this route
  overflow       2,621          2,780   (M6 1,340, M4 831, M2 579)
  setup WNS      -831.7 ps      -679.0 ps
  setup TNS      -919.3 ns      -658.4 ns
  hold WNS       -305.4 ps      -178.3 ps

The worst hold path moves from the register tree to an input port
(``ref_data[39]`` into ``u_ref_loader.write_data[39]``). Setup still ends
in the far tiles (449 endpoints into tile 11, 432 into tiles 0 and 10): the
worst path leaves ``u_trunk.g_lane[8].lane_data_q[99]`` at 1,473 ps and
reaches tile 0's pin at 2,795 ps, 1,322 ps for some 700 um of lane. A lane
register that serves all twelve tiles from the middle of the row cannot
reach the end tiles in one cycle at SS on these wires; a register stage
for each half of the row, or for each group of tiles, is the change that
this report gives a reason for. Neither change is in the flow yet: the
route of this record was already under way on the plain global route.

Top: detailed route
-------------------

Six passes (0 to 5, ``DETAILED_ROUTE_END_ITERATION`` 5) on eight threads
took 2 h 39 min, peak 22.0 GB:

=====  ===========  =========  ==========================
pass   violations   minutes    route of 26c8d91 (no slots)
=====  ===========  =========  ==========================
0      81,606       37         92,136
1      37,581       39         51,112
2      39,504       23         54,082
3      16,011       21         27,966
4      12,615       15         23,834
5      10,698       13         21,778
=====  ===========  =========  ==========================

Half as many violations as the route without slots after the same passes,
and each pass shorter. 45% of them (4,857) lie in one 100 x 50 um window
at x 600 to 700 um, y 100 to 150 um, the middle of the fetch region below
the innermost reference banks; the windows at x 800 and x 500 hold 1,868
and 1,551. By kind: shorts on M2 (1,488), M3 (698) and M4 (670),
end-of-line keep-outs on M2 to M5 (4,146) and spacing. Wire length is
5,018,751 um (M2 934,444, M3 853,358, M4 1,123,638, M5 727,393, M6
1,080,020, M7 299,896).

Top: fill, final report and GDS
-------------------------------

The ECO stage was not run on the top (the repair route is off, and the
threshold-voltage swap was left out for time). Fill, the final report and
the GDS merge with the tile's ``6_final.gds`` (the tile build of
``runs/2026-12-24-first-routed.rst``) ran on six threads in 27 min. The
final report, with the tile's views of that build::

  Corner slow   setup  u_tile_0/lane_a_data[10]            -1,594.5 ps
                hold   u_ref_fetch.seq_in_q[6]$_SDFF_PP0_/D  -804.2 ps
  Corner fast   setup  u_tile_0/lane_a_data[10]              -985.9 ps
                hold   g_tile[11].u_tap.swap_q$_DFF_P_/SI     -639.6 ps
  IR drop, VDD 6.03 %, VSS 5.93 %

Its SPEF is read with 1,001 STA-1652 warnings (the message limit), on
nodes of nets such as ``scan_en_fanout_145`` and ``clk_trunk_20``: the
flow's own buffers drive nets that carry their instance's name, and the
reader takes the nets' internal nodes for the instances' pins, so those
nets, the clock trunk among them, are not annotated and the report's
figures are not the routed timing. The same names stopped Yosys in the
first start of the sign-off run below (``Cannot add cell \clk_pad27238
because a signal with the same name was already created``).
``scripts/unique_names.tcl`` now gives each of the 297 such instances the
suffix ``_inst`` in ``6_final.odb`` after the GDS (``make top-final``);
no wire or cell moves.

The picture (``doc/images/msd_top_final_route.png``, from the report's
``final_routing.webp.png``) shows the violation markers in white in the
fetch region below the innermost reference banks.

Top: sign-off groups and flat timing
------------------------------------

With the top's function checks run on their own first (``signoff run
signoff/msd_top.toml --only lock,design,bench,coverage,mutants``, three
cores): lock, design, bench (16 of 16), coverage and mutants pass.

On the routed top (commit de52c11's database, names made unique),
``signoff run signoff/msd_top.toml -j 12 --only timing,logic,layout
--out build/signoff/msd_top_layout`` was started at 21:07. A first start
had stopped in Yosys on the instance names above. The checks that had
ended when this record was committed:

* size passes; placement passes its four items (and fails only on its
  stale pending row, which is removed); antenna is not applicable (the kit
  has no antenna rules), so its row is removed; frozen is not applicable.
* equiv: 48 of 7,790 macro inputs differ from the synthesised netlist,
  the twelve tiles' ``scan_in`` pins, which the scan chains join after
  synthesis (compared with ``scan_en`` = 0).
* rtl: the same 48 pins, and the next state of one of 9,520 registers,
  ``u_vec_derive.fallback_q``, differs from the RTL. Not yet analysed.
* structure: 28 constant outputs (``dec_data[14]`` and on) and 92 unread
  inputs (``cand_data[111]`` and on) are not listed under ``[[allow]]``.
* crossings: 69 crossings with no ``[[crossing]]`` entry, the register
  port's address, data and write enable into ``u_regs`` and the top's
  ``scan_in`` into the tiles' scan inputs.
* grid: 94 supply pins on no net, those of 47 clock buffers that the tree
  step adds while the clock network is held, since ``global_connect``
  skips held cells (ODB-0383). ``scripts/supply_connect.tcl`` now connects
  them in ``make top-final`` (all 47 on a copy of the database); the grid
  check has not been run again.

Routing, macros, power, ir and the timing group had not ended, and drc,
lvs and gatesim were not started: no whole sign-off run of the top exists.

``scripts/flat_timing.tcl`` ran on that run's netlist and parasitics with
the tile's sign-off run of ``runs/2026-12-24-first-routed.rst``, all
twelve tiles linked from the tile's netlist, func mode::

  FLAT func SS setup -53.0 ps hold -277.1 ps
  FLAT func FF setup 272.6 ps hold -163.4 ps

Flat, the worst setup path ends inside tile 9 (``u_patch.joined[104]``,
-53.0 ps) and the worst hold at ``u_ref_fetch.g_tile[6].rows_in_q[1]``
(-277.1 ps). With the sign-off extraction, which reads every net, the far
lanes do not lead as they do in the flow's final report, whose SPEF left
the clock trunk unannotated. The paths have not been analysed further.

Later in the same run, before it ended: ``corners`` and ``parasitics``
pass (failing only on their stale pending rows, which are removed).
``slack`` reads setup -883.3 ps at SS (``u_trunk.g_lane[11].lane_data_q[10]``
to ``u_tile_0/lane_a_data[10]``, 4,724 of 26,506 endpoints miss), -610.9
ps at TT and -462.6 ps at FF, and hold -356.0 ps at SS (``u_dec_out.data_q[3]``
to ``u_dec_out.dec_valid``), -338.6 ps at TT and -322.4 ps at FF.
``electrical`` finds 8,438 pins over the slew limit at SS (worst
``u_ref_fetch.g_tile[0].rows_in_q[2]/D``, 3.146 ns) and one over the
capacitance limit. The flat timing above reads far less setup miss on the
same extraction (-53.0 ps): the two disagree by 830 ps on the lanes into
the end tiles, and which of them is right has not been analysed. Flat
timing in shift mode: setup +745.0 ps and hold -89.8 ps at SS, +860.2 and
-81.5 ps at FF.
