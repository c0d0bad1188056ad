Top scan chains
===============

The top's flops are swapped for their scan twins right after the floorplan
(``flow/msd_top/scan_swap.tcl``) and stitched into eight chains on the west
edge once global placement has placed them (``flow/msd_top/scan_chains.tcl``).
Each chain also runs through six of the tiles' 48 chains. The first four
runs used the RTL and placement settings of commit 691bbc0, the last one
those of 816ad4c (45 um strip, placement by wirelength). All took the
tile's views, netlist and chain record from the tile's own build (8,587
scan flops in chains of 2,146, 2,147, 2,147 and 2,147).

Flops out of the chains
-----------------------

The top has no flop with an asynchronous reset. The synchronisers' first
stages stay plain ``DFFHQNx1`` flops outside the chains, because each must
feed its second stage and nothing else. The flow finds them by structure:
a flop whose D comes, through buffers and inverters only, from ``rst_n``,
``reg_rst_n`` or a flop on the other clock. It finds eleven, which are the
five ``msd_sync`` first stages and the six port stages of ``msd_reset``::

  Scan: first stage u_reg_port.u_ack_sync.stage_q$_DFF_P_
  Scan: first stage u_reset.cand_close$_DFF_P_
  ...
  Scan: 9391 flops replaced, 171 clock gates on scan_en
  Scan: 11 flops kept out of the chains

Chain count and length
----------------------

A tile's chain can't be split, so the 48 tile chains must share out evenly
for the chains to balance. That allows 1, 2, 3, 4, 6 or 8 chains, and the
port has eight bits, so we use eight. Each chain takes the same tile chain
of every second tile (chains 0 to 3 the even tiles, 4 to 7 the odd ones),
six tile chains in all, and then as many of the top's own flops as bring
it to one eighth of the total.

==================================  =========
scan flops in the twelve tiles      103,044
scan flops in the top               9,391
all scan flops                      112,435
per chain (112,435 / 8)             14,054.4
tile flops per chain                12,876 or 12,882
top flops per chain                 1,172 to 1,178
==================================  =========

Every chain is 14,054 or 14,055 flops long, so a full load and unload
takes 14,055 shift cycles, 140.6 us at 100 MHz. ``SDFHx1`` has only
``QN``, so a chain hands out its data inverted when it holds an odd number
of flops (chains 2, 5 and 7).

A chain leaves its ``scan_in`` pin eastwards through its six tiles, entering
each tile on its north edge, and comes back west to its ``scan_out`` pin
through a band of the top's flops. The bands are cut along y in equal
counts, and each band is walked west in columns, down one column and up
the next.

Lockup latches
--------------

The 65 scan flops on ``reg_clk`` sit in one chain (chain 4 in the last
run), between two ``DLLx1_ASAP7_75t_L`` lockup latches, ``scan_lockup_4_0``
and ``scan_lockup_4_1``. Each latch takes the clock of the flop before it
and is open while that clock is low, so the flop after it takes the bit
half a shift cycle after it was launched. This holds as long as the tester
pulses ``clk`` and ``reg_clk`` together in shift and their trees differ by
less than half a cycle. The integration notes must state that both shift
clocks come from one edge.

The links from a tile's last flop to the first top flop of its band need
no latch. Both ends are on ``clk``, and the top's tree clocks each tile's
gate early by the tile's own insertion delay, so tile and top flops sit on
one balanced tree and the flow repairs hold on these links like any other.
No top flop feeds a tile's chain. Only the ``scan_in`` pins do.

Where the chains are stitched
-----------------------------

The first two runs stitched the chains in ``POST_GLOBAL_PLACE_SKIP_IO_TCL``,
as the tile does. The chains were short on that placement, but global
placement then starts again from the centre of the core
(``-force_center_initial_place``), so the final places have little to do
with the order. Stitching after global placement, in
``POST_GLOBAL_PLACE_TCL``, fixed that. The table gives the sum of the
Manhattan distances between consecutive elements of all eight chains:

==============================================  ===========  ============
stitched on, walk                               all chains   longest link
==============================================  ===========  ============
placement without pins, sorted by x             131 mm       827 um
placement without pins, columns as wide as      288 mm       1,268 um
the band is high
global placement, the same columns              56.5 mm      507 um
global placement, the same columns, 816ad4c     87.3 mm      772 um
==============================================  ===========  ============

In the last run the south band (chain 0) stood 134 um high over 1,272 um,
and its columns of the same width zigzagged across it for 28 mm. The walk
now sets the column width to the square root of three times the band's
length times its height over its flop count, which makes the walk through
that band 7.5 mm and all eight bands 21.3 mm in place of 68.5 mm, on the
same placement. That is an estimate from the placed positions and has not
been through a flow run. On a trial stitch of the 691bbc0 placement it gave
45.0 mm in place of 59.2 mm.

Timing at placement
-------------------

Slack at the slow corner with placement parasitics and ideal clocks, read
in the functional view (``scan_en`` low, ``scan_in`` cut), so the figures
compare with sign-off's functional mode:

