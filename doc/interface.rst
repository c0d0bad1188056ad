Lobaye-MSD interface
====================

Lobaye-MSD takes a coding unit (CU) as a window load, a source load and a
list of merge candidates, and returns one decision word for it. This page
gives every port's beat format, the register map and what is seen at the
ports and registers. Bit fields are little-endian, and every motion vector
component is an 18-bit two's complement value in 1/16 sample.

Ports of ``msd_top``
--------------------

==============  =========  =====  ============================================
port            direction  width  use
==============  =========  =====  ============================================
``clk``         in         1      core clock, 1.0 GHz
``rst_n``       in         1      core reset, active low, asynchronous
``reg_clk``     in         1      register port clock, 200 MHz, asynchronous
``reg_rst_n``   in         1      register port reset, active low
``ref_valid``   in         1      reference load beat valid
``ref_ready``   out        1      reference load beat accepted
``ref_data``    in         128    reference load beat
``src_valid``   in         1      source load beat valid
``src_ready``   out        1      source load beat accepted
``src_data``    in         128    source load beat
``cand_valid``  in         1      candidate beat valid
``cand_ready``  out        1      candidate beat accepted
``cand_data``   in         128    candidate beat
``dec_valid``   out        1      decision valid
``dec_ready``   in         1      decision accepted
``dec_data``    out        64     decision word
``reg_req``     in         1      register request
``reg_we``      in         1      register write
``reg_addr``    in         16     register byte address
``reg_wdata``   in         32     register write data
``reg_ack``     out        1      register acknowledge
``reg_rdata``   out        32     register read data
``scan_en``     in         1      scan shift enable
``scan_in``     in         8      scan chain inputs
``scan_out``    out        8      scan chain outputs
==============  =========  =====  ============================================

A beat moves on a rising ``clk`` edge at which valid and ready are both high.
Valid must not depend on ready. Every handshake output (``ref_ready``,
``src_ready``, ``cand_ready``, ``dec_valid``, ``reg_ack``) comes through one
gate from the port's own flip-flop and the flip-flop of its close flag
(``reg_ack`` has a close flag for each reset).

Order of loads and candidates
-----------------------------

Each CU is brought in as follows:

1. Zero or more reference loads. A CU may reuse the window that is already
   in the banks.
2. Exactly one source load. Its header states the CU size.
3. The CU header and its candidate records on the candidate port. They can
   be offered before, during or after the loads, but the candidate port can
   hold ``cand_ready`` low until the CU's source load has ended, so neither a
   load nor ``dec_ready`` may wait for ``cand_ready``.

The last beat of the source load closes both load ports (``ref_ready`` and
``src_ready`` low) until the decision of that CU has been written into the
decision queue. Evaluation of a CU starts only when both its CU header and
the last beat of its source load have been accepted. So a load can never
overwrite samples that a CU still needs, and a CU never starts on old data.
The CU header's size must equal the source header's size; the block uses the
source header's size to address the source banks and the CU header's size
for everything else.

Reference load (``ref_data``)
-----------------------------

A reference load is a header beat followed by row beats.

============  =====================================================
bits          header beat
============  =====================================================
[0]           list (0 or 1)
[14:8]        first row (0 to 127)
[22:16]       number of rows minus 1
other         0
============  =====================================================

Each row is sent as 12 beats, column group 0 first. Beat ``b`` of a row
carries window columns ``12b`` to ``12b+11``, with column ``12b+i`` in bits
``[10i+9:10i]`` of ``[119:0]``. Bits ``[127:120]`` are ignored. The window of
one list is 144 columns by 128 rows of 10-bit luma samples, and the first row
plus the number of rows must not exceed 128. The first header beat of a load
clears every lane valid of the reference bus.

Source load (``src_data``)
--------------------------

============  =====================================================
bits          header beat
============  =====================================================
[1:0]         width code, width = 8 << code (8 to 64)
[3:2]         height code, height = 8 << code
============  =====================================================

