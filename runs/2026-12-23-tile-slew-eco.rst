Tile slew on three select nets, and a routed repair that did not finish
=======================================================================

The routed tile of RTL commit 90420a7 (flow of commit 3064a85) misses the
Liberty's 320 ps transition limit on three select nets, and nothing else
in its sign-off run fails. This run found why the flow left them there and
tried a repair on the routed database. The repair placed its buffers but
its detailed route did not finish in the time we had, so the tile's
database, views and verdict are unchanged.

Cause
-----

All three nets are driven by buffers that repair added at placement. None
of them had a fanout limit to meet, because the SDC sets none, and the
flow repairs slew without a margin (``SLEW_MARGIN`` is unset):

==========  =================  =====  ========================  =========  ==========
net         driver             loads  spread of the loads (um)  wire cap   wire R
==========  =================  =====  ========================  =========  ==========
net4674     place4679 BUFx2    33     9.5 x 73.2                19.7 fF    6.6 kohm
net4676     place4681 BUFx3    40     22.3 x 69.1               26.0 fF    7.9 kohm
net4782     place4787 BUFx10   114    21.5 x 6.2                20.5 fF    9.7 kohm
==========  =================  =====  ========================  =========  ==========

The first two run from the control down the whole height of the tile
into the patch store, and ``place4678`` (BUFx2, 35 more loads) hangs on
the first. The third selects the patch store's capture registers. It is
short but has 114 loads and 53 to 71 fF of pin capacitance. With placement parasitics no pin of the tile is
over the limit. With the extracted wires (the flow's ``6_final.spef``,
equal to sign-off's) 61 pins are over at SS and 41 at FF::

  place4678/A    320.0  331.0  -11.0 (VIOLATED)     SS, net4674
  _76575_/A      320.0  338.8  -18.8 (VIOLATED)     FF, net4782

The worst setup path of the tile (+2.6 ps) passes through ``place4787``.
Its load ``_76582_`` (AND2x2) sees 327 ps at its input and takes
177.6 ps, so splitting that net also helps setup.

Repair on the routed tile
-------------------------

We wrote a repair stage that reads ``5_route.odb``, extracts it with the
platform's rules, reads the result for each corner, and runs
``repair_design -slew_margin 10``. It removes the fillers, locks every
existing cell while the new ones are legalized, destroys the wires of the
nets whose pins changed, and routes them with
``global_route -start_incremental`` and ``-end_incremental`` followed by
``detailed_route``. Repair found four nets (the three above and one more
within the 10% margin) and placed six buffers within 2.1 um of where it
put them::

  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
  max displacement            2.1 u
  delta HPWL                    0 %

An earlier trial at SS alone with a 5% margin inserted four buffers in the
three nets and, on placement estimates for the new nets, raised setup
from +2.6 to +17.4 ps, with hold at SS unchanged at +30.8 ps.

The detailed route read all 513,775 guides and worked through the whole
tile at the pace of a first route, not only the six changed nets::

  Completing 20% with 0 violations.
  elapsed time = 00:04:29, memory = 16337.05 (MB).
  Completing 50% with 697489 violations.
  elapsed time = 00:11:46, memory = 19635.46 (MB).

The first route of this tile took 2 h 22 min, so we stopped it there. The
stage was not committed.

Drivers in SLVT
---------------

A change that needs no routing was tried in a session of its own: the
three drivers swapped from LVT to SLVT, which keeps the footprint and the
pins. The two long nets then pass, and net4782 does not, because its
slew comes from the wire and not from the driver:

=========================  ==============  ==============
figure                     routed tile     SLVT drivers
=========================  ==============  ==============
worst slew, either corner  338.8 ps        336.0 ps
pins over 320 ps           71              41, all on net4782
setup WNS (both corners)   +2.6 ps         +13.8 ps
hold WNS (both corners)    +10.6 ps        +10.6 ps
=========================  ==============  ==============

The session loaded both corners, so each pin counts once with its worst
slew. Only splitting net4782 into two or more groups of loads closes the
item.

Views and scan
--------------

``make tile-abstract tile-scan`` ran again on the unchanged ``6_final``.
The slow Liberty gives clock-to-output of 362 to 417 ps on the outputs and
the fast one 215 to 242 ps (typical 268 to 306 ps), so each view was
written with its own corner. ``scripts/clock_tree_report.tcl`` on the
final database gave an insertion delay of 243.7 to 344.8 ps at SS and
135.4 to 194.8 ps at FF (rising edges). The scan shift passed on all four
chains (0 wrong bits of 2,146 to 2,147 each) and failed, as it must, on
the copy with chain 2 cut (1,069 wrong bits of 2,147).

Not done
--------

The slew item stays open with the figures above. The repair stage needs a
detailed route that keeps the existing wires, for example by routing only
the changed nets in a session of their own, or a full route of about
2.5 hours. The whole sign-off run was not repeated, because the database
did not change, and its last verdict (``SIGNOFF OPEN``, open on electrical)
stands.
