Lobaye-MSD specification
========================

Lobaye-MSD evaluates the affine and subblock-temporal merge candidates of one
VVC coding unit (CU) at a time and stops a candidate early once it can no
longer win. The top (``msd_top``) derives a motion vector for every 4x4 luma
subblock, dispatches the subblocks to twelve identical tiles (``msd_tile``,
instances ``u_tile_0`` to ``u_tile_11``) and keeps each candidate's running
SAD cost. A tile interpolates its reference patch bit-exactly to the decoder
before PROF, averages the two passes of a bi-predicted candidate, and returns
a 4x4 SAD. The block is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. The
tile is hardened once and placed twelve times in the top, next to 14
``fakeram_256x128`` macros.

Ports, beat formats, registers, tile ports and the wrappers are specified in
``doc/interface.rst``, and this page does not repeat them.

Design and data flow
--------------------

A CU arrives as zero or more reference window loads, one source load and a
candidate list. The loaders write the windows into twelve reference banks and
the source CU into two source banks. The candidate intake parses the CU
header and the candidate records, and vector derivation turns each candidate
into one patch descriptor per subblock (list, integer origin, phases, filter
length). Dispatch maps subblocks to tiles, reads the source block and sends
the command on a shared command bus with one valid per tile.

Each tile asks for the reference rows of its next patch. The reference fetch
reads them from the banks and launches them on the trunk, a bus with one lane
per bank that runs the length of the tile row. A lane tap in front of each
tile picks the two lanes that its patch spans. The tile filters the patch,
computes the SAD against the source block and returns it with the
candidate's tag. The cost unit adds the SADs into the candidate's running
cost, aborts candidates that can no longer win, retires finished ones and
writes the decision into a four-entry queue in front of the ``dec_*`` port.

=====================  ======================================================
top unit               function
=====================  ======================================================
candidate intake       ``cand_*`` port, CU header and candidate records,
                       FIFO of subblock-temporal vectors, drains the rest of
                       an aborted or skipped CU
vector derivation      affine subblock vectors (H.266 clause 8.5.5.9) with
                       the fallback to the CU-centre vector,
                       subblock-temporal vectors by 8x8 lookup, window range
                       check, patch descriptor
dispatch               tile mapping, tags and start broadcast, source bank
                       read, command bus, tile occupancy
reference fetch        per-bank row schedulers, bank reads, lane launch
                       registers
lane taps (12)         lane selection for each tile
cost                   SAD capture, per-tag sum, accumulate-and-compare,
                       abort, retirement, skip, best and threshold
decision output        ``dec_*`` port and decision queue
loaders                ``ref_*`` and ``src_*`` ports into the banks
register block         registers in the ``clk`` domain, four-phase handshake
                       to the ``reg_clk`` port logic
tile clock gates       one ``msd_cgate`` per tile on its ``clk`` pin
=====================  ======================================================

=====================  ======================================================
tile unit              function
=====================  ======================================================
control                command intake, pass sequencing, aborted flag per tag,
                       ``busy`` and ``tag_busy``, gating enables
patch store            captures rows from the two lanes, double buffered
horizontal filter      ``HFILT_LANES`` filters, eight or six taps, 16 phases
vertical filter        over the horizontal intermediates of four columns
weighted prediction    uni rounding, or pass-1 store and the bi average
SAD                    4x4 SAD against the source block, with its tag
=====================  ======================================================

Tile pipeline
~~~~~~~~~~~~~

A tile keeps up to four commands, or six at four filter lanes. A command
has one pass per list that it uses, and each pass has its own patch. The
capture stage takes the next pass of the oldest command, states the patch on
``fetch_*`` and collects its rows from the two lanes into the capture
buffer. When the patch is complete and the filter stage is free, the patch
moves to the filter buffer, and the capture stage goes on to the next pass
while the filter runs, so the fetch works one patch ahead.