The header is followed by two beats for each 4x4 block of the CU, blocks in
raster order. The first beat carries rows 0 and 1 of the block and the second
rows 2 and 3. Within a beat, sample (row r, column c), r in 0..1 and c in
0..3, is in bits ``[10(4r+c)+9 : 10(4r+c)]`` of ``[79:0]``. The load ends on
the last beat of the last block: ``2 * (w/4) * (h/4)`` beats after the
header. Bits that this section does not name are sent as 0.

Candidate port (``cand_data``)
------------------------------

Bits [127:125] give the beat type. Bits that this section does not name are
sent as 0.

====  ===================================================================
type  beat
====  ===================================================================
0     CU header
1     affine candidate, list 0 vectors (or list 1 vectors for a list 1
      uni candidate)
2     affine candidate, list 1 vectors of a bi-predicted candidate
3     subblock-temporal candidate header
4     subblock-temporal vector beat
====  ===================================================================

CU header (type 0):

============  =====================================================
bits          field
============  =====================================================
[1:0]         width code, width = 8 << code
[3:2]         height code, height = 8 << code
[9:4]         QP (0 to 63)
[13:10]       number of candidates minus 1 (1 to 16 candidates)
[21:14]       CU left column in the window (0 to 143)
[28:22]       CU top row in the window (0 to 127)
[39:32]       CU identifier, returned in the decision
============  =====================================================

Affine candidate (type 1, followed by one type 2 beat when bi-predicted):

============  =====================================================
bits          field
============  =====================================================
[17:0]        control point 0, horizontal
[35:18]       control point 0, vertical
[53:36]       control point 1, horizontal
[71:54]       control point 1, vertical
[89:72]       control point 2, horizontal (six-parameter only)
[107:90]      control point 2, vertical (six-parameter only)
[108]         six-parameter model
[110:109]     prediction lists: 01 list 0, 10 list 1, 11 both
============  =====================================================

The type 2 beat uses bits [107:0] in the same layout for list 1. Its other
fields are ignored.

Subblock-temporal candidate (type 3, then one type 4 beat for each 8x8
subblock in raster order, ``(w/8) * (h/8)`` beats):

============  =====================================================
bits          type 3 field
============  =====================================================
[1:0]         prediction lists: 01 list 0, 10 list 1, 11 both
============  =====================================================

============  =====================================================
bits          type 4 field
============  =====================================================
[17:0]        list 0 vector, horizontal
[35:18]       list 0 vector, vertical
[53:36]       list 1 vector, horizontal
[71:54]       list 1 vector, vertical
============  =====================================================

The vectors of a list that the candidate does not use are ignored. Each 4x4
subblock takes the vector of the 8x8 subblock that contains it.

Evaluation
----------

Subblocks are 4x4 luma blocks, numbered in raster order within the CU. Affine
subblock vectors follow the derivation from control point vectors of the VVC
standard (ITU-T H.266, clause 8.5.5.9), with its fallback to the CU-centre
vector, rounding and clipping. The fallback applies the standard's
bi-prediction bound (a reference block of at most 225 samples) to a
bi-predicted candidate and its two uni-prediction bounds (165 samples) to a
uni-predicted one, each list on its own. Affine subblocks use the six-tap luma filter
and all others the eight-tap filter (H.266, clause 8.5.6.3.2), with the
shifts for 10-bit samples, followed by the default weighted prediction
(clause 8.5.6.6.2): uni-prediction rounding, or the bi-prediction average.
The cost of a subblock is the sum of absolute differences against the source
block, and a candidate's cost is the sum over its subblocks.

A subblock's patch is ``4+T-1`` samples square for a filter of ``T`` taps,
with its top-left sample at column ``x0 + 4*sx + (mvx >> 4) - (T/2 - 1)`` and
row ``y0 + 4*sy + (mvy >> 4) - (T/2 - 1)``. The whole patch must lie in the
window (columns 0 to 143, rows 0 to 127), whatever the phase, or the
candidate is out of range. A bi-predicted subblock needs both of its patches
in the window.

