Top scan chains
===============

The top's flops are swapped for their scan twins right after the floorplan
(``flow/msd_top/scan_swap.tcl``) and stitched into eight chains on the west
edge once global placement has placed them (``flow/msd_top/scan_chains.tcl``).
Each chain also runs through six of the tiles' 48 chains. The first four
runs used the RTL and placement settings of commit 691bbc0, the fifth
those of 816ad4c (45 um strip, placement by wirelength), and the last one
the branch merged with main at f9b6eba (section on the merged branch). All
took the
tile's views, netlist and chain record from the tile's own build (8,587
scan flops in chains of 2,146, 2,147, 2,147 and 2,147).

Flops out of the chains
-----------------------

The top has no flop with an asynchronous reset. The synchronisers' first
stages stay plain ``DFFHQNx1`` flops outside the chains, because each must
feed its second stage and nothing else. The flow finds them by structure:
a flop whose D comes, through buffers and inverters only, from ``rst_n``,
``reg_rst_n`` or a flop on the other clock. It finds eleven, which are the
five ``msd_sync`` first stages and the six port stages of ``msd_reset``.
The port stages were plain flops in ``msd_reset`` at first and took the
names of its outputs (``u_reset.cand_close``). They now sit in
``msd_sync_stage`` wrappers, so every first stage carries a synchroniser's
stage name, which the floorplan check relies on::

  Scan: first stage u_reg_port.u_ack_sync.stage_q$_DFF_P_
  Scan: first stage u_reset.u_cand_sync.stage_q$_DFF_P_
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

Functional constraints
----------------------

``signoff run signoff/msd_top.toml --early`` on the stitched, placed
database of the third run passed its shift mode and failed the functional
mode twice::

  fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
  fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
  fail paths: 2 of 20 exceptions match no path in any mode: set_false_path at
    constraints/msd_top.func.sdc:76, set_false_path at constraints/msd_top.func.sdc:77

The scan ports had delays only in the flow's reading (``MSD_SCAN_FREE``),
so in sign-off's reading there was no path for the two cuts to match. In
the flow's reading ``scan_en`` had a 2.0 ns input delay against ``clk``, and
the 1 ns bound between the clocks then applied to ``scan_en`` into the 65
scan flops on ``reg_clk``. The setup repair after detailed placement started
at -1,408 ps on ``u_reg_port.reg_rdata[2]/SE`` and never left it.

The functional constraints now give ``scan_in`` and ``scan_out`` the
tester's 2.0 ns in both readings. Sign-off's reading holds ``scan_en`` low
and cuts the paths from ``scan_in``, which reach only the tiles' scan
inputs (the tile's view keeps their check because it is written with
``scan_en`` free), and to ``scan_out``, which carries a functional flop that
nothing outside reads. The flow's reading puts ``scan_en``, ``scan_in`` and
``scan_out`` on ten core cycles, the 100 MHz shift cycle, and gives
``scan_en`` into the register clock a ``set_max_delay`` of 10 ns that wins
over the 1 ns crossing bound. The hold side of that path stays cut with the
crossing. The cuts no longer depend on scan flops being in the design, so
``scan_swap.tcl`` no longer reads the constraints a second time.

================================  ==================  ==================
early run                         before              after
================================  ==================  ==================
816ad4c placement, stitched       FAIL: constrained,  PARTIAL, 5 of 5
                                  exceptions
merged branch, placed             not run             PARTIAL, 5 of 5
================================  ==================  ==================

On the merged branch the run gave ``constrained`` 19 of 19,
``exceptions`` 3 of 3 and ``sdc`` 21 of 21, with 53,078 timed endpoints
and 20 exceptions, on ``3_place.odb`` as on the database of the resize
step. The early run on the synthesized netlist, as CI runs it, was not repeated with
these constraints.

On the merged branch
--------------------

The branch was merged with main at f9b6eba without conflicts. Main's
placement scripts run as before: buffers are removed ahead of global
placement, the chains are stitched after it (``POST_GLOBAL_PLACE_TCL``),
and the regions are dissolved after the repair that follows detailed
placement. The two lockup latches now join the placement group of the flop
beside them, so that legalization does not move them out of its region.
The top took the tile's views, routed netlist and chain record from main's
build.