The filter stage issues ``HFILT_LANES`` horizontal outputs a cycle (patch row
``n/4``, column ``n%4`` for output ``n``). The horizontal results are kept in
a store of 11 rows by 4 columns. When a pass has written its last output,
the store is copied into a job register, and the vertical filter works
through it two columns a cycle, eight cycles a pass, while the next pass
fills the store. Passes end at least nine cycles apart (36 outputs at four
lanes), so a job is always finished before the next one loads. Weighted
prediction keeps the first pass of a bi-predicted command per row and
averages it with the second, and the SAD unit adds the four rows.

A command holds its entry from intake to its SAD. In an idle tile a
uni-predicted eight-tap subblock takes 56 cycles at two lanes, 49 at three
and 45 at four, plus the row latency L, and a six-tap one 6, 5 or 4 cycles
less. L counts the cycles from a request to its first row on the lanes. In
the top it is 6 for the middle tiles and 7 for the end tiles while no bank
is contended. The entries must hold every command that arrives in that
time. At L = 8 four entries allow one eight-tap subblock every 64/4 = 16
cycles at two lanes and 57/4 = 14.3 at three, within the filter's 22 and 15
cycles. At four lanes the filter takes 11 and 9 cycles, and six entries
allow 53/6 = 8.8 and 49/6 = 8.2, where five would allow only 49/5 = 9.8 for
six taps. The entry index is three bits wide at four lanes and two bits at
two and three.

Two other limits hold six-tap subblocks back. At three lanes the four
entries allow one every (44 + L)/4 cycles, which is more than the filter's
12 once L exceeds 4. At four lanes the fetch sets the limit. The capture
stage states the next request only when one of its two slots is free and
the fetch has taken the previous request, which it learns when the sequence
bit returns on ``lane_seq`` with that request's first row. The registered
request then reaches the fetch L + 2 cycles after the previous one was
taken, so patches of 9 rows follow each other back to back only up to
L = 7. A slot is freed when its patch moves to the filter, two cycles after
the patch's last row. At four lanes a slot that is freed while the other
one still collects its rows takes the next pass in the same cycle, so the
slots add no cycle of their own.

Aborts act on every stage at the next clock edge. The tile keeps an aborted
flag per tag, set by ``abort_valid`` and cleared by ``start_valid``. Every
stage drops an item whose tag is flagged, and every entry of the tag is
marked dead and freed once the capture and filter stages no longer hold it.
A command that arrives for a flagged tag is dead from the start.

Evaluation
----------

List order and tile mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are evaluated in list order and the subblocks of a candidate in
raster order. In a CU with fewer than twelve subblocks, subblock n of every
candidate goes to tile n, so an 8x8 CU only ever uses tiles 0 to 3 and the
other eight tiles stay idle and gated. In a CU of twelve subblocks or more,
each candidate starts at the tile after the one that took the previous
candidate's last subblock. For example, in a 64x64 CU (256 subblocks)
candidate 0 ends on tile 3 and candidate 1 starts on tile 4. With a fixed
start at tile 0, tiles 0 to 3 would take 110 of the 1,280 subblocks of five
candidates and the others 105, which caps the rate at 0.776 a cycle. With the
rotating start no tile takes more than 107. Each tile works through its own
subblocks in order.

Command bus
~~~~~~~~~~~

Dispatch keeps the next command in one register, which drives the bus to
the six middle tiles (3 to 8). The end tiles are up to 700 um from the
dispatch, more than a cycle of wire at SS, so each group of three (0 to 2,
9 to 11) takes the command from a copy of the register that stands above
the channel next to it (between tiles 2 and 3, and 8 and 9) and passes it on
one cycle later. A copy loads only when one of its own tiles is offered a
command. Dispatch raises one tile's valid only when that tile is sure to
take the command when it arrives. A tile's ``cmd_ready`` comes from a
register in the tile, up to 700 um from the dispatch, which leaves no time
to decide anything with it in the same cycle. Each ``cmd_ready`` therefore
goes straight into a register of its own in the dispatch (``ready_q``), and
nothing else reads it.

