First global route of the top
=============================

The plan leaves the outline open until a global route of the top shows that
the central strip carries the trunk. We routed two placements (see the run
record on the top outline), before the clock tree and timing repair, with
``make top-route-trial``: first the outline of 1,170 x 259.2 um, then the
6:1 outline of 1,416 x 235.4 um. The script uses the flow's layers (signals
on M2 to M7) and its adjustment of 0.25, and stops after three extra
congestion iterations. The first route reported::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             4071586       1815740           44.60%             9 /  1 / 93296
  M3             5053791       1422557           28.15%             1 /  7 / 300
  M4             3866163       1660877           42.96%             9 /  0 / 201866
  M5             3970041        754970           19.02%             1 /  5 / 398
  M6             3996213       1309704           32.77%            13 /  0 / 87487
  M7             5280693        274043            5.19%             1 /  9 / 373
  Total         26238487       7237891           27.59%            34 / 22 / 383720
  [WARNING GRT-0115] Global routing finished with congestion.

Almost all of the overflow is on the horizontal layers M2, M4 and M6, so it
comes from wires running east and west. The 6:1 outline gave nearly the
same figures::

  M2             4908671       1956521           39.86%             7 /  1 / 82558
  M4             4666684       1774836           38.03%            10 /  1 / 197643
  M6             4516324       1434654           31.77%            12 /  1 / 113535
  Total         30805786       7693362           24.97%            35 / 24 / 395564

We sorted the overflowing cells of the congestion report by region,
weighting each by its overflow:

=========================================  ==================  ==================
region                                     1,170 x 259.2       1,416 x 235.4
=========================================  ==================  ==================
SRAM band between and over the SRAMs       71.1% (6,063)       64.2% (6,081)
central strip under the SRAM block         12.7% (2,092)       12.0% (1,973)
tile row, over tiles and channels          15.7% (2,066)       23.5% (2,443)
everywhere else                            0.4% (87)           0.3% (79)
total overflow                             383,720             395,564
=========================================  ==================  ==================

The figures in brackets are overflowing gcells. The picture is of the 6:1
outline.

.. image:: ../doc/images/msd_top_congestion.png

Diagnosis
---------

The strip does not carry the trunk at either placement, so review finding
R12 is not closed. The worst region is not the strip but the SRAM band
between the first and the last reference bank, where the SRAMs leave only
M5 to M7. Counting the placed cells by region shows why:

=====================  ======  ===================================  ===================================
unit                   cells   1,170 x 259.2                        1,416 x 235.4
=====================  ======  ===================================  ===================================
trunk                  1,599   41% between the SRAMs, 39% below     32% between the SRAMs, 49% below
lane taps (12)         240     91% in the band beside the SRAMs     77% beside, 17% between the SRAMs
reference fetch        1,481   67% beside the SRAMs, 18% between    77% beside the SRAMs, 17% between
=====================  ======  ===================================  ===================================

The taps should stand in the strip above their tiles, but the placer pulls
them toward the fetch logic beside the SRAM block. So the trunk runs from the
channels out to both sides of the band, and every tap's 258 lane wires then
run back along the strip to its tile. Cells fill 12.5% and 10.5% of the free core, so
the congestion comes from the wiring and not from cell density.

Next steps, in the order we would try them:

* Place each tap in the strip above its tile by a region, and the fetch
  slots next to the SRAM block, so that each lane crosses the strip once.
* Raise the central strip from about 30 um toward the 40 um that lying the SRAMs
  down would free, if a pin-access trial of R90 SRAMs passes.

Not checked
-----------

Only three congestion iterations were run. A run with 50 on the first
placement was stopped by hand at its fifth iteration after about 15
minutes, because each iteration took two to three minutes. No clock tree
was built, so clock nets are routed as plain signals, and no detailed route
was tried.