The flow ran with four threads from synthesis. The swap replaced 9,391
flops and kept the eleven first stages out, and the chains came out as
before, 14,054 or 14,055 flops long, with the register clock's flops and
their lockup latches in chain 6. Legalization lengthened the wires by 18%
(HPWL 3,139 mm to 3,709 mm).

======================================  ==========  ==========
placement, slow corner                  WNS (ps)    TNS (ns)
======================================  ==========  ==========
main p9, 816ad4c, no scan,              -7.5        -0.071
flow's reading, after repair
816ad4c with scan, flow's reading,      -1,408.2    -409.0
before repair
merged branch, flow's reading,          -360.0      -398.4
before repair
merged branch, placed, after repair,    -205.3      -134.9
both readings
merged branch, sign-off's reading       -151.8      -58.4
(functional), resize step
======================================  ==========  ==========

The repair after detailed placement took 21 minutes and ended at -205.3
ps on a trunk lane into tile 0 (``u_tile_0/lane_a_data``), not on
``scan_en``. Both readings give the same placed setup figures, because the
worst paths are functional. Hold in sign-off's reading on the placed top is
+12.3 ps at SS and +0.6 ps at FF. The resize step inserted 61,146 buffers in 3,679
nets, against 28,886 in main's build, as the earlier scan runs did (61,413).
Only 269 of them drive ``scan_en``, and the cause of the rest was not found.
These runs miss main's placement by far more than the 5 to 23 ps that scan
cost on one placement, so the placed top with scan is not yet comparable.

The shift simulation ran on the netlist written from ``3_place.odb``
(and before that from the resize step, with the same result) and passed::

  9391 top scan flops, 12 tiles of 4 chains and 8587 scan flops
  chain 0: 14054 flops, 14056 bits checked, 0 wrong
  ...
  chain 7: 14055 flops, 14055 bits checked, 0 wrong
  SCAN SHIFT PASS

With ``--cut 5`` it failed as it must::

  chain 5 cut at u_vec_derive.setup_valid[1]$_SDFF_PP0_
  chain 5: 14055 flops, 14055 bits checked, 7023 wrong
  SCAN SHIFT FAIL

The benches (``--only lock,design,bench``) pass with the wrapped port
stages, 16 of 16 runs, with the same figures as before
(``bench_cycles`` 12,057, ``subblocks_per_kcycle`` 655).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` on the placed top no longer lists the port
stages. It still fails 8 times, for reasons outside scan:

* ``26 flops are not scan flops, for example u_ref_bank_0.u_ram``: the 14
  SRAMs and 12 tiles, whose masters are sequential, are counted as flops.
* ``pin channel of 30.37 um between u_ref_bank_0.u_ram and
  u_ref_bank_1.u_ram, not 12 um``, and the same for the other pairs: the
  plan now sets 30 um, and the source banks stand 200 um apart with the
  control area between them.
* On the floorplan alone, before placement, it also reports 48 cells
  (``u_tile_0_231`` and others) inside the tiles' keep-outs. The placed top
  has none.

Before the wrapper the flop count read 32, the six port stages included.

Not checked
-----------

No clock tree was built, so hold on the chain
links and across the lockup latches was not timed with a real tree, and
the shift mode was timed only by the early checks. ``crossings`` was run on
the placed database of the first scan run with a trial configuration. It
says that its shift mode "only shifts scan chains, and was not searched",
so the lockup entry is taken on its reason. Its functional failures (the
register handshake's held words, logic behind the reset port stages, and
the synchroniser entry naming the first stages instead of their sources)
were the same on the placement without scan. The simulation has no
delays, so it shows connections and parity, not timing. The tile's routed
netlist and its chain record come from main's build, and the shift
simulation's own check found the same 8,587 scan flops in both.

After the merge
---------------

The clean-checkout run of the early checks reads the synthesized netlist,
where the chains are not yet stitched, and there the two scan port cuts
matched no path (exceptions 2 of 3). They are now set only once a scan
flop exists, and the early run on ``1_2_yosys.v`` passes 3 of 3.

The placed top with scan had 64,050 repair buffers against 29,530 without,
about 4,280 of them behind each trunk lane's launch registers against
1,680. Its resize step sized 1,036 cells against 3,151, because the top's
flow barred ``SDF*`` after synthesis as well, so the scan flops that launch
the trunk could not be sized. From commit 9ce75bb the top's stages after
synthesis may size them, as the tile's do. A resize step with that setting
had not finished when this record was written.