A middle tile is offered a command in cycle t+1 when its ``cmd_ready`` was
high in cycle t-1 (``ready_q`` in cycle t) and it was offered nothing in
cycles t-1 and t. Its ``cmd_ready`` falls only after it takes a command, so
it is still high in cycle t+1. An end tile gets the offer of cycle t+1 from
its copy in cycle t+2, so it must also have been offered nothing in cycle
t-2, whose command it took at the end of cycle t-1. Every offer is taken,
and the command register is free again in the cycle after the offer. An
aborted tag changes nothing here, because the tile takes a command of an
aborted tag as well and frees its entry later.

A tile's clock gate opens in the cycle after its occupancy count rises, so a
command for a middle tile without work waits one cycle in the register. An
end tile's command reaches it a cycle after the offer anyway, so it is
offered at once. The end tiles' start and abort broadcasts are not delayed
with their commands. The last command of an aborted tag can then meet the
abort at an end tile in the same cycle, which drops it, and a start still
reaches every tile ahead of its candidate's first command, so the abort
latency stays at six cycles.

The rule costs two cycles whenever dispatch waits for a full tile, since a
tile whose ``cmd_ready`` rises in cycle t is offered its command in cycle
t+2. On the workload run this takes the rate from 655 to 643 subblocks per
1,000 cycles. The condition on the two previous offers holds nothing back
in practice, because consecutive commands go to different tiles. A count of
free entries per tile would only allow offers to one tile in consecutive
cycles, which dispatch never makes, so it would gain nothing.

Tags
~~~~

Candidate k+1 starts dispatching as soon as every subblock of candidate k has
been dispatched, so several candidates can be in flight in a small CU. Every
candidate carries one of four two-bit tags, and the cost unit holds a running
cost, a returned-subblock count and an abort flag for each tag. Dispatch
waits until the next candidate's tag is free.

Before the first command of a candidate, dispatch broadcasts ``start_valid``
with its tag, which clears the tile's aborted flag for that tag. A tag is
free when its previous candidate has retired or been aborted, no tile shows
it in ``tag_busy``, and at least four cycles have passed since its abort.
Every tile's clock gate is held open for the two cycles after each start,
abort or flush, so that a tile with nothing to do still registers them.

Abort and skip
~~~~~~~~~~~~~~

A candidate is aborted when its running cost exceeds the cost of the best
retired candidate. Whenever the best changes, every cost in flight is
compared with the new best in the same cycle, so an abort never waits for the
candidate's next SAD. An aborted candidate dispatches no more subblocks. Each
tile drops its commands and SADs of that tag, including commands that reach
it after the abort, and keeps the aborted flag until the tag's next start.
SADs of an aborted tag that are already on their way are discarded by the
cost unit, which takes a SAD only from a tile with work outstanding for that
tag. With abort disabled (``CTRL[1]`` low) every candidate is evaluated in
full.

A candidate retires when all its subblocks have returned and every earlier
candidate has retired or been aborted. On retirement the best is updated when
the candidate's cost is lower. With skip enabled (``CTRL[0]``), a candidate
that retires with a cost under the zero-residual threshold ends the CU as
skip, and everything still in flight is flushed (``abort_flush``). The
threshold is ``THRESHOLD[QP] * (w*h/16)``, sampled when the CU's evaluation
starts.

In-order retirement
~~~~~~~~~~~~~~~~~~~

Unless CTRL changes during the CU, the decision must equal that of full
evaluation in list order, which is what the reference model computes.
Retiring in list order gives this, because SADs are never negative and a
running cost only grows:

* An aborted candidate ``a`` was compared with a retired candidate ``b``
  whose cost it exceeded. Since ``b`` retired, every candidate before ``b``
  had already retired or been aborted, so ``a`` comes after ``b``. The full
  cost of ``a`` is greater than the cost of ``b``, so ``a`` is neither the
  lowest-cost candidate nor the earlier one of a tie.
* If ``b`` were under the threshold, the CU would have ended at ``b``. So
  the cost of ``b``, and therefore the full cost of ``a``, is not under the
  threshold, and ``a`` cannot be the skip candidate.
* Candidates retire in list order, so the first to retire under the threshold
  is the first in list order under it.

Out-of-order retirement breaks this. With candidates 0 (cost 500) and 1 (cost
300) and a threshold of 800, a candidate 1 that finished first would become
the best, candidate 0 would be aborted once its cost passed 300, and the CU
would end as skip with candidate 1, while full evaluation ends it with
candidate 0.

