Repairs: a hang after a skip, a wrong SAD after an abort, the CU's threshold, and the top's checks
===================================================================================================

This session started from an empty build folder. Three RTL faults were
mended, each with a bench case that fails before the mend and passes after
it. The tile was laid out again from its sources and signed off, and the
top was laid out again from synthesis up to the stage named below. The
legaliser's bound, the floorplan check, the crossing entry and the
hand-off constraints were put right.

Faults and their cases
----------------------

==========================  ====================================  ==========================================
fault                       mend                                  case, and what it gives before the mend
==========================  ====================================  ==========================================
a start issued in the       ``msd_cost``: a flag from the         ``skip_flush`` in the top bench's ``regs``
cycle of a skip's flush     flush to ``cu_end`` keeps starts      run: watchdog after 99 of 240 decisions
set its tag active again,   from changing tag state (dfe6369)     on the cost unit of cc0a688
so a later CU hung
after an abort emptied the  ``msd_patch_store``: a slot takes     ``abort_slot`` (two filter lanes, row
younger capture slot, the   rows only while incomplete, and the   latency 7): C's SAD 77 against 0;
next request took the       shifter serves that slot (dfe6369)    ``abort_sweep``: 17 wrong SADs at two
older slot's sequence bit                                         lanes and one at three, on cc0a688
and its offset
a register access in the    ``msd_regs``: the CU's QP reads the   ``skip_flush``: four B CUs lose their skip
cycle after the QP changed  table through a port of its own       bit and SKIP_COUNT is 4 short, on the
gave the CU the previous    (236fe20)                             ``msd_regs`` of e4235eb
QP's threshold
==========================  ====================================  ==========================================

The third fault came to light while the interface's register timing was
being checked. A directed run of 481 CUs, alternating QP 10 (THRESHOLD
4095) and QP 40 (THRESHOLD 0) with one register access swept over every
cycle around each start, loaded the wrong threshold in exactly the 13 CUs
whose start came in the cycle after their header was taken with an access
in that cycle, and gave 0 wrong after the mend. That run was a scratch
driver and is not kept; ``skip_flush`` keeps the fault in the bench. Its B
CUs sit on QPs that are never written (thresholds 176 to 268) and its A CUs
on QPs written to 1 to 12, so a B that takes its A's entry loses its skip.

``skip_flush`` replaces ``b2b_8x8`` in the ``regs`` run, which reads and
writes registers while CUs run, because the bench holds at most twelve
runs; ``b2b_8x8`` keeps its own run. The tile cases run through a fetch
model of fixed row latency in ``tb/tile/msd_tile_tb.sv``: ``abort_sweep``
at the shipped three lanes in the tile's sign-off bench, and
``abort_slot`` and ``abort_sweep`` at two lanes in ``make
tile-lanes-bench``, which CI runs. The two-lane build is not a sign-off
bench, because sign-off's mutant runs simulate the tile as Yosys
elaborates it, with no parameter to set (a first attempt stopped the
mutant build with ``PINNOTFOUND``). A plan run fails if no request met the
hazard, that is, took the sequence bit of a complete, held patch right
after an abort.

Flow and checks
---------------

The legaliser reads ``-max_displacement`` in microns. The bound that the
flow had set as ``{2000 100}``, meant as sites and rows, was 2,000 um by
100 um. Set to what was meant, 108 um along a row and 27 um across, the
top's placement failed to legalise on 185 repair buffers (``DPL-0036``,
the first ``u_ref_fetch.pin_wdata_q[11]`` and the ``wire`` and
``load_slew`` buffers of the SRAM write data), which repair leaves over the
SRAMs and tiles, up to 56 um from a free row. The bound is now the die's
width along a row and 100 um across (``MSD_MAX_DISPLACEMENT``, shared by
placement and the tree step), which legalises as before.

``scripts/check_floorplan.tcl`` now checks the SRAM band as the plan has
it (three facing reference pairs with 30 um pin channels, the source banks
either side of the 200 um control area, three more pairs) and no longer
counts macros as flops. ``make signoff`` runs it on the placed top, and
once on top settings with a wrong routing layer and halo, which it must
reject.

