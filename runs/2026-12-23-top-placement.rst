Top placement without timing-driven repair
==========================================

At RTL 5722360 every top placement read between -1.6 and -2.8 ns, although
the same netlist timed at +1 ps with no wire at all (OpenSTA on the
floorplan database, no parasitics). The paths were long in wire, not in
logic, so we read where the cells stood.

Cause
-----

Three things spread the logic over the 1,416 um die.

* Timing-driven global placement inserts its repair buffers during
  placement, and none of them belongs to a region. They were pushed out of
  the control, fetch and tap regions and legalization later moved the rest
  out. A path from vector derivation ran from x = 700 um out to 967 um and
  back, through five such buffers.
* The trunk's lane registers belong to no region. Each drives all twelve
  taps, so its wire spans the row wherever it stands, and density pushed
  them towards both ends of the die (10% of them west of x = 52 um, 10% east
  of 1,383 um). A lane from the west end then reached tile 11 across 1.35 mm.
* Synthesis buffers in front of the taps and tiles stayed in the netlist,
  because the flow removes them only for timing-driven placement. One such
  buffer on a trunk lane stood at (1,252, 220) um, in the empty area east of
  the SRAM band, so the lane went east to it and came back west to tile 0.

Global placement also left 28,107 wire repeaters for repair to insert,
where the contiguous band of commit 08ac131 had needed 264.

Experiments
-----------

Each was run from the same ``3_2_place_iop.odb`` of RTL 5722360 in a
scratch script with global placement, ``repair_design``, region membership
of repair buffers and detailed placement, and read with placement
parasitics.

==================================================  ==========  ==============
placement                                           WNS (ps)    TNS (ns)
==================================================  ==========  ==============
flow as committed (timing-driven, p6)               -1,692      -2,576
trunk registers held in the middle                  -1,728      -2,680
same, control region removed                        -952        -1,532
trunk in the middle, synthesis buffers removed      -1,888      -1,241
same, timing-driven                                 -2,840      -7,027
==================================================  ==========  ==============

With the synthesis buffers removed the trunk's worst path went from -928 to
-113 ps and the fetch left the list of failing groups. The worst path
moved to the loaders, whose handshake crosses from one loader to the other,
and to a command bus net that repair had left unbuffered over 800 um,
because the tiles' input pins carry no transition limit (4.4 ns of
transition at tile 11). Timing-driven placement was worse by 1 ns in every
group.

Changes
-------

* Global placement by wirelength only (``GPL_TIMING_DRIVEN = 0``,
  ``GPL_ROUTABILITY_DRIVEN = 0``), with the synthesis buffers removed
  before it (``flow/msd_top/place_setup.tcl``).
* The trunk's lane registers and gates join the fetch region, widened to
  320 um in the middle of the strip.
* A cell whose loads all belong to one placement group joins it: at the
  floorplan for every cell, and after each repair for buffers and
  inverters that stand inside the group's region
  (``flow/msd_top/region_members.tcl``).
* ``set_max_transition 250`` on the design, so that repair buffers every
  net into a tile.

Result
------

The flow with these changes (p7, RTL bc5151e with the reference loader and
source loader on opposite ends of the band) placed at WNS -990 ps and TNS
-156 ns. The trunk, the taps, the fetch and the command bus to the tiles no
longer fail.

======================================  ==========  =========
group (p7)                              worst (ps)  endpoints
======================================  ==========  =========
src_valid to the source loader          -990        24
source loader to src_ready              -737        1
reference loader to the fetch           -398        437
vector derivation                       -380        188
decision output to dec_data             -316        24
dispatch                                -222        148
cost                                    -186        61
reset copies to the fetch               -82         18
======================================  ==========  =========

The loaders' rows come from the handshake between them: the reference
loader's ready reads the source loader's next state, which follows
``src_valid`` in the same cycle, and with the two loaders beside opposite
ends of the band that path crossed 700 um twice. The control rows are the
logic depth that the reworked control units of commit 2e121e2 remove.

Loaders together, and repair after legalization
-----------------------------------------------

For p8 the reference and source pins moved next to the candidate and
decision pins above the control area, and both loaders joined the control
region. The RTL is that of commit 88b36f4, whose control units were
pipelined to at least +298 ps of slack with no wire (vector derivation
-186 ps before), with the reference fetch gated per tile.