Out of range and no candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A subblock whose patch reaches outside the loaded window makes its candidate
out of range. The candidate is aborted, never becomes the best, and counts as
aborted for retirement of later candidates. Whether such a subblock is reached
at all depends on early termination, so the decision does not report it, and
``RANGE_COUNT`` counts only the candidates found out of range. A CU in which
no candidate retires ends with a decision that has the "no candidate" bit
set. This happens only when every candidate is out of range, because an
abort by cost needs a retired candidate.

Memories
--------

All 14 macros are ``fakeram_256x128`` (256 words of 128 bits, one read-write
port), reached only through ``msd_sram``.

=================  ===================================  ===================
banks              word                                 address
=================  ===================================  ===================
reference 0 to 11  column group g (columns 12g to       {list, row}
                   12g+11) of row r, in bank (g+r) mod
                   12, 10 bits a sample, in [119:0]
source 0           rows 0 and 1 of a 4x4 block, [79:0]  block index, raster
source 1           rows 2 and 3 of a 4x4 block, [79:0]  block index, raster
=================  ===================================  ===================

Reading one address in all twelve reference banks gives one 144-sample row
of one list, and both source banks together give one 4x4 source block. A
patch is 11 x 11 samples for the eight-tap filter and 9 x 9 for the six-tap
one, so each patch row lies in one column group or in two adjacent ones.
Every bank has its own address in every cycle.

The banks are skewed by row. With group ``g`` of row ``r`` in bank
``g mod 12`` a 64x64 CU (71 columns with the filter margin) keeps six or
seven banks busy and leaves the rest idle. In bank ``(g + r) mod 12`` the
eleven rows of a patch fall into eleven different banks, so every CU spreads
its reads over all twelve. For example, rows 33 to 43 of group 0 lie in banks
9, 10, 11, 0, 1 and so on up to 7.

Trunk, lane taps and fetch
--------------------------

The trunk has one lane per reference bank. A lane is {valid, list,
row[6:0], 12 samples}, 129 bits, so the trunk is 1,548 bits wide. Each bank
read is placed on its lane once, from a launch register in the pin channel
of its bank's pair, and is taken by every tile whose patch needs that row.
With the launch registers in the middle of the strip, every bank's read
data ran into the middle and the lanes ran out past it again, and the
global route overflowed at the two ends of the fetch region; from the
channels the farthest one-cycle tap is about 680 um away
(``runs/2026-12-26-launch-channels.rst``). Tiles 3 to 8 take the launch
lanes. The three tiles at each end (0 to 2 and 9 to 11) take them from a
copy of the launch registers, one cycle later, placed above the channel
between the end tiles and the middle ones. From a copy through the trunk
and the tap into the tile's lane register is one cycle. The launch
register holds the row as read and the copy its inverse, so that each
flop's inverting output drives the next stage with no inverter between.
The launch registers are clocked 100 ps ahead of the registers' mean,
because their data come from the SRAM beside them with over 500 ps to
spare, while their lanes run up to 680 um in one cycle
(``runs/2026-12-27-lane-clocks.rst``).

Lane valid comes from an ungated register that clears in every cycle without
a read. Only the list, row and data registers are gated, because a held lane
must never look like a fresh row. All lane valids also clear on the first
header beat of a reference load.

A tile states a patch on its ``fetch_*`` outputs (list, first column
group, whether it spans the next group, top row, height) and toggles
``fetch_seq`` for each new patch. It keeps two capture buffers, and states
the next patch as soon as the fetch has taken the previous request, so the
fetch issues the rows of two patches back to back. From a request to its
first row there are nine registers (request, requester, address, bank pins,
SRAM, launch, end-tile copy, lane, capture), so with one patch at a time an
11-row patch would take about 20 cycles against 15 for the filter.

