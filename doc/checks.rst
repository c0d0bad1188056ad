Own target checks
=================

The sign-off command leaves a few targets of the specification unmeasured:
the tile utilization, the SLVT share, the share of clock-gated flops, the
idle and partial-load power, the abort latency, and the four-state run of the
netlists after reset. Each of them has a short script under
``scripts/checks/`` that reads the design's databases, netlists or bench
output, prints its figure and exits non-zero when the bar is missed or when
an input is missing or cannot be read. Each one also has a case under
``tests/cases/checks/`` that it must reject.

``make own-checks`` runs every check and every must-fail case. Each check has
its own target as well.

==========================  ==============================================  ================================
target                      what it measures                                bar
==========================  ==============================================  ================================
``check-utilization``       standard-cell area of the tile over its core    57 to 63% placed, 65 to 75%
                            area, fillers and decaps left out                routed
``check-slvt``              SLVT cells over all standard cells, tile cells  at most 35%
                            counted once for every tile instance
``check-clock-gating``      flops whose clock pin is reached from a clock   at least 92%
                            gate through buffers and inverters only
``check-power``             standard-cell power of the ``idle`` and         idle at most 15%, partial at
                            ``partial`` runs against the ``workload`` run,  most 50% of full load, no lane
                            and the lane registers of tiles 4 to 11 in the  register bit toggling
                            ``partial`` run
``check-abort-latency``     cycles from a cost passing the best to every    at most 7 cycles, at least one
                            tile holding that candidate's abort             abort measured
``check-fourstate``         ``ref_ready``, ``src_ready``, ``cand_ready``,   0 or 1 on every clock edge
                            ``dec_valid`` and ``reg_ack`` in a four-state
                            run of the synthesized netlists
==========================  ==============================================  ================================

The checks read the placed databases (``3_place.odb``) and the synthesized
netlists by default. ``CHECK_TILE_ODB``, ``CHECK_TOP_ODB``,
``CHECK_TILE_SYNTH``, ``CHECK_TOP_SYNTH``, ``CHECK_TILE_SPEF`` and
``CHECK_TOP_SPEF`` point them at other ones, and ``CHECK_STAGE=final``
selects the routed utilization bar. For example::

    make check-utilization CHECK_STAGE=final CHECK_TILE_ODB=build/flow/results/asap7/msd_tile/base/6_final.odb

Utilization
-----------

The specification sets 60% as the placed utilization of the tile and expects
clock tree, hold buffers and repair to add 8 to 24% of cell area, which puts
the routed tile between 65% and 75%. It gives no tolerance for the placed
figure, so we hold it to 57 to 63%. The flow replaces the flops with scan
flops after placement, so until then every ``DFFHQNx`` counts with the area
of its ``SDFHx`` twin. The check prints the plain figure as well.

SLVT share and clock gating
---------------------------

Both read the Verilog netlists that ``check-netlists`` writes from the
databases, so the instance names are the databases' own. The SLVT share
counts standard cells by their threshold suffix (``_SL``, ``_L``, ``_R``) and
leaves out taps, fillers, decaps and macros. For clock gating, every flop's
clock net is followed back through buffers and inverters, classed from the
kit's Liberty, to a clock gate, an input pin or other logic. A tile whose
``clk`` pin comes from a gate in the top counts with all its flops gated,
and otherwise only with the flops behind its own unit gates.

Power
-----

Activity comes from the RTL testbench, built with ``tb/power/`` and
``tb/latency/`` bound in. Each of the ``idle``, ``partial`` and ``workload``
runs goes twice. The first pass finds the window, and the second writes a
SAIF of that window and ends the run at its end.

=============  ===========================================================
run            window
=============  ===========================================================
``idle``       ``idle_start_ns`` to ``idle_end_ns`` as the bench prints them
``partial``    first accepted beat on any input port to the last accepted
               decision
``workload``   the same, so reference and source loads are included
=============  ===========================================================