==============================  ==========  =============  =========
run                             WNS (ps)    TNS (ns)       cells
==============================  ==========  =============  =========
no scan                         -1,518.5    -1,728.1       123,343
scan, stitched without pins,    -224.0      -40.0          99,982
sorted by x
scan, stitched without pins,    -1,065.9    -1,883.4       129,903
in columns
scan, stitched after global     -2,580.0    -5,245.1       159,844
placement
scan, 816ad4c, after the        -506.3      -97.3          114,118
resize step
==============================  ==========  =============  =========

The runs at 691bbc0 differ by far more than scan can explain.
Timing-driven global placement gave a different result each time (the
no-scan run needed 25,364 repair buffers in the resize step, the first
scan run none), and the worst path of the third scan run is the reference
fetch from tile 8's requester to the bank address, through 17 wire
buffers. The cost of scan itself shows on one placement. Putting the plain
flops back on each scan run's placed database and timing it again gave:

==============================  =======================  =======================
run                             scan flops, WNS / TNS    plain flops, WNS / TNS
==============================  =======================  =======================
sorted by x                     -224.0 / -40.0           -208.4 / -33.3
in columns                      -1,065.9 / -1,883.4      -1,044.4 / -1,834.5
after global placement          -2,580.0 / -5,245.1      -2,557.3 / -5,128.5
816ad4c, after the resize       -506.3 / -97.3           -501.2 / -84.5
step
==============================  =======================  =======================

So the scan twins and their chain loads cost 5 to 23 ps on the worst path
and 2 to 17% of the total negative slack. The 816ad4c figures are from the
resize step, because the setup repair on the legal placement that follows
it chased the ``scan_en`` paths described below and its figures were not
read in the functional view.

The flow's own report reads worse, because it times paths that sign-off
never sees. With ``MSD_SCAN_FREE`` the functional constraints give
``scan_en`` a 2.0 ns input delay against ``clk``, and the 1.0 ns bound
between the two clocks then applies to ``scan_en`` into the 65 register
clock flops (-1,672 ps in the first run, -1,486 ps in the third). In the
816ad4c run the setup repair after detailed placement started at -1,408 ps
on ``u_reg_port.reg_rdata[2]/SE`` and stayed at -1,236 ps on it, so those
paths must be cut from the register clock in the flow's constraints. The cut
from the scan inputs is set only when the constraints are read with scan
flops in the design, so ``scan_swap.tcl`` reads them again after the swap.
Before that, ``scan_in`` into the tiles read -1,303 ps.

Shift simulation
----------------

``tb/scan/top_scan_shift.py`` simulates the top's netlist with the twelve
tiles as their own netlists (the tile's routed ``6_final.v``), with
Verilator, and shifts two chain lengths of random bits through all eight
chains at once. Both shift clocks come from one tester edge. Each bit is
checked at ``scan_out`` against the bit that went in one chain length
earlier, inverted for chains of odd length. The script first checks that
the netlists hold exactly the scan flops that the chain records list. With
``scan_en`` held high Verilator keeps only the shift paths, so a run takes
about 5 minutes, nearly all of it compiling. On the 816ad4c netlist after
the resize step::

  9391 top scan flops, 12 tiles of 4 chains and 8587 scan flops
  chain 0: 14054 flops, 14056 bits checked, 0 wrong
  ...
  chain 7: 14055 flops, 14055 bits checked, 0 wrong
  SCAN SHIFT PASS

With ``--cut 5`` the scan input of the middle top flop of chain 5 is tied
low in a copy of the netlist, and the run fails as it must::

  chain 5 cut at u_vec_derive.top[5]$_DFF_P_
  chain 5: 14055 flops, 14055 bits checked, 7023 wrong
  SCAN SHIFT FAIL

The placed netlist of the third run at 691bbc0 gave the same pass, and
7,023 bits wrong in chain 5 when cut. ``make top-scan`` runs both on
``6_final.v``.

Sign-off before routing
-----------------------

``signoff run signoff/msd_top.toml --early`` on the stitched, placed
database of the third run passes its shift mode and fails the functional
mode twice:

* ``constrained``: the scan ports have no input or output delay in the
  functional constraints, which set them only in the flow.
* ``exceptions``: the cuts from ``scan_in`` and to ``scan_out`` match no
  path, because without a delay on the ports there is no path to cut.

A copy of the functional constraints with both scan ports given the
tester's 2.0 ns and only the outputs cut (and, in the flow, the scan ports
on ten cycles and ``scan_en`` cut from the register clock), together with
the functional entry for ``scan_*`` now in ``signoff/msd_top.toml``, passed
every early check (SIGNOFF PARTIAL). That copy is not committed here. The
early run on the synthesized netlist, as CI runs it, still passes.

Not checked
-----------

No clock tree was built, so hold on the chain links and across the lockup
latches was not timed with a real tree, and the shift mode was timed only
by the early checks. ``crossings`` was run on the placed database of the
first scan run with a trial configuration. It says that its shift mode
"only shifts scan chains, and was not searched", so the lockup entry is
taken on its reason. Its functional failures (the register handshake's
held words, logic behind the reset port stages, and the synchroniser entry
naming the first stages instead of their sources) were the same on the
placement without scan. The simulation has no delays, so it shows
connections and parity, not timing. The floorplan check
(``scripts/check_floorplan.tcl``) was not run on the top. It would report
the six port stages of ``msd_reset`` as flops left out of scan, because it
knows first stages only by the name ``*sync*stage_q*``.