After detailed placement a setup repair runs on the legal placement
(``flow/msd_top/place_repair.tcl``) and its buffers join their regions
before a second legalization. It took 43 seconds: 9 buffers, 122 cells
resized (93 of them to another Vt), 4 buffers removed.

==========================  ==========  ==========  ===========  =========
run                         WNS (ps)    TNS (ns)    wire         area (um2)
                                                    repeaters
==========================  ==========  ==========  ===========  =========
p6, RTL 5722360             -1,692      -2,576      28,107       19,122
p7, RTL bc5151e             -990        -156        not taken    not taken
p8, RTL 88b36f4             -156        -13.3       26,506       15,512
p8 with repair              -6.2        -0.032      26,506       15,512
==========================  ==========  ==========  ===========  =========

Before the repair the last groups were the reference loader into the
fetch's addresses (-156 ps), a fetch reset copy whose net repair had
buffered as one chain of 22 buffers (-134 ps) and dispatch (-65 ps). After
it, 18 endpoints miss by at most 6.2 ps, 15 of them inside the fetch.

The trial global route of p8 before the repair, with the flow's layer
adjustment of 0.25 and three congestion iterations, overflows by 206,255
(M4 87,174, M2 59,765, M6 47,942), against 1,637,605 for p6 and 332,892 for
the contiguous band of commit 08ac131. Hold was not read at placement.

Strip height and the south ports
--------------------------------

The trial route of p8 overflowed on the horizontal layers in the strip and
over the middle tiles, where the trunk, the command bus and the returns
meet. With the same placement flow and the strip raised from 30 to 45 um
(die 1,416 x 250.56 um, 5.65:1), the trial route of the placed top
overflowed by 51,539 (M4 19,987, M6 14,162, M2 8,253), a quarter of p8's.

The requirements place the candidate and decision pins on the south edge,
and p7 and p8 had them on the north edge. In p9 they stand in the middle of
the south edge, and their port registers (the intake's beat buffers and
``cand_ready``, the decision port register, ``dec_valid`` and the pointers
that ``dec_ready`` moves, 398 cells found by the ports' cones) are held in a
region below tiles 5 and 6. The regions are dissolved once the placement is
legal, because the clock tree's buffers belong to no group and the detailed
placer inside the tree step could not move 599 of them out of the control
region.

p9 (commit 816ad4c) placed at WNS -7.5 ps and TNS -70.9 ps, on 17 trunk
lanes into tiles (-7.5 ps), four fetch endpoints and two in dispatch.

After the clock tree
--------------------

The clock tree stage of the flow (the committed tree scripts, then setup and
hold repair with a hold margin of 15 ps) ran on p9 in 19 minutes. The
balancing step reports registers between 1,200 and 1,421 ps (mean 1,272
ps) and tile registers between 1,308 and 1,334 ps. Repair resized 951
cells, added 89 buffers and 2,163 hold buffers, and left setup and hold
misses. Read afterwards in OpenSTA, one corner a session, with propagated
clocks, placement parasitics, the clock wires on M5 and the flow's model of
the tile clock pins (``flow/msd_top/tile_clock.tcl``):

==========================================  ==========  =========
group                                       worst (ps)  endpoints
==========================================  ==========  =========
setup, SS: tile cmd_ready into dispatch     -333.7      164
setup, SS: trunk lanes into tiles           -145.9      809
setup, SS: intake                           -123.4      19
setup, SS: taps into tiles                  -122.6      115
hold, FF: fetch into SRAM pins              -126.3      26
hold, FF: source loader into SRAM pins      -79.2       22
==========================================  ==========  =========

Setup TNS is -94.0 ns and hold TNS -12.0 ns at FF. The worst path is
cmd_ready of tile 11, 650 um from dispatch, which still feeds the
occupancy logic in the same cycle. The trial global route after the tree
overflows by 131,606 (M4 45,723, M6 40,715, M2 25,759), against 54,692
before it, so detailed routing was not started.

The tile's views in these top runs come from the tile's placement, not from
its routed database: a build of the CI target had rewritten them from
``3_place`` before p7. The flow's tile clock model then stands in for the
tile's tree (300 ps on the wire into each tile clock pin). The routed
tile's views would give the tile registers 215 to 319 ps after the pin at
SS.