The fetch keeps one requester per tile. A patch row of groups g and g+1 lies
in two neighbouring banks, so the requester holds a mask of one or two banks
and rotates it by one bank with every row. In each cycle a requester moves
on when no other requester on either of its banks has a lower {row, list},
and each bank reads the row of the requesters that move on. Requesters with
the same key read the same address, so a row read for one tile is multicast
to every other tile that needs it at that moment. Both banks of a row are
read in the same cycle, so the arbitration compares 66 pairs of requesters,
and the address registers are followed by a second stage next to the macros.
The arbitration and the requesters form a loop of one cycle and are placed
together in the middle of the strip.

The fetch tells each tap, five cycles after a row's arbitration, the bank of
group g and whether the row has a second group. Of two neighbouring banks
one is even and one is odd, so the tap selects one even and one odd trunk
lane (a six-way multiplexer each) and swaps them when group g lies in an odd
bank. Lane a and lane b then carry the row that the tile's requester read,
258 bits in all plus ``lane_seq``. Both lanes are 0 in every cycle without a
row of the tile's own, so the lane registers of an idle tile never toggle.

Reading both banks of a row together costs rate. On the workload run the
requesters move on 7.4 times a cycle, the banks read 7.3 rows a cycle (61%
busy), and the run gives 655 subblocks per 1,000 cycles. Two requesters per
tile that moved on alone gave 690, at twice the arbitration and tap logic
and with the arbitration loop 700 ps over the period when placed.

Multicast is what makes the rate possible. A patch spans two column groups
unless it starts in the first two columns of a group, so it needs up to 22
bank reads. At 3 lanes the twelve tiles could ask for 264 reads every 15
cycles against 180 bank cycles, which neighbouring subblocks of one
candidate cover by sharing rows. The 0.8 subblocks a cycle below hold only
when no bank is contended.

Abort latency
-------------

The accumulate-and-compare that updates a cost is one cycle, because the
next dispatch depends on it. In that cycle the new cost is also compared with
the best and with the zero-residual threshold, and the results are
registered with the cost. Abort, retirement and skip act on them in the next
cycle, so that no path holds both the comparison and the choices that follow
it. The latency is counted from the cycle in which a tile registers a SAD.

=====  ==============================================================
cycle  register
=====  ==============================================================
0      SAD at the tile's output
1      SAD captured at the cost unit
2      per-tag sum of the SADs of that cycle
3      new cost and its comparisons
4      abort flag in the cost unit
5      abort in the top's broadcast register, next to the tile gates
6      abort in every tile's aborted flag, which drops the tag's work
       and updates the tile's gating enables
=====  ==============================================================

The broadcast register at cycle 5 also opens every tile's clock gate for
the two cycles after a start, abort or flush, because a gated tile would
otherwise miss a one-cycle pulse. The specification's limit is 7 cycles,
which leaves one stage for a repeater register on the long wires if
placement needs it. Gating enables are
always driven from a register next to the gate, because the clock arrives
early at a gate.

A candidate never retires in the cycle right after the best has changed,
because its registered comparisons were then made against the earlier
best. It retires or is aborted one cycle later, as its comparison with the
new best decides.

Clocks, resets and modes
------------------------

=============  ==============  =============  ================================
clock          ``func``        ``shift``      domain
=============  ==============  =============  ================================
``clk``        1.0 GHz         100 MHz        everything but the register port
``reg_clk``    200 MHz, async  100 MHz        register port logic
=============  ==============  =============  ================================

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in both modes,
with 5% OCV. Hold is signed off at FF as well as at SS. The register block
lives in the ``clk`` domain and meets the ``reg_clk`` port logic through a
four-phase handshake over ``msd_sync`` synchronisers, so the two clocks have
no timed path between them.

Each domain is reset alone by its own pin (``rst_n`` or ``reg_rst_n``). The
pin is synchronised to its clock for both assertion and release, and a second
synchroniser carries ``rst_n`` into the ``reg_clk`` domain. When a reset pin
falls, the handshake outputs of the ports it closes go low at the second edge
of the port's clock, and the logic behind those ports is reset one edge
later. Each port has a two-flop synchroniser of its own for its close flag
(``reg_ack`` has one for each reset), which masks the port flop's output and
clears the flop an edge later. Each handshake output comes through one gate
from the port flop and the last stage of each of its close synchronisers, so
a neighbour that is not in reset never samples a changing output, and no
port accepts a transfer while the logic behind it is in reset. The full
rules, including what is lost and when a port opens again, are in
``doc/interface.rst``.

