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
it. On an earlier placement (the control branch's) it put in::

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

From ``scripts/top_clock_tree.tcl`` on the balanced tree, before timing
repair, with placement parasitics and clock wires taken on M5::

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

Setup and hold of the balanced tree before repair, both corners loaded:

====================================  ==================  ==================
run on 08ac131                        setup WNS (ps)      hold WNS (ps)
====================================  ==================  ==================
tile gate into the placed view        -3,346              not read
gate timed as into a clock buffer     -977                -339 (FF)
insertion on the wire into the pin,   -758 (-1,078 on     -228 (FF)
port registers moved                  rst_n)
====================================  ==================  ==================

The last row has 7,402 setup and 4,150 hold endpoints failing, setup TNS
-1,811 ns. The worst paths are not the tree's:

* ``rst_n`` to ``u_reset.ref_close`` misses its 1 ns bound by 1,078 ps. The
  SDC gives ``rst_n`` an input delay at the mean clock arrival, and after
  the tree that delay is the whole insertion (1.3 ns), so no tree of this
  size can meet the bound.
* ``u_tile_11/cmd_ready`` runs through six placement buffers from the east
  end of the row into dispatch and on through 20 gates to
  ``u_dispatch.occupancy[140]`` (1.4 ns of data path).

Timing repair after the tree started at WNS -977 ps on 10,096 endpoints
and was stopped after 330 iterations (about 10 minutes) at -846 ps, TNS
-751.5 ns. It spent them on the ``rst_n`` path, which repair cannot mend.

Global route after the tree
---------------------------

The balanced tree, legalized without repair, was routed globally with
``scripts/top_global_route.tcl`` (three extra iterations)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             4907156       1720733           35.07%            10 /  2 / 72826
  M3             6130874       1328357           21.67%             2 /  9 / 2385
  M4             4667104       1654837           35.46%            11 /  2 / 145149
  M5             4774375       1011333           21.18%             2 /  7 / 3040
  M6             4516324       1761834           39.01%            10 /  1 / 120264
  M7             5808089        661781           11.39%             3 /  9 / 2862
  Total         30803922       8138875           26.42%            38 / 30 / 346526

Against the placement of b6dc880 before the tree (395,564) the regions
took 12% off. The overflow is still on the horizontal layers. By heat-map
cell (0.57 um), the excess lies in these regions:

==========================================  =================  ===============
region                                      overflowing cells  share of excess
==========================================  =================  ===============
SRAM band between and over the SRAMs        37,053             46.0%
tile row, over tiles and channels           32,446             41.1%
band beside the SRAM block                  10,167             9.8%
strip under the SRAM block                  4,693              2.6%
strip beside the SRAM block                 1,095              0.5%
==========================================  =================  ===============

The strip now carries its load. The SRAM band and the tile row do not, so
with this placement neither detailed routing nor timing closure is in
reach, and the flow stopped here. No detailed route, GDS or hand-off view
was made.

Not run or not checked
----------------------

* Repair after the tree was not run to its end, so no database of the
  committed CTS stage with repair exists from this placement.
* The global route was the three-iteration trial, not the flow's stage
  with its repair. Clock nets were routed as signals there.
* The tile's insertion (300 ps) is an estimate, and every figure that
  touches a tile rests on its placed view.
* Sign-off ran in full without a routed database, see the list of open
  items.