The flops of each netlist are annotated by their register names, the clock
gate outputs by the gates' own outputs in the bench, the input ports by the
ports, and the SRAM and tile outputs in the top by their pins. The remaining
nets take propagated activity. Each tile instance is annotated from its own
scope (``u_tile_0`` to ``u_tile_11``), and the total is the top's standard
cells plus the twelve tiles. Power is at the typical corner, with parasitics
estimated from placement unless a SPEF is given, and SRAMs and tiles as
macros left out.

No clock is defined in the power session. A defined clock gives every pin
behind a clock gate the full clock rate in OpenSTA, so the gated clocks and
the tile clock pins take their toggle rates from the bench instead. The
absolute figures are therefore estimates, and only the ratios are judged.

Cells that the flow adds after synthesis (clock tree, hold and repair
buffers) are not in the bench, and they take the activity propagated from
the pins that drive them. Tie cells are the exception. OpenSTA treats an
output without fanin like an input port and gives it the default input
activity, 1e11 transitions a second, although a tie net never moves. So the
script holds the output of every cell that has no inputs and a constant
function (``TIEHIx1``, ``TIELOx1``) at its constant. Once the first activity
file is read, every cell output must take its activity from the bench or by
propagation, and any other origin fails the check with the pins it found.

This matters more than the number of ties suggests. In the placed top of
RTL 5722360 the 282 ties drive SRAM and tile inputs over a median of 11 fF of
wire (up to 32 fF), against 0.7 fF in the placed top of RTL 08ac131, where
they sat next to their loads. With the default activity they read as 88.8 mW
in every run, 91% of the idle figure, against 4.3 mW before. They are why
idle read 32.4% of full load instead of 4.5%.

A bit that is 1 when the dump starts is counted as one toggle in Verilator's
SAIF. The scripts drop that toggle for a bit that stays high through the
whole window.

The ``partial`` case runs 8x8 CUs only, which use tiles 0 to 3. Tiles 4 to
11 must take no command, and no lane register of their patch store
(``u_patch.lane_*``) may toggle in the window.

Abort latency
-------------

``tb/latency/msd_abort_monitor.sv`` is bound into ``msd_top``. It keeps its
own running cost per tag from the SADs at the tile outputs, so the count
starts in the cycle in which a tile registers the SAD that takes a cost past
the best, or in which a lower best is registered while a cost is already
above it. It ends in the cycle in which every tile's aborted flag for that tag
is set. A candidate that passes the best and then retires, or is never
aborted, is an error. The check runs every bench run of ``designs/msd_top.json``
and takes the maximum.

Four-state run
--------------

Cell models are built at run time from the kit's Liberty with Yosys. The
clock gate has no function there, so ``tb/fourstate/ICGx1_ASAP7_75t_R.v``
models it, and ``tb/fakeram_256x128.sv`` models the SRAMs. The testbench
holds both resets for 24 ``clk`` cycles with every input idle, releases them
and runs 400 idle cycles. A reset closes its ports at the second edge of
their clock, so the core outputs are checked from the fourth ``clk`` edge
and ``reg_ack`` from the third ``reg_clk`` edge on.

Metal spacing at every edge
---------------------------

The kit states its M2 and M3 spacing in two sources. The flow's KLayout
deck, which the sign-off command runs, has S.1 (18 nm between edges over
36 nm), S.2 (25 nm where one edge is over 36 nm), S.3 (27 nm between edges
of 24 to 36 nm), S.4-5 (31 nm between two edges of 24 nm or less) and S.6
(20 nm corner to corner) for each layer. The technology LEF, which the
router keeps, has a spacing of 18 nm, an end of line under 25 nm that keeps
18 nm and two facing ends that keep 31 nm (``ENDTOEND 0.031``), both only
where a parallel edge lies within 25 nm beside the end (``PARALLELEDGE``),
and 20 nm corner to corner. Any gap under 18 nm therefore breaks both, and
every end of an 18 nm wire is an edge of S.4-5, which the deck states with
no such condition.

The flow's deck keeps from each rule only the markers that touch no edge
of other lengths than those the rule names (from S.2, only those that touch
no edge over 36 nm). A marker between a wire's end and another wire touches
that end, so its S.1 misses it; a marker between two wire ends touches the
wires' sides, so its S.4-5 misses every pair of ends. On a die larger than 36 windows
of 10 um the sign-off command also reads only some of the windows.