The tiles get a registered copy of the core reset, which is an ordinary
synchronous input inside the tile. Every clock gate is open while its domain
is in reset, at both levels, so that gated registers take their reset. The
core reset must be held for at least 16 ``clk`` cycles, so that every tile
sees it on several clocked edges. The RTL has no asynchronous reset, because
ASAP7's scan flops have none.

Each tile's clock pin is gated in the top by an enable that is high while
the tile has commands outstanding, while its ``busy`` output is high, during
the two cycles after a start, abort or flush, and during reset. Inside the
tile, unit gates stop the filters and the patch store when they have no
work, and the bus launch register of each lane has its own gate. At least 92%
of all flops sit behind a gate. An idle tile's tap holds its lanes at 0 and
its gated input registers hold the filter inputs still. This is what the
partial-load limit (8x8 CUs on tiles 0 to 3, at most 50% of full load) rests
on.

In ``shift`` mode ``scan_en`` is high, every ``msd_cgate`` passes the clock
through its test enable, and both clocks run at 100 MHz. Scan replaces every
flop but the synchronisers' first stages. Each tile has four chains. The
top's RTL joins tile chain k of every second tile into chain k (even tiles)
or k + 4 (odd tiles), west to east, so that equivalence sees the tiles'
scan pins as the RTL connects them. The flow then puts the top's own flops
of each chain between its last tile and its ``scan_out`` pin, so the eight
chains start and end on the west edge.

Floorplan
---------

The floorplan follows the data flow. Reference and source enter on the
north edge above the middle of the die, candidates and decisions enter and
leave in the middle of the south edge, and the register port, clocks and
resets are on the west edge. The two neighbours on the long edges fix an
outline of about 6:1.

* The 14 SRAMs stand along the north edge in the middle. Reference banks 0
  to 5 and 6 to 11 form facing pairs (MY and R0) with a 30 um pin channel in
  each pair. The two source banks stand on both sides of a 200 um control
  area in the middle, their pins facing it. A macro is 16.72 x 84 um, so
  the band is about 698 um wide. The pin channels hold the hold buffers
  that the SRAM inputs need.
* The control area holds the intake, vector derivation, dispatch, cost,
  decision output, register block and both loaders, with the ``ref_*`` and
  ``src_*`` pins on the north edge above it. The two loaders read each
  other's next state in the same cycle, so they stand together.
* The ``cand_*`` and ``dec_*`` pins stand in the middle of the south edge,
  and their port registers (the intake's two beat buffers and
  ``cand_ready``, the decision port register, ``dec_valid`` and the queue
  pointers that ``dec_ready`` moves) in a 200 um region below tiles 5 and 6.
  From there to the control area is about 150 um, one registered hop.
* The tile row runs along the south side, about 11 um above the south edge,
  with channels of 8 um (at most 10 um) that carry only routing and supply
  straps.
* Between the SRAM band and the tile row a central strip holds the trunk,
  the twelve taps in regions above their tiles, the fetch's requesters
  and arbitration in a 320 um region in the middle, under the control
  area, and each copy of the launch registers in a 60 um region above the
  channel between tiles 2 and 3 (8 and 9). The launch registers stand in
  the SRAM pin channels.
* The west end of the band holds the register port, its synchronisers, the
  reset synchronisers and the clock entry.

Tiles route on M1 to M5 and have their supply pins on M5. The top routes
signals on M1 to M7 and uses M8 and M9 for its supply mesh.

Sizes and margins
-----------------

The sizes below are estimates until they are replaced by figures from
synthesis and layout.

Tile area (estimate). A tile of about 25,000 cells, with about 4,000 scan
flops, has about 3,500 um2 of cells. At 60% placed utilization its core is
about 5,800 um2, for example 89 x 65 um (5,785 um2). Clock tree, hold buffers
and repair add 8 to 24% of cell area in this kit, which brings the routed
tile to between 65% and 75%. The tile must route at that figure.

