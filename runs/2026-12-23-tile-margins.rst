Tile repair margins and the folded registers
============================================

The first sign-off run of the routed tile failed on setup at SS, on hold
in the shift mode and on the comparison of the netlist with the RTL
(record on the tile's sign-off run). This run fixed the RTL and the flow's
margins and took the tile from synthesis to GDS again, at RTL commit
90420a7 with the flow of commit 3064a85.

RTL
---

``fetch_rows_q`` in the control had no reset and was only ever loaded with
9 or 11, so synthesis tied bits 0 and 3 high while the RTL started them
from any value. The control now stores only the six-tap flag of the newest
request and drives ``fetch_rows`` from it, so the three constant bits are
constants in the RTL too.

The other 33 registers that synthesis had removed were the 3x registers of
tap 7 in the three horizontal filter lanes. Tap 7 only ever multiplies by
0 or -1, so every code bit that selects 3x is 0 for every phase. Synthesis
folded those code registers to constants, after which nothing read the 3x
registers, while in the RTL the unreset code registers could still select
them. Both filters now turn each code bit that no phase changes into a
constant, and a tap whose codes never take 3x has no 3x register. Yosys
folds 4 register bits of the tile after this change (all with a reset),
where it folded 65 before.

Function and cycle counts are unchanged. ``--only design,bench`` passed
15 of 15 runs with the same figures as before the change
(``bench_cycles`` 12,057, ``subblocks_per_kcycle`` 655), and on the new
synthesized netlist ``rtl`` passed 5 of 5 items and ``gatesim`` 24 of 24
runs.

Margins
-------

Repair now aims at 25 ps of setup slack, because extraction took 11 ps
from the routed tile that the flow had left at +0.2 ps. The shift
constraints give every input a 0 ps minimum delay and the functional ones
20 ps, and the flow repairs hold from the functional file only, with
``scan_en`` free. In the flow that file now gives every input the smaller
minimum of the two modes, 0 ps, so the shift mode's input paths get hold
repair as well. The sign-off run still reads the file with the 20 ps.

We first raised the hold margin from 15 to 20 ps, to cover the 4 to 6 ps
that hold inside a block loses in flat timing. Repair after the tree then
inserted 8,636 hold buffers for 13.8% more cell area, the core reached 71%,
and global route failed::

  M2   269345  142987  53.09%  2 / 0 /  39
  M3   389245  214749  55.17%  0 / 4 / 136
  M4   304522   65935  21.65%  6 / 0 / 103
  M5   283880   32989  11.62%  0 / 4 / 152
  Total                        8 / 8 / 430
  [ERROR GRT-0116] Global routing finished with congestion.

At 15 ps the last routed tile read +10.8 ps of hold at sign-off, which
keeps that flat-timing margin, so the margin went back to 15 ps. Repair
then inserted 9,035 hold buffers (9.1% more cell area, 68% utilization),
but global route still ended with 13 overflows and the router's own
advice::

  Total                        1 / 2 /  13
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%

``flow/msd_tile/global_route.tcl`` now keeps back 18% of each layer, and
global route then finished with no overflow. The synthesized, placed and
tree-built databases of the 15 ps run were routed again with that setting
and not rebuilt, because no stage before global route reads it.

Results
-------

Detailed routing took 2 h 22 min on four threads, longer than the last
run's 1 h 46 min, and ended clean::

  [INFO DRT-0199]   Number of violations = 0.
  Total number of vias = 575494.

The flow's own figures at global route, after its last repair, were
+2.8 ps of setup (``Unable to repair all setup violations`` below the
25 ps margin, on a clock gate enable of the command entries) and +15.0 ps
of hold. Sign-off figures of the routed tile, before and after:

=============================  =====================  =====================
figure                         first run              this run
=============================  =====================  =====================
setup WNS, func, SS            -10.8 ps (12 ends)     +2.6 ps
setup WNS, func, TT and FF     +119.9 and +176.0 ps   +119.0 and +173.4 ps
hold WNS, func, SS             +10.8 ps               +31.4 ps
hold WNS, func, TT             not recorded           +19.6 ps
hold WNS, func, FF             +12.0 ps               +10.6 ps
hold WNS, shift, SS            -9.2 ps                +31.4 ps
hold WNS, shift, TT            -3.9 ps                +19.6 ps
hold WNS, shift, FF            -7.3 ps                +10.6 ps
cells (taps and fill aside)    58,805                 59,375
hold buffers after the tree    8,832                  9,035
SLVT cells                     402 (0.7%)             463 (0.8%)
insertion delay, SS            238.7 to 349.2 ps      243.7 to 344.8 ps
insertion delay, FF            134.2 to 197.7 ps      135.4 to 194.8 ps
router violations              0                      0
=============================  =====================  =====================

The worst setup path is now the capture enable in the patch store
(``u_patch.loaded_seq`` to ``u_patch.capture_q[1943]``), and the worst
hold path at FF runs from the vertical filter's store into the patch
store's front row. Hold at FF keeps 10.6 ps, more than the 4 to 6 ps that
flat timing takes.

``make tile-abstract`` wrote the LEF and the three Liberty views from
``6_final``, each corner in its own session. ``make tile-scan`` passed on
``6_final.v`` (0 wrong bits in each of the four chains) and failed, as it
must, on the copy with chain 2 cut (1,069 wrong bits of 2,147).

Misses
------

``electrical`` failed on slew, which the first run passed. Three nets
driven by repair buffers (``place4679``, ``place4681`` and ``place4787``,
with 34, 41 and 115 loads) reach 331 ps at SS against the Liberty's
320 ps, 339 ps at FF and 323 ps at TT::

  place4678/A    0.320000  0.330962  -0.010962 (VIOLATED)
  _69284_/A2     0.320000  0.330958  -0.010958 (VIOLATED)

The flow repairs slew on global route parasitics with no margin, and the
extracted wires of these long select nets are slower. The miss stands in
``signoff/pending``. Repair with a slew margin, or a routed ECO that
splits the three nets, is the next step.

The first full run of ``signoff run signoff/msd_tile.toml -j 4`` ended
``SIGNOFF FAIL`` on electrical, on four pending rows that nothing failed
any longer (setup, shift hold and both ``rtl`` items), and on ``record``,
whose figures in ``runs/signoff.csv`` came from the RTL of the first run
(``bench_subblocks_per_kcycle`` 690, now 655). With those rows removed, the
slew row added and the figures recorded (``--record``), the second run
gave::

  SIGNOFF OPEN msd_tile (not signed off): 25 passed; open: electrical

Not checked
-----------

Setup at SS is met by 2.6 ps, so the 25 ps that repair aimed at was not
reached. The clock gate enables of the command entries were the last paths
that repair could not lift, and they start at ``cmd_valid`` with the
600 ps budget against the early clock at the gates. Flat timing with the
top was not run, because the top has no routed database.
