Surviving mutants of the chain trunk RTL
========================================

``signoff run signoff/msd_top.toml -j 3 --only mutants`` on the chain trunk
RTL (b3f26e5) failed its control bar with 13 of 20 caught (65%, bar 70%).
The draw over all modules passed with 28 of 30 caught. Nine mutants
survived, two in the draw over all modules and seven in control logic. We
read the mutated line of each one against what the ports can show.

One of them can be seen at the ports, and the bench now catches it. The
register port latches the access when a request starts, so an access that is
carried out again after a core reset (the request is still high) must use
the latched address. The reset run already holds a read of ID through each
core reset. It now changes ``reg_addr`` to CTRL and ``reg_wdata`` once
``reg_ack`` is high, which the port allows, and still expects ID when the
read is acknowledged again. With ``addr_q`` loaded on every ``reg_clk`` edge
(mutant 101) the repeated read goes to CTRL and returns 0x00000003. The
interface page now states this rule. An earlier reading of this mutant held
that the port forbids the change, but the page only asks for stable pins
until ``reg_ack`` is high.

The same command on this branch (b759260, the bench change alone) passed
both bars. Mutant 101 is caught in the ``reset`` run, at both core resets::

  ERROR cycle 2556 (2556000): ID read across the core reset gives 0x00000003
  ERROR cycle 6411 (6411000): ID read across the core reset gives 0x00000003

==========  ===================  ===================  ==========================
draw        RTL b3f26e5          this change          bar
==========  ===================  ===================  ==========================
all         28 of 30, 93.3%      28 of 30, 93.3%      26 of 30 (85%)
control     13 of 20, 65%        14 of 20, 70%        14 of 20 (70%)
==========  ===================  ===================  ==========================

The control draw now meets its bar with no margin. The other eight survivors
change nothing that a legal stimulus can bring to an output.

=================  ==============================================================
mutant             line, and why no port shows it
=================  ==============================================================
18 (all)           ``msd_tile.sv:355`` tile 3 ``busy_q`` stuck at 1. ``busy``
                   only feeds the tile's clock gate enable in the top, so the
                   gate stays open, as under the CTRL[8] override. Every tile
                   register has its own enable or follows inputs that are 0
                   while the tile has no work, and the fetch takes the tile's
                   fields on every edge instead of only after tile edges. Power
                   only.
29 (all)           ``msd_vfilt.sv:117`` tile 5, the write of store cell 24
                   (row 6, column 0) by lane 2 stuck at 0. The filter's base
                   starts at 0 and steps by 3 up to 42, so lane 2 writes cell
                   24 only at base 22, which never occurs. Lane 0 writes that
                   cell at base 24. Unreachable.
96 (control)       ``msd_sad.sv:102`` tile 8, ``done`` inverted as the load
                   condition of ``sad_tag_q``. The tag is then loaded on every
                   edge but the one that ends a subblock, and held there. The
                   edge before takes the tag of row 2 of the same subblock,
                   which equals that of row 3. Rows of a subblock reach the
                   SAD in order and together, and an abort drops every row of
                   its tag at the next edge in each stage while the tag stays
                   aborted for at least six cycles (below), so a row 3 never
                   follows a row of another subblock.
99 (control)       ``msd_patch_store.sv:149`` tile 7, slot 0, ``write_b[8]``
                   inverted in the row 8 gate enable. Lane b carries the same
                   row as lane a in the same cycle (both banks of a two-group
                   row are read together), so a lane b write of a row always
                   comes with a lane a write of it, and the gate opens as
                   before. In every other cycle the gate opens more often, but
                   each sample flop keeps its own write condition. Power only.
102 (control)      ``msd_trunk.sv:139`` east copy, lane 7, ``valid_q[7]`` stuck
                   at 1 in the copy's gate enable. The copy then takes the
                   launch lane on every edge. The launch lane changes only on
                   a read, after which its valid is high and the copy takes it
                   in either case, except when a window load clears the valid
                   in the same cycle. The copy then holds other data, but its
                   valid is 0 and no tile writes from an invalid lane. Power
                   only.
103 (control)      ``msd_vfilt.sv:254`` tile 3, ``~aborted`` stuck at 1 in the
                   second stage valid. A subblock row of an aborted tag moves
                   into the second stage for one cycle, where ``sum_valid``
                   still drops it, because the tag stays aborted until a start
                   of the same tag. The cost unit holds a tag for five cycles
                   after each abort it sends (``hold_q``) and the start takes
                   two more registers to the tile, so the tag is still aborted
                   then. The row only loads ``half_q`` and ``meta_q[1]``,
                   which the next live row loads again, and keeps the tile's
                   clock open a cycle longer.
108 (control)      ``msd_src_loader.sv:93`` ``~port_close`` stuck at 1 in
                   ``ready_q``. The term acts only in the cycle between the
                   close flag rising and the unit reset rising. ``src_ready``
                   is masked by the close flag, which stays high until an
                   edge before the unit reset falls, and the unit reset clears
                   ``ready_q`` one edge later. Only a ``rst_n`` pulse of one
                   or two cycles would show it, and the port rules ask for 16.
109 (control)      ``msd_vfilt.sv:155`` tile 11, the pass end seen on lane 0
                   stuck at 0. The last output of a pass is number 35 (six
                   taps) or 43 (eight taps). Lane 0 takes the base, a multiple
                   of 3, so it never carries either, and lanes 2 and 1 end the
                   passes. Unreachable.
=================  ==============================================================

Mutants 18, 99 and 102 would show in a check of the clock gates' activity,
which the bench cannot make at the ports. Mutants 29 and 109 are redundant
logic of the generic lane loop.

On the same commit the bench passed all 16 of its items (bench
``subblocks_per_kcycle`` 649, as before), and coverage reached 1,585 of
1,585 lines and 597 of 598 branches. The branch left is the known one at
``msd_tile_ctrl.sv:258``.