Strip height (estimate). About 2,000 wires run east and west under the SRAM
block: the trunk (1,548), the command bus, the SAD returns, and the start,
abort and enable wires. M4 and M6 are the horizontal layers below M7, with
pitches of 48 nm and 64 nm. Upright SRAMs block M1 to M4, so a vertical cut
through the SRAM block offers:

=====================  ===========  =======  ======
region                 layers       height   tracks
=====================  ===========  =======  ======
over the SRAMs         M6           84 um    1,312
central strip          M4 and M6    30 um    1,094
over the tiles         M6           65 um    1,016
total                                        3,422
=====================  ===========  =======  ======

At 60% track use that carries about 2,050 wires. An 18 um strip would give
2,984 tracks and about 1,790 wires, too few, so the strip is at least 30 um.

Outline. The outline follows from the measured tile. Its placed cells and
scan twins cover 6,919 um2 (6,293 um2 and 626 um2, run record of the tile
core), so 60% utilization asks for a core of 11,540 um2. The tile is
108.108 x 106.92 um of core in a die of 108.972 x 108.0 um. Twelve tiles and
eleven channels of 8 um (at most 10 um) make a row of 1,395.7 um, and with
10.1 um at each end the die is 1,415.988 um wide. At 6:1 it would be
236.0 um high, 334,173 um2. Above the 108 um tile row and the 10.8 um south
margin, the 84 um SRAM band and the 2.16 um north margin, such a die leaves
a central strip of 31 um.

The first global routes of the placed top (three congestion iterations,
0.25 of every layer held back) measured the strip. At 30 um they overflowed
by 206,255, mostly on M4, M2 and M6 in the strip and over tiles 3 to 8. At
45 um the overflow fell to 51,539, so the strip is 45 um and the die
1,415.988 x 250.56 um, 354,790 um2 and 5.65:1, which is 6.2% more area than
the 6:1 outline. Laying the SRAMs down (R90) in two rows would free about
40 um of height, but would turn their M4 pins to a horizontal edge, and has
not been tried.

Top cell count (estimate). The planned 18,000 cells of the top leave out the
taps (about 9,300 cells), the lane launch registers (1,548 flops), the trunk
repeaters and the SRAM input hold buffers, so we expect about 27,000
synthesized and 45,000 placed cells in the top.

IR drop. The specification allows 3% static drop per rail. Because the drops
of the two levels add, it is shared as 1.0% (6.3 mV) inside the tile and 2.0%
(12.6 mV) in the top, against bump feeds on M9, counting 3 mW for each SRAM.
The 14 SRAMs alone draw 42 mW, about 67 mA at 0.63 V.

Port budgets. A budget is the external delay on every signal of the port,
inputs and outputs alike, counted from the mean clock arrival at the port
registers. What is left inside is the period less the budget and the 30 ps
setup uncertainty. Every port is registered close to its pin.

=================  ========  ======  =============
port               budget    period  left inside
=================  ========  ======  =============
``ref_*``          400 ps    1.0 ns  570 ps
``src_*``          400 ps    1.0 ns  570 ps
``cand_*``         450 ps    1.0 ns  520 ps
``dec_*``          500 ps    1.0 ns  470 ps
``reg_*``          2.0 ns    5.0 ns  2.97 ns
every port, shift  2.0 ns    10 ns   7.97 ns
=================  ========  ======  =============

Timing and power figures that touch an SRAM rest on the kit's typical-only
Liberty for ``fakeram_256x128``, derated by 10%, and are estimates. The SS
corner with 5% OCV covers within-die variation, in the way described in
"Managing Process Variation in Intel's 45nm CMOS Technology" (Intel
Technology Journal, vol. 12, no. 2, 2008), in its abstract on systematic and
random within-die variation.

Measured sizes
~~~~~~~~~~~~~~

