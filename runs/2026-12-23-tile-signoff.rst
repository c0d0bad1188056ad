Tile to GDS and its first sign-off run
======================================

This run took the tile with spread pins (see the record on the tile's
global route) through detailed routing, fill and the final report, at RTL
commit 94d153c, and then ran ``signoff run signoff/msd_tile.toml -j 4``
in full, with ``--record``. The verdict was::

  SIGNOFF FAIL msd_tile (not signed off): 22 passed; failed: gatesim, rtl, structure, slack

Detailed routing took 1 h 46 min on four threads and ended clean::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 237113 um.
  Total number of vias = 558203.

Figures of the routed tile, from the sign-off report unless noted:

==============================  ==========================================
figure                          value
==============================  ==========================================
cells (taps and fill aside)     58,805 (49,900 synthesized)
cell area, utilization          7,836 um2, 68.2%
SLVT cells                      402 (0.7%), ``scripts/vt_mix.tcl``
setup WNS, func                 -10.8 ps (SS), +119.9 ps (TT), +176.0 (FF)
hold WNS, func                  +10.8 ps (SS), +12.0 ps (FF)
hold WNS, shift                 -9.2 ps (SS), -3.9 ps (TT), -7.3 ps (FF)
setup WNS, shift (SS)           +7,612 ps
clock arrival (mean, SS)        290.6 ps
clock skew, port skew           65.9 ps, 25.9 ps
clock slew                      54.6 ps
router violations, DRC          0, 0 (19,189 stock markers not judged)
power (top workload, tile 0)    7.70 mW, 2.02 mW of it in the clock
static IR drop                  0.064% (0.45 mV), limit 1.0%
==============================  ==========================================

``scripts/clock_tree_report.tcl`` on the final database, with the
extracted parasitics, one corner at a time:

======  ======================  ==========
corner  insertion delay (ps)    skew (ps)
======  ======================  ==========
slow    238.7 to 349.2          110.6
fast    134.2 to 197.7          63.6
======  ======================  ==========

Misses
------

``structure`` found three constant outputs, ``fetch_rows[0]``, ``[2]`` and
``[3]``. The patch height is 11 or 9, so only bit 1 ever changes. They are
now listed under ``[[allow]]`` with that reason, and ``--only structure``
passes (7 of 7).

``slack`` failed in two ways. Setup at SS misses by 10.8 ps on 12 endpoints,
all from ``u_ctrl.capture_valid[1]`` into the patch store's capture
registers. The flow ended global route at +0.2 ps with no setup margin, and
extraction costs about 11 ps more. Hold in the shift mode misses by up to
9.2 ps, because the shift constraints give the inputs a 0 ps minimum delay
where the functional ones give 20 ps, and the flow repairs hold in the
functional mode only. Both want a routed ECO round (setup repair with some
margin, and hold repair against the shift constraints), which was not run.

``rtl`` found ``fetch_rows[0]`` and ``[3]`` different from the RTL.
``fetch_rows_q`` in ``msd_tile_ctrl.sv`` has no reset and is only loaded
with 9 or 11, so synthesis tied those bits high, while the RTL starts them
from any value. 35 registers were folded so, and 24 next states stay
undecided behind them. This is a finding on the frozen RTL.

``gatesim`` failed in every run from the second random start, on the
synthesized netlist as on the final one, at the first clock edge, on the
assertion ``bank_read_or_write`` in ``rtl/top/msd_ref_fetch.sv``. That
assertion is guarded by a reset register that has not been reset yet at
that edge. This is a finding on the top's RTL, which the tile's bench
includes.

Each miss stands in ``signoff/pending``.

Views
-----

``make tile-abstract`` wrote ``msd_tile.lef`` and one Liberty file for each
of slow, fast and typical from ``6_final``, each in its own session with the
extracted parasitics and propagated clocks. Clock to ``sad_valid`` at the
smallest load reads 416 ps slow, 303 ps typical and 239 ps fast, so the
fast view keeps its own clock-to-output. ``make tile-scan`` passed on
``6_final.v`` and failed, as it must, on the copy with chain 2 cut (1,069
wrong bits of 2,147).

Not checked
-----------

The ECO stage was not written or run. The shift mode's hold was not
repaired. The DRC deck ran on 36 of the die's 121 windows, as the command
chooses.