``scripts/checks/metal_space.drc`` measures, on the merged layers in
KLayout's deep (hierarchical) mode over the whole die:

- M2.S.1 and M3.S.1: every gap under 18 nm at any edge length, corner to
  corner as well (Euclidean), inside a polygon as well as between polygons;
- M2.S.4-5 and M3.S.4-5: every two facing edges of 24 nm or less under
  31 nm apart, where their projections overlap.

It leaves S.2, S.3 and S.6 of both layers to the router and the flow's
deck. S.2 and S.3 ask for 25 and 27 nm in the deck's text, where the LEF
gives the router 18 nm at an end of line, so the two sources differ there;
the flow's deck reports only the markers that its filters keep.

``scripts/checks/metal_space.py`` runs the deck and prints ``PASS`` or
``FAIL`` with the count of each rule and the first places (the middle of
each marker in um, with its gap). A missing GDS, a KLayout error, a report
that cannot be read or lacks a rule, a deck that did not reach its end, or
a layer without shapes is a ``FAIL``. ``make tile-metal-space`` and ``make
top-metal-space`` run it on each level's ``6_final.gds``, and
``tile-signoff`` and ``top-signoff`` need it to pass. The sign-off
configurations also list the same deck under ``decks.own``, so that
sign-off's drc reports its markers as ``own/metal_space/M2.S.1``,
``own/metal_space/M3.S.1``, ``own/metal_space/M2.S.4-5`` and
``own/metal_space/M3.S.4-5`` over the whole die.

``make metal-space-cases`` (part of ``make ci``) writes the cases of
``tests/cases/metal_space/make_cases.py`` and runs the check on them.
``bad.gds`` holds one gap under 18 nm of each kind (a wire end 16 nm from
the side of a long wire, two long wires 16 nm apart, a 16 nm notch, two
corners 10 nm by 10 nm apart, two M3 wire ends 16 nm apart on a track) and
four pairs of wire ends on a track (18 nm M2 wires 25 and 20 nm apart,
18 nm M3 wires 25 nm apart, 24 nm M2 wires 30 nm apart); the check must
report each at its place, and must not report a pair of 26 nm M2 wires
28 nm apart. ``good.gds`` holds the same shapes with the gaps at 18 nm (the
corners 13 by 13 nm) and the wire ends 31 nm apart, and must pass.
``no_m3.gds`` has no M3, and the check must refuse it.

On the tile's GDS of the current flow the check passes (259,689 M2 and
241,418 M3 shapes, ``runs/2026-12-28-wire-ends.rst``). It has not run on a
top GDS.

Cases that must fail
--------------------

===========================  ============================================  ========================
target                       case                                          expected failure
===========================  ============================================  ========================
``check-utilization-bad``    ``tile_sparse.def``, four cells in a          utilization 0.7%
                             10.8 x 10.8 um core
``check-slvt-bad``           ``slvt_heavy/``, a tile of three SLVT         SLVT share 66.7%
                             inverters and one flop
``check-clock-gating-bad``   ``ungated/``, one gated flop of five and      18.2% gated
                             tiles clocked from the pin
``check-power-bad``          ``gates_open/``, the ``idle`` case with       idle power 17.9%
                             ``CTRL[8]``, the clock gate override, set
``check-abort-latency-bad``  ``abort_waits_for_sad.patch``, a cost unit    latency 18 cycles
                             that compares a cost with the best only
                             when a SAD for it arrives (design review,
                             R7)
``check-fourstate-bad``      ``fourstate_x/``, a top whose                 ``cand_ready`` unknown
                             ``cand_ready`` comes from a flop without
                             reset
``metal-space-cases``        ``metal_space/make_cases.py``: one M2 or M3   11 markers (S.1: 3 on M2,
                             gap under 18 nm of each kind, four pairs of   3 on M3; S.4-5: 3 on M2,
                             wire ends under 31 nm, and a layout without   2 on M3); no M3
                             M3
