Top clock tree and the route after it
=====================================

We built the top's clock tree on the placed top of commit 08ac131 (taps and
fetch held in regions), with the tile's views from placement. The tree has
three parts. The tree builder makes the register tree from the clk pin on
the west edge. The twelve tile gates (``g_tile[t].u_gate``) stand right
above their tiles' clock pins and hang on a trunk of 26 BUFx12 that we
place ourselves: from the entry down to the gate row, east to the middle of
the row, and then split in halves down to groups of three gates, a
repeater every 100 um at most. The 14 SRAMs are taken off the clock before
the tree is built and hung on the nearest ungated register leaf after it.
Then whichever side is early is held back by BUFx2 chains at its root, and
the port registers are moved to the leaf within 80 um whose arrival lies
nearest the mean.

The tile's insertion delay is taken as 300 ps. The placed view gives 0 to
3,571 ps as its clock tree path, which is the bare clock net of 8,587
flops, and its clk pin carries that whole net (447 fF).

What the tree builder did
-------------------------

Left with the tile gates and SRAMs on the clock, the tree builder read the
3.6 ns from the tile view as the tiles' insertion and padded the rest to
it. On an earlier placement of the top it put in::

  [INFO CTS-0036]  inserted 1997 delay buffers

With the tile gates and SRAMs off the clock it inserted 163 there and 41
on the placed top of 08ac131.

The first run on 08ac131 with our trunk then showed setup at -3,346 ps.
The ICGx1 in front of each tile drives the 447 fF of the placed view in
about 3 ns, so every tile output launched 3 ns late. The flow now times
each tile gate as if it drove a tile's clock buffer (52 ps at SS from the
cell's tables) while the view comes from placement. The second run still
read hold misses of 339 ps at FF on every tile output, because the placed
view's arcs start at the clk pin while we clock that pin 300 ps early. The
flow now puts the tile's insertion on the wire into the pin
(``flow/msd_top/tile_clock.tcl``). Sign-off reads the view as it is.

Tree figures
------------

From ``scripts/top_clock_tree.tcl`` on the committed stage's database,
with placement parasitics and clock wires taken on M5 (before repair the
figures were the same to 1 ps)::

  Tree: 1253 tree buffers, 26 trunk buffers, 17 balancing buffers, 54 clock gates
  Corner slow
    top registers           11403  min  1201.0  5%  1236.9  mean  1307.6  95%  1408.8  max  1445.8
    port registers            632  min  1249.6  5%  1253.5  mean  1324.7  95%  1444.4  max  1445.8
    furthest port register u_dec_out.word_q\[128\]$_DFFE_PP_, +138.2 ps from the mean
    SRAM clock pins            14  min  1240.7  5%  1240.7  mean  1299.0  95%  1399.2  max  1399.2
    u_tile_10              gate clock input   915.8  tile registers  1285.4
    u_tile_0               gate clock input   942.2  tile registers  1311.8

=================================  ==================  ==================
figure (ps)                        SS                  FF
=================================  ==================  ==================
register insertion, mean           1,308               846
register insertion, 5% to 95%      1,237 to 1,409      792 to 944
register insertion, min to max     1,201 to 1,446      770 to 1,005
tile registers                     1,285 to 1,312      835 to 860
SRAM clock pins                    1,241 to 1,399      802 to 928
port registers, furthest from      +138                +159
the mean
=================================  ==================  ==================

The tiles line up with the registers' mean to within 22 ps. The registers
themselves do not. The tree builder pads its register tree with 41 delay
buffers to meet the gated trees, and still leaves 245 ps between the
first and the last register. 292 of the 632 port registers
moved to a better leaf. The rest sit behind a unit's clock gate, and the
furthest is 138 ps late, so the sign-off bar of 30 ps is missed.

Timing at the tree
------------------

Setup and hold at the tree, both corners loaded, with placement
parasitics:

====================================  ==================  ==================
run on 08ac131                        setup WNS (ps)      hold WNS (ps)
====================================  ==================  ==================
tile gate into the placed view,       -3,346              not read
repair stopped
gate timed as into a clock buffer,    -977                -339 (FF)
before repair
insertion on the wire into the pin,   -758 (-1,078 on     -228 (FF)
port registers moved, before repair   rst_n)
the same after the flow's repair      -542 (-922 on       -136 (FF)
(committed CTS stage, 40 minutes)     rst_n)
====================================  ==================  ==================

The committed stage ends with 7,234 setup endpoints failing (TNS -894 ns)
and 267 hold endpoints (TNS -10 ns). Repair resized 1,466 cells, added 119
buffers and 1,189 hold buffers, and reported::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst paths are not the tree's:

* ``rst_n`` to ``u_reset.ref_close`` misses its 1 ns bound. The SDC gives
  ``rst_n`` an input delay at the mean clock arrival, and after the tree
  that delay is the whole insertion (1.3 ns), so no tree of this size can
  meet the bound. Repair spent most of its iterations here.
* ``u_tile_11/cmd_ready`` runs through six placement buffers from the east
  end of the row into dispatch and on through 20 gates to
  ``u_dispatch.occupancy[140]`` (1.4 ns of data path before repair).
* The SAD of tile 5 into ``u_cost.capture_value_q[56]`` keeps a hold miss
  of 136 ps that repair could not mend.

Global route after the tree
---------------------------

The balanced tree was routed globally with ``scripts/top_global_route.tcl``
(three extra iterations), once legalized without repair and once as the
committed stage left it::

  before repair
  M2             4907156       1720733           35.07%            10 /  2 / 72826
  M4             4667104       1654837           35.46%            11 /  2 / 145149
  M6             4516324       1761834           39.01%            10 /  1 / 120264
  Total         30803922       8138875           26.42%            38 / 30 / 346526

  after repair
  M2             4907154       1803410           36.75%            16 /  2 / 118910
  M3             6130874       1425680           23.25%             2 / 14 / 22595
  M4             4667104       1731552           37.10%            13 /  2 / 186591
  M5             4774375       1090844           22.85%             2 / 10 / 14965
  M6             4516324       1839444           40.73%            19 /  1 / 161156
  M7             5808089        741814           12.77%             2 /  9 / 13713
  Total         30803920       8632744           28.02%            54 / 38 / 517930

Before repair the regions had taken 12% off the overflow of b6dc880's
placement before the tree (395,564). Repair's 1,300 buffers and upsized
cells then added half again. By heat-map cell (0.57 um), the excess lies
in these regions:

==========================================  ===============  ===============
region                                      before repair    after repair
==========================================  ===============  ===============
SRAM band between and over the SRAMs        46.0%            37.6%
tile row, over tiles and channels           41.1%            40.5%
strip under the SRAM block                  2.6%             13.5%
band beside the SRAM block                  9.8%             7.1%
strip beside the SRAM block                 0.5%             1.2%
==========================================  ===============  ===============

The SRAM band and the tile row do not carry their wires, and after repair
the strip under the SRAMs overflows as well. With this placement neither
detailed routing nor timing closure is in reach, so the flow stopped
here. No detailed route, GDS or hand-off view was made.

Not run or not checked
----------------------

* The global route was the three-iteration trial, not the flow's stage
  with its repair. Clock nets were routed as signals there.
* The tile's insertion (300 ps) is an estimate, and every figure that
  touches a tile rests on its placed view.
* Sign-off ran in full without a routed database. It passed lock,
  design, bench, coverage and mutants, and every other check is an open
  item (SIGNOFF OPEN).
* The hand-off views, the final report hooks and the flat timing were not
  run on a routed top. Flat timing was tried on both synthesized netlists
  without parasitics, which links all twelve tiles.