The first synthesis of both levels (recorded in ``runs/``) came out far
above the plan. The horizontal filter alone costs about 3,000 cells a lane
(6,989, 10,205 and 12,905 cells at 2, 3 and 4 lanes), but the rest of the
tile is larger than the plan assumed: the vertical filter holds 16
variable-coefficient products and two 11 x 4 stores of 16-bit values, and
the patch store two capture buffers and a filter buffer of 1,210 bits each.

============  ============  ==========  ==================================
level         planned       measured    note
============  ============  ==========  ==================================
``msd_tile``  25,000 cells  50,943      3,873 of them ABC fanout buffers,
                                        6,680 um2, 8,587 flops
``msd_top``   18,000 cells  107,449     taps 28,680, vector derivation
                                        23,615, fetch 17,168, 15,471
                                        ABC fanout buffers
============  ============  ==========  ==================================

Two lanes would come nearest the planned tile size, but a tile then needs
22 cycles for an eight-tap subblock, so twelve tiles reach at most 545
subblocks per kcycle against the goal of 770. ``HFILT_LANES`` therefore
stays at 3, and the size is cut elsewhere where it can be.

With 6,680 um2 of cells the tile core at 60% is about 11,100 um2. The first
placement kept the planned tile width of 89.1 um, so the tile core became
89.1 x 115.8 um and the top 1,170 x 245 um, only 4.8:1. To hold about 6:1
the tiles must be wider and lower instead. With a tile of ``w`` by ``h`` um,
8 um channels and the 131 um of strips and SRAM band above the row, 6:1
needs ``12w + 108 = 6(h + 131)``, and with ``wh = 11,100`` that gives a tile
of about 108 x 103 um and a die of about 1,403 x 234 um. These figures will
move with the RTL until it is frozen.

Throughput
----------

``HFILT_LANES`` (planned 3, accepted 2 to 4) sets the size of the tile and its
rate. A uni-predicted eight-tap subblock takes 44 horizontal outputs (11 rows
of 4), a six-tap one 36, and bi-prediction doubles either.

=================  ==============  ====================================
``HFILT_LANES``    eight-tap uni   six-tap uni
=================  ==============  ====================================
2                  22 cycles       18 cycles
3                  15 cycles       12 cycles up to L = 4, (44 + L) / 4
                                   beyond (12.5 at L = 6, 13 at L = 8)
4                  11 cycles       9 cycles up to L = 7, L + 2 beyond
=================  ==============  ====================================

The figures are those a tile keeps with commands back to back, where L is
the number of cycles from a request to its first row on the lanes (6 to 8
from the top's fetch). The filter alone would take a six-tap subblock every
12 cycles at three lanes and 9 at four. At three lanes the tile's four
command entries hold it back once L exceeds 4 ("Tile pipeline"). At four
lanes the next request reaches the fetch L + 2 cycles after the previous
one was taken, which exceeds a 9-row patch once L passes 7.

At 3 lanes the twelve tiles evaluate 12/15 = 0.8 eight-tap subblocks a cycle
when no bank is contended. The workload run of the testbench is a stream of
64x64 CUs with five uni-predicted eight-tap candidates each and no early
termination. It has three CUs, each at column 40 and row 32 of a list 0
window loaded for it (columns 40 to 103, rows 32 to 95), and their
candidates are subblock-temporal. For each CU a vector is drawn within 4
samples either way in each component, the last candidate's 8x8 vectors are
spread uniformly over 3 samples either way about it, and the four before it
move each of those vectors by 3.5, 2.5, 1.625 and 0.75 samples in a random
direction, so that the costs fall in list order and no candidate is aborted.
The rate depends on these vectors, because they decide how many reference
rows neighbouring subblocks share. The run prints
``FIGURE subblocks_per_kcycle N``, counted from each CU's first accepted
candidate beat to its accepted decision. A CU is 1,280 subblocks, or 1,600
cycles at 0.8, and filling and draining the tiles add about 45 cycles, so
the goal is at least 770.

Loads lie outside that figure. The banks are single-ported, a 64x64 source
fills both source banks, and the load ports stay closed from the end of a
source load until the CU's decision, so the next CU cannot load while one is
evaluated. The run also prints ``FIGURE stream_subblocks_per_kcycle N`` over
the whole stream, loads included, which is recorded without a goal.