===========================  ============================================  ========================

Results
-------

Figures on the RTL of commit 08ac131, from the synthesized netlists and
placed databases that the flow built from it, before scan replacement and
clock tree. The bench runs are those of the same commit. The power rows are
the exception. They come from the routed tile with its SPEF and the placed
top of RTL 5722360, with the bench of the current RTL. The abort latency
is that of the cost unit of commit 2e121e2, whose registered comparisons
added one cycle.

=====================  ==================================  ===================
check                  figure                              result
=====================  ==================================  ===================
utilization            59.9% with scan twins, 54.4%        pass
                       plain
SLVT share             104 of 673,744 cells, 0.02%         pass
clock gating           105,769 of 114,517 flops, 92.4%     pass, narrowly
idle power             9.85 of 216.9 mW, 4.5%              pass (estimate)
partial-load power     57.5 of 216.9 mW, 26.5%             pass (estimate)
idle tiles' lanes      0 bits toggling in tiles 4 to 11    pass
abort latency          6 cycles, 180 aborts                pass
four-state run         0 unknown of 510 checked edges      pass
=====================  ==================================  ===================

The clock-gating figure rests on the per-tile gates. Inside the tile 7,859 of
8,587 flops sit behind unit gates (91.5%), and in the top only 2,725 of
11,473 (23.8%), because 8,678 flops run on ``clk`` directly. The routed tile
will add no flops, but more ungated flops in the top would take the share
under 92%.

Before the tie cells were held constant, the same databases read 32.4% idle
and 48.0% partial. The table gives the power of the corrected run by group
(mW). Top cells whose names carry no unit, mostly repair buffers and logic
that synthesis flattened, are counted together.

=======================================  ======  =======  =========
group                                    idle    partial  full load
=======================================  ======  =======  =========
twelve tiles                             1.16    23.85    124.09
top, buffers and logic without a unit    0.40    17.98    58.71
top, reference fetch                     1.25    5.93     14.39
top, trunk, taps, tile gates             0.67    3.25     10.29
top, cost, dispatch, decision queue      1.75    2.62     5.18
top, intake and vector derivation        1.94    1.61     2.04
top, loaders                             1.76    1.33     1.15
top, registers and resets                0.92    0.96     1.05
all standard cells                       9.85    57.53    216.91
=======================================  ======  =======  =========

In idle a tile draws about 0.1 mW, nearly all of it leakage, because its gate
in the top is shut. Of the top's 8.7 mW, 7.4 mW is the clock pins of the 2,839
flops that still see the clock, either because they are on ``clk`` directly
or because their gate is open. Four gates stay open through the idle run.
The two loaders capture port data whenever their port is ready, and in idle
both load ports are ready. The intake does the same for ``cand_data``, and
the output stage of vector derivation is enabled whenever it is not stalled.
In the partial run each idle tile draws 0.29 mW, because its gate opens for
two cycles after every start, abort and flush.

The reference fetch now takes each tile's request fields and tap select
stages on a gated clock, which removes 420 flops from the idle clock. The
fields are registers in the tile, so they can only change on an edge that
the tile's own gate lets through, and the fetch takes them one edge after
each such edge. We placed the top again at that RTL and ran both cases on it
with the same routed tile:

=================  ============================  ============================
case               placed top of RTL 5722360     placed top with the gated
                                                 fetch
=================  ============================  ============================
idle               9.85 of 216.9 mW, 4.5%        9.21 of 202.4 mW, 4.6%
partial            57.5 of 216.9 mW, 26.5%       53.8 of 202.4 mW, 26.6%
gates open (bad)   38.9 mW, 17.9%, fails         44.5 mW, 22.0%, fails
=================  ============================  ============================

Idle drops by 0.64 mW in the top. The new placement also needs fewer repair
buffers, which lowers full load by 14.5 mW, so the ratios hardly move.

The power figures rest on the typical corner and on RTL activity, and the
top's on placement parasitics, so they are estimates until both levels are
routed. The ``workload`` window includes the loads, in which the tiles are
idle, so its average is lower than that of evaluation alone.