When CTRL does not change during a CU, its decision is the outcome of
evaluating every candidate in full, in list order:

* A candidate that is out of range is never chosen.
* With skip enabled, the first candidate in list order whose cost is under
  the CU's zero-residual threshold ends the CU as skip.
* Otherwise the lowest-cost candidate is chosen, the earlier one on a tie.
* If no candidate is in range, the decision says "no candidate".

The zero-residual threshold is ``THRESHOLD[QP] * (w*h/16)``, with the table
entry sampled when the CU's evaluation starts.

The block reaches the same decision with early termination. Candidates retire
in list order. A candidate whose running cost exceeds the cost of the best
retired candidate is aborted. A candidate whose subblocks have all returned
retires once every earlier candidate has retired or been aborted.

Decision word (``dec_data``)
----------------------------

============  =====================================================
bits          field
============  =====================================================
[7:0]         CU identifier
[11:8]        chosen candidate index (0 when there is none)
[12]          skip
[13]          no candidate
[37:16]       cost of the chosen candidate (0 when there is none)
other         0
============  =====================================================

Register port
-------------

The port runs on ``reg_clk`` with a four-phase handshake. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` is high. ``reg_rdata`` is valid while
``reg_ack`` is high after a read. The requester then lowers ``reg_req``, the
block lowers ``reg_ack``, and the next request may start once ``reg_ack`` is
low. Addresses are byte addresses of 32-bit registers; bits [1:0] are
ignored. An unmapped address reads 0 and ignores writes.

==========  ===========  ======  ============================================
address     name         access  reset value and use
==========  ===========  ======  ============================================
0x0000      ID           RO      0x4D534401
0x0004      CTRL         RW      0x00000003: [0] skip enable, [1] abort
                                 enable, [8] clock gate override (every gate
                                 open)
0x0008      STATUS       RO      [0] CU under evaluation, [1] load ports
                                 open, [2] decision queue not empty
0x0100+4q   THRESHOLD    RW      [11:0] zero-residual threshold per 4x4 block
                                 for QP q (q = 0 to 63), reset value 4*(q+4)
0x0200      CU_COUNT     RO      decisions written
0x0204      SKIP_COUNT   RO      skip decisions
0x0208      DONE_COUNT   RO      candidates retired
0x020C      ABORT_COUNT  RO      candidates aborted by cost
0x0210      RANGE_COUNT  RO      candidates found out of range
0x0214      SAD_COUNT    RO      subblock SADs accepted
==========  ===========  ======  ============================================

Only bits [0], [1] and [8] of CTRL and bits [11:0] of THRESHOLD can be
written; the others read 0.
Counters are 32 bits, wrap, and are cleared by a write of any value. A cost
is under the threshold when it is strictly less than it.
``RANGE_COUNT`` counts only the candidates that were found out of range: a
candidate aborted by cost before its out-of-range subblock is reached is not
counted, so the figure depends on early termination.

Where requests meet
-------------------

* A CTRL write acts at once, also on a CU under evaluation, which can then
  end as skip at any later candidate that retires under its threshold.
* A THRESHOLD write during a CU affects only CUs whose evaluation starts after
  the write has completed. A CU whose evaluation starts between ``reg_req``
  and ``reg_ack`` of a THRESHOLD write can use either value.
* A counter read returns its value at one ``clk`` edge between the request
  and the acknowledge. A counter takes in an event up to three ``clk``
  cycles after it happens, because the events are registered on their way
  from the units to the register block. A write that clears a counter in the
  same edge as an increment leaves it at 0.
* A load beat offered while the load ports are closed waits. A reference
  header offered while a source load is in progress waits until the source
  load ends, and then until the decision.
* The decision queue holds four decisions. When it is full the block stops
  evaluating.

Resets
------

Each reset pin is synchronised to its own clock, for assertion and release.
When ``rst_n`` falls, ``ref_ready``, ``src_ready``, ``cand_ready``,
``dec_valid`` and ``reg_ack`` go low at the second ``clk`` (``reg_clk`` for
``reg_ack``) edge after the fall, and the logic behind the ports is reset one
edge later. A beat accepted before its port closes is discarded by the reset.
``reg_rst_n`` closes only the register port. ``rst_n`` must be held low for
at least 16 ``clk`` cycles, and ``reg_rst_n`` for at least 4 ``reg_clk``
cycles, with both clocks running. A port opens again at most 8 cycles of its
clock after its reset pin rises. Register contents are reset by ``rst_n``
only; the read data register is not reset.

A request that has been acknowledged ends at the first ``reg_clk`` edge
that sees ``reg_req`` low. It is not repeated if that edge comes while
``rst_n`` is low, and it may be repeated if that edge is the first one
after ``rst_n`` rises. A request that is still high at the first
``reg_clk`` edge after ``rst_n`` rises is carried out again, and ``reg_ack``
rises once more for it while ``reg_req`` is high. So is one that had not
been acknowledged when ``rst_n`` fell. The repeated access is the one
latched when the request started, even if ``reg_addr``, ``reg_we`` or
``reg_wdata`` have changed since ``reg_ack`` first rose. ``reg_ack`` rises
only while ``reg_req`` is high. A request held high through ``reg_rst_n`` starts anew after that reset, with
the values then on the pins.

Tile ports (``msd_tile``)
-------------------------

All signal pins are on the tile's north edge. Every output comes from a
flip-flop. Inside the tile ``rst_n`` is a synchronous reset.

================  ===  =====  ==============================================
port              dir  width  use
================  ===  =====  ==============================================
``clk``           in   1      gated core clock
``rst_n``         in   1      registered copy of the core reset
``cmd_valid``     in   1      command for this tile
``cmd_ready``     out  1      tile takes a command
``cmd_tag``       in   2      candidate tag
``cmd_pred``      in   2      lists used: 01, 10 or 11 (bi)
``cmd_six_tap``   in   1      six-tap filter (affine)
``cmd_l0_bank``   in   4      list 0 patch: column group of its first
                              column (0 to 11)
``cmd_l0_off``    in   4      list 0 patch: first column within that group
``cmd_l0_row``    in   7      list 0 patch: top row
``cmd_l0_fx``     in   4      list 0 horizontal phase
``cmd_l0_fy``     in   4      list 0 vertical phase
``cmd_l1_*``      in          the same five fields for list 1
``cmd_src``       in   160    source 4x4 block, sample (r, c) in
                              ``[10(4r+c)+9 : 10(4r+c)]``
``lane_seq``      in   1      ``fetch_seq`` of the request that the lanes
                              were tapped for
``lane_a_valid``  in   1      first lane: a row of the patch's first column
                              group is present
``lane_a_list``   in   1      its list
``lane_a_row``    in   7      its row
``lane_a_data``   in   120    its 12 samples
``lane_b_*``      in          the same for the next column group
``fetch_valid``   out  1      the tile wants rows
``fetch_list``    out  1      list of the newest requested patch
``fetch_bank``    out  4      column group of the patch's first column
                              (lane a)
``fetch_two``     out  1      the patch also spans group ``fetch_bank+1``
``fetch_row``     out  7      top row of the patch
``fetch_rows``    out  4      patch height (11 or 9)
``fetch_seq``     out  1      toggles for each new request
``sad_valid``     out  1      a SAD is returned (one cycle)
``sad_tag``       out  2      its tag
``sad_value``     out  14     4x4 SAD
``start_valid``   in   1      tag starts a new candidate: clear its aborted
                              flag
``start_tag``     in   2      that tag
``abort_valid``   in   1      abort a tag
``abort_tag``     in   2      that tag
``abort_flush``   in   1      with ``abort_valid``: abort every tag (skip)
``tag_busy``      out  4      the tile holds a command or a SAD of that tag
``busy``          out  1      command held, fetch request outstanding
                              (``fetch_valid`` high), abort or flush
                              pending, or SAD valid
``scan_en``       in   1      scan shift enable
``scan_in``       in   4      scan chain inputs
``scan_out``      out  4      scan chain outputs
================  ===  =====  ==============================================

A command moves in a cycle in which ``cmd_valid`` and ``cmd_ready`` are both
high. ``cmd_ready`` is high while at least one of the tile's command entries
(four, or six at ``HFILT_LANES`` = 4) is free. It is low from the second ``clk`` edge of a reset, and
after reset it falls only at the edge that ends a cycle in which the tile
took a command, because only a command fills an entry. The top relies on
this and raises ``cmd_valid`` only for a command that the tile will take in
that cycle, so a command is never on the bus for more than one cycle.

Column group ``g`` (window columns ``12g`` to ``12g+11``) of window row
``r`` is held in bank ``(g + r) mod 12``. The reference fetch keeps one
requester per tile, which walks the patch rows in order, one bank on per
row, and reads both groups of a row in the same cycle. It reads a row when
no other requester on either of its banks waits on a lower row, and every
requester waiting on exactly that row moves on with the same read. A new
request (``fetch_seq`` toggled, or ``fetch_valid`` risen) waits until the
previous one has issued every row, and is then taken from the ``fetch_*``
outputs. A tile therefore changes ``fetch_*`` only when ``lane_seq`` equals
``fetch_seq``, which shows that its previous request has been taken, and
keeps ``fetch_valid`` high until then. A tile that then holds nothing lowers
``fetch_valid`` within four cycles. A request's first row can reach the lanes
any number of cycles after the request is taken, from one on. ``lane_seq``
takes a request's ``fetch_seq`` once the request has been taken and every
row of the previous request has been on the lanes, and at the latest with
the request's first row.

The tap in front of a tile drives lane a from the trunk lane of the bank
that held the first group of the tile's row and lane b from the next bank,
with ``lane_seq`` the sequence bit of that request. The lanes are valid only
in the cycle that brings a row read for the tile, and lane b only when the
patch spans two groups. A tile captures every valid lane row whose list and
row match a missing row of the patch requested with ``lane_seq``. A tile keeps up
to two requested patches.

A tile drops a command whose tag is aborted, and any command or SAD it holds
for a tag when that tag's abort arrives. An abort and a command of the same
tag in one cycle drop the command. A SAD of the tag can still leave the tile
in the cycle after ``abort_valid``, and ``tag_busy`` is low for the tag from
the second cycle after it. A tag's aborted flag stays set until its
``start_valid``. The top sends ``start_valid`` for a tag before the first
command of each candidate and holds every tile's clock gate open for the two
cycles after a start, abort or flush, and frees a tag only when no tile shows
it in ``tag_busy``, at least four cycles after its abort.

SRAM and cell wrappers
----------------------

==================  ==============================================================
module              ports
==================  ==============================================================
``msd_sram``        ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
                    ``rdata[127:0]``; one ``fakeram_256x128``; read data is valid
                    in the cycle after a read and is undefined after a cycle with
                    ``ce`` low, so it is used only in that cycle
``msd_cgate``       ``clk``, ``en``, ``test_en``, ``gclk``; ``ICGx1_ASAP7_75t_R``
``msd_sync``        ``clk``, ``d``, ``q``; two flip-flops, parameter ``WIDTH``
``msd_sync_stage``  ``clk``, ``d``, ``stage_q``; one flip-flop kept apart from
                    every other, a stage of a port's close synchroniser
==================  ==============================================================
