Top outline from the placed tile
================================

The top's height is a stack: the strip under the tile row, the tile, the
central strip and the SRAM band. Its width is twelve tiles and their
channels. The previous outline of 1,170 x 245 um was built on a tile 89.964
x 116.91 um. With the tile core sized again for 60% (see the run record on
the tile core) the outline had to change, and we placed it twice.

The macro script puts the tile row on the 2.16 um grid nearest below 12 um
and the SRAMs on the same grid as high as the core allows. The core height
is the smallest number of 0.27 um rows that leaves the central strip at
least 30 um.

Same width, taller tile
-----------------------

Keeping the tile 89.964 um wide made it 130.68 um tall, and the die
1,170.018 x 259.2 um (4.5:1), with a central strip of 31.32 um and 6.6 um
channels. Its placement passed the floorplan check::

  msd_top: core 1165.7 x 254.9 um, cells 16261 um2 and 839 um2 for scan, utilization 12.5%
  check_floorplan: msd_top passes

The same placement moved the register port pins off the north-west corner.
Two ``reg_addr`` pins had been placed 0.8 um below the corner, where the
check counted them as north edge pins. The pin script now keeps every pin
10 um clear of the corners, and ``reg_addr[0]`` stood at y = 249.0 um on
the west edge.

Detailed placement of this outline first failed on three intake flops in
the south strip::

  [INFO DPL-0034] Detailed placement failed on the following 3 instances:
  [INFO DPL-0035]  u_intake.vector_entry\[4\]\[32\]$_DFFE_PP_
  [ERROR DPL-0036] Detailed placement failed.

The strip under the tiles is about 5 um high between the south edge and the
tiles' keep-outs, and the candidate pins pull the intake into it near the
middle of the row. Within the default window of 500 sites there was no free
site left. With ``-max_displacement {2000 100}`` the same global placement
legalized with a largest move of 71.3 um. The global route of this
placement overflowed, mostly between and over the SRAMs (see the run
record on the top's global route).

Wider and lower tiles
---------------------

The specification keeps the outline at about 6:1 by making the tiles wider
and lower (under "Measured sizes"). With our placed tile area the solution
is a core of 108.108 x 106.92 um, a tile die of 108.972 x 108.0 um, and 8 um
channels.

=============================  =========  ==========
layer of the stack             from (um)  height (um)
=============================  =========  ==========
south strip and margin         0          10.8
tile row                       10.8       108.0
central strip                  118.8      30.24
SRAM band                      149.04     84.0
to the north edge              233.04     2.4
=============================  =========  ==========

That is 856 rows between 2.16 um margins and a die of 1,415.988 x 235.44 um.

We placed it on RTL commit b6dc880, which registers the tiles' fetch
requests before the slot arbitration. Detailed placement passed with the
wider window (largest move 59.6 um), and so did the floorplan check::

  msd_top: core 1411.7 x 231.1 um, cells 16575 um2 and 839 um2 for scan, utilization 10.5%
  check_floorplan: msd_top passes

``reg_addr[0]`` now stands at y = 225.3 um, 10.1 um below the north-west
corner. The global route overflows about as much as the narrow outline's
(see the run record on the top's global route), so the outline gives no
relief to the SRAM band.

===================  ================  ================  ================
outline              previous          same width        wider tiles
===================  ================  ================  ================
tile die (um)        89.964 x 116.91   89.964 x 130.68   108.972 x 108.0
top die (um)         1,170 x 245.16    1,170 x 259.2     1,416 x 235.44
aspect ratio         4.8:1             4.5:1             6.0:1
central strip (um)   at least 30       31.32             30.24
channels (um)                          6.6               8.0
placed WNS (ps)                        -1,046.1          -698.2
GR overflow                            383,720           395,564
===================  ================  ================  ================

Not checked
-----------

The density of the south strip was not measured. The previous outline's
column is from its settings only, since it was not placed on this RTL. The
two placed outlines differ in RTL as well (the reference fetch of b6dc880
was in both, its cost unit and register block only in the second), so their
slack is not a comparison of outlines alone.
