Lobaye-MSD integration notes
============================

``msd_top`` is delivered as a hard macro for one encoder pipeline. It sits
between the CTU and reference cache on its north edge and mode decision on
its south edge. Ports, beat formats and registers are specified in
``doc/interface.rst``, and the design in ``doc/plan.rst``.

Clocks and resets
-----------------

=============  ==========================================================
pin            what the chip provides
=============  ==========================================================
``clk``        1.0 GHz in function, 100 MHz in scan shift
``reg_clk``    200 MHz in function, asynchronous to ``clk``, 100 MHz in
               scan shift
``rst_n``      core reset, active low, may be asynchronous
``reg_rst_n``  register port reset, active low, may be asynchronous
``scan_en``    high in scan shift only
=============  ==========================================================

Both clocks must run while either reset is asserted. Hold ``rst_n`` low for
at least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk``
cycles. Each reset works alone. Each pin is synchronised inside the block for
assertion and release, so the ports close at the second edge of their clock
after the pin falls, and reopen at most 8 cycles of their clock after it
rises. A beat on a data port that has not completed when the port closes is
lost, and the sender must offer it again after the reset. Beats accepted
before the port closed are discarded by the reset as well. A register
request held through a reset is carried out again or not as
``doc/interface.rst`` ("Resets") states. ``reg_rst_n`` closes only the
register port, and the register contents are reset by ``rst_n`` alone.

A typical sequence at power-up is:

1. Start both clocks, with both resets low.
2. Release ``reg_rst_n`` and ``rst_n`` once the minimum widths have passed,
   in either order.
3. Wait for the ports to open, then write ``CTRL`` and the ``THRESHOLD``
   table if the reset values do not suit.
4. Load the windows and the first source CU, and send candidates.

Port timing
-----------

Budgets are the external delay on every signal of a port, inputs and outputs
alike, from the mean clock arrival at the block's port registers. They assume
a ``BUFx2_ASAP7_75t_L`` driving each input and a 5 fF load on each output.

===================  ======  ===========  ==========
port                 side    clock        budget
===================  ======  ===========  ==========
``ref_*``            north   ``clk``      400 ps
``src_*``            north   ``clk``      400 ps
``cand_*``           south   ``clk``      450 ps
``dec_*``            south   ``clk``      500 ps
``reg_*``            west    ``reg_clk``  2.0 ns
clocks and resets    west
``scan_*``           west    shift mode   2.0 ns
===================  ======  ===========  ==========

Scan
----

The block has one test mode, scan shift. The tester holds ``scan_en`` high
for the whole of a load and unload and pulses ``clk`` and ``reg_clk``
together at 100 MHz, both from one tester edge. Both resets are held
inactive while shifting. In function ``scan_en`` must be tied low, and
``scan_out`` then carries functional values that must be ignored. With
``scan_en`` high every clock gate passes the clock through its test enable,
so no register setting is needed before a shift.

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``, all on the west
edge. Every flop of the block is in a chain except the eleven first stages of
the reset and handshake synchronisers.

=========  ==========  =========================  ==========
chain      length      tiles                      inverting
=========  ==========  =========================  ==========
0          14,498      even tiles, tile chain 0   no
1          14,499      even tiles, tile chain 1   yes
2          14,499      even tiles, tile chain 2   yes
3          14,499      even tiles, tile chain 3   yes
4          14,499      odd tiles, tile chain 0    yes
5          14,499      odd tiles, tile chain 1    yes
6          14,499      odd tiles, tile chain 2    yes
7          14,499      odd tiles, tile chain 3    yes
=========  ==========  =========================  ==========

The table is the chain record (``scan_chains.txt``) of the final top of the
RTL of commit 9b785bc with the tile of bdab2dd. The chains are stitched at
placement and not changed after it. The shift simulation of ``make
top-scan`` passes on that final netlist, with no wrong bit in any chain.

A full load and unload takes 14,499 shift cycles, 145.0 us. The scan flops
(``SDFH``) have an inverting output, so a chain of odd length hands out
every bit inverted, and the tester must invert what it expects there.

Each tile has four chains of its own. A chain leaves its ``scan_in`` pin
eastwards through the same tile chain of six tiles (the even tiles 0 to 10
or the odd tiles 1 to 11), and then comes back west to its ``scan_out`` pin through
a band of the top's own flops, 1,617 to 1,623 of them. The 65 flops on
``reg_clk`` sit in one chain between two lockup latches. Each latch is
transparent while the clock of the flop before it is low, so the chain
tolerates up to half a shift cycle of skew between the two clock trees.
This is why both shift clocks must come from one tester edge.

Supply
------

The block's supply mesh is on M8 and M9 and takes its feed from the chip's
bumps on M9. Signals in the block use M1 to M7. The static IR drop limit of
3% per rail is shared as 1.0% inside each tile and 2.0% in the top, counting
3 mW for each of the 14 SRAMs. The limit is counted from the M9 feeds down, so
the drop in the chip's bumps and package comes on top of it.

SRAM views
----------

The kit's Liberty for ``fakeram_256x128`` is typical only. Timing and power
figures that touch an SRAM use it derated by 10% and are estimates. The
hand-off states this beside every such figure.

Hand-off views
--------------

The following views are planned, built by ``make`` from a clean checkout:

============  ============================================================
view          contents
============  ============================================================
GDS           layout of ``msd_top`` with the twelve tiles
LEF           abstract with pins and blockages
Liberty       timing models at SS, TT and FF
netlist       final Verilog netlist
SPEF          extracted parasitics per corner
SDC           ``msd_top.func.sdc`` and ``msd_top.shift.sdc``, each mode's
              constraints as sign-off reads them, written out on the final
              layout, so the port budgets name its reference pins
============  ============================================================

``make views`` writes them to ``build/views/msd_top`` and the tile's own
to ``build/views/msd_tile``.