The hand-off views take each mode's constraints as sign-off reads them,
written out on the final layout (``scripts/handoff_sdc.tcl``), in place of
the flow's ``6_final.sdc``.

The tile
--------

The tile was built from its sources at dfe6369 with the flow of the
previous sign-off (placement and tree on four threads, routing on eight).
Its detailed route went from 19,245 violations to 1 in 33 passes (1 h 44
min, 18.5 GB), the one left an M3 spacing violation against VSS at (4.95,
102.58) um beside a supply via stack, which the supply via stage removed
(checked clean after it, and failing on the database before it, as the
stage requires).

The routed ECO's swap repair then stopped with a segmentation fault inside
``repair_timing`` (``VTSwapSpeedMove`` calling ``swapMaster``, then the
global router's ``addDirtyNet``), on the one endpoint under the 10 ps
margin (``u_patch.capture_q[1882]/D`` at 8.7 ps). A plain ``swapMaster``
in the same database ran, so the stage now makes its swaps itself
(``flow/eco/routed.tcl``): one swap took the endpoint to 17.6 ps, and the
extraction after it reads setup +10.4 ps and hold +9.9 ps.

Its whole sign-off run (``signoff run signoff/msd_tile.toml --record``,
four threads, 30 minutes) reads SIGNOFF OPEN, 25 groups passing and
electrical open:

==========================  ===================  ===================
figure                      61c7e41 (PASS)       dfe6369 (OPEN)
==========================  ===================  ===================
setup at SS                 +34.9 ps             +10.4 ps
hold at FF                  +7.1 ps              +9.9 ps
port skew                   19.9 ps              25.1 ps
IR drop                     0.064%               0.059%
power on the workload       7.33 mW              7.38 mW
placed cells                59,563               60,164
slew over 320 ps at SS      none                 57 pins
==========================  ===================  ===================

Every pin over the slew limit (57 at SS, 61 at TT, 70 at FF, worst 353.7
ps at SS and 381.1 ps at FF on ``_77303_/A1``) is a load of one net,
``net3829``, with 129 pins, driven by the ``BUFx10`` that repair placed
for the wire estimate. A stage that swapped each such driver for the
strongest buffer of its Vt (it found that one and the input buffer
``input484`` on ``net483`` at the 10% slew margin) legalised both with a
largest move of 7.5 um. Its incremental detailed route, after
``global_route -start_incremental`` and ``-end_incremental`` around the
swaps, went over the whole tile rather than the four nets whose wires it
had removed, and read 726,449 violations at 40% of its first pass with 19
GB in use beside the top's route, so it was stopped. The stage is not
kept, and the tile stands as routed, with the miss in
``signoff/pending``.

``runs/signoff.csv`` holds this run's figures (``--record``).

The top's placement
-------------------

The top was synthesised from the RTL of dfe6369 (the cost unit's and the
patch store's mends; the ``msd_regs`` mend came later and is not in this
layout) and placed with the flow of f80256b, four threads, against tile
views written from the tile's tree stage (``TILE_VIEWS_FROM=4_cts``), so
that it could start before the tile was routed. Placement reads setup
-0.9 ps (one endpoint, ``u_ref_fetch.g_tile[*].row_q`` to
``u_ref_fetch.addr_q``). Its legalisation took 15 minutes and moved a cell
118.8 um at most, more than the 108 um that the first bound allowed.

``scripts/check_floorplan.tcl`` passes on this placement (12,957 flops,
12,946 of them scan flops, the eleven others first synchroniser stages),
rejects the faulty top settings (``MAX_ROUTING_LAYER is M8``, 26 macros
with a halo under 5 um) and the faulty band (``gap of 210.14 um between
u_src_bank_0.u_ram and u_src_bank_1.u_ram, not 200 um``, reference bank 0
``R0, not MY``). The crossing check on this placement, with names made
unique as the final step does, passes 9 of 9. The scan chain record gives
chains of 14,498 and 14,499 flops (``doc/integration.rst``).

The top's tree and global route
-------------------------------

Timing below is from a report script (worst slack, failing endpoints
grouped by start and end bus) run through the flow's ``make run`` on each
stage's database, not kept in the repository. After the tree it uses
placement parasitics, at global route the route's own.

==============================  ==========================  ==========================
                                previous top (73fd977's     this top (dfe6369's RTL,
                                RTL, b32b6df's flow)        f80256b's flow)
==============================  ==========================  ==========================
tile views                      routed tile                 tile after its tree
tree step                       63 min                      47 min
hold buffers of the tree step   1,214                       4,538
port registers from the mean    80.8 ps SS, 62.0 ps FF      31.4 ps SS, 15.3 ps FF
after the tree, setup           -178.5 ps                   -87.8 ps
after the tree, hold            -111.3 ps                   -126.0 ps
global route overflow           1,054                       767
M2, M4, M6                      107, 171, 767               115, 148, 496
wire                            5.34 M um                   5.36 M um
global route, setup             -466.1 ps                   -440.9 ps
global route, TNS               -80.8 ns                    -99.5 ns
global route, hold              -118.7 ps                   -127.8 ps
==============================  ==========================  ==========================

After the tree the worst setup paths are the decision output's head
pointer into its data register (-87.8 ps, 13 endpoints), the lane taps'
swap register into tile 9 (-40.0 ps) and tile 11's ``busy`` into its gate
enable (-30.7 ps). The hold repair ran its 10,040 iterations and stopped
(``RSZ-0064``) on the scan paths between THRESHOLD entries
(``u_regs.g_threshold[18].entry_q[3]/SI`` at -124.6 ps), whose flops sit
behind a clock gate each; the source data inputs miss hold by up to 104.4
ps (77 endpoints).

On the global route the lanes into tile 3 lead again (-440.9 ps on
``lane_a_data``, 120 endpoints, -436.8 ps on ``lane_b_data``), then the
lanes into tile 4 (-314.7 ps), into tile 8 (-266.4 ps), the command bus
into tile 8 (-257.8 ps) and tile 11's ``cmd_ready`` into the dispatch
(-229.3 ps). The overflow is a quarter lower than on the previous top, and
nearly all of it is still on the horizontal layers.

The top's detailed route
------------------------

Detailed routing of this top on twelve threads (2 h 13 min, peak 22.9
GB):

====  ===========  ==========
pass  violations   time
====  ===========  ==========
0     90,965       37 min
1     49,538       38 min
2     51,624       24 min
3     12,642       18 min
4     4,443        16 min
====  ===========  ==========

The counts run about a tenth under the previous top's (111,506, 53,044
and 53,488), pass 2 again gained nothing, and pass 3 fell to 12,642, as
the chain top's did (11,603). After pass 4, its last, 4,443 violations
remain, and the route wrote ``5_2_route.odb``. The flow's ``finish``
target then began again from synthesis, because the tile's views had been
rewritten from the routed tile since the top's floorplan, and it was
stopped at the floorplan with the placed, tree and routed databases
intact. So this top has a routed database with 4,443 router violations
but no final report, GDS, views or sign-off run, and its scan shift
(``make top-scan``) has not run.

Hand-off constraints
--------------------

``make tile-views`` wrote ``msd_tile.func.sdc`` (``scan_en`` held at 0,
the port budgets against ``u_wpred.first_q[174]/CLK``, none of the flow's
multicycle paths) and ``msd_tile.shift.sdc`` (``scan_en`` at 1, the 10 ns
shift clock) from the tile of dfe6369. The top's were not written, since
it has no final database.

Not run
-------

* The top's final stages, views, scan shift, flat timing and sign-off
  groups, and the own checks on final databases.
* The tile's electrical miss has no working ECO (above).
* The ``msd_regs`` mend (236fe20) is in no layout yet; its RTL differs
  from dfe6369's only in the threshold table's read ports.

Next
----

* The tile's slew: repair for the routed wire (a fan-out bound or a larger
  slew margin for the nets that repair buffers) or an ECO whose route
  touches only the changed nets.
* The top's horizontal layers at the fetch region's ends, which still
  carry nearly all of the overflow and stretch the lanes into tiles 3 and
  4, and the hold repair on the scan paths between THRESHOLD entries.
* The top from synthesis with the ``msd_regs`` mend, routed to its five
  passes, then final, views, scan shift and sign-off.
