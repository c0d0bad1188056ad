Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below comes with the case that fails, and each fix with the test
or run that covers it. Rows R1 to R14 are from the review of the plan, S1 to
S4 from a second review of the interface, and D1 and D2 are findings of our
own that got the same treatment. The status column says whether the cover is a
testbench run, an assertion, a flow run, or still planned.

Bench runs are named after their ``+test=`` argument. Assertions are named by
what they check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - Back-to-back 8x8 CUs with three uni candidates: B and C dispatch while
       A's SADs still return, so three candidates need a running cost at
       once. A cost unit for two drops or merges C's SADs.
     - serious
     - Cost, count and abort state for four tags. A candidate waits for a free
       tag before it dispatches.
     - run ``b2b_8x8`` against the model, assertion "live tag never
       reissued" in ``msd_cost`` and ``msd_dispatch``
     - bench run, assertion
   * - R2
     - Core reset at power-up or mid-traffic: the tile gate enable clears
       with reset before the tile sees its reset copy, so an idle tile keeps
       unknown ``sad_valid`` and ``cmd_ready``, and a stale SAD lands in a
       later candidate.
     - serious
     - Every gate enable at both levels is open while its domain is in
       reset. The core reset lasts at least 16 ``clk`` cycles.
     - run ``reset`` (mid-traffic core reset), gatesim from random starts,
       four-state Icarus run with no control output unknown after reset
     - bench run, four-state run planned
   * - R3
     - The last candidate of a 64x64 CU is aborted as tile 7 registers a SAD
       for it. Occupancy drops, the gate shuts with ``sad_valid`` high, and
       the stale SAD aborts a good candidate once the tag is reused.
     - serious
     - Tile output ``busy``. The gate enable is occupancy or ``busy`` or
       reset. The cost unit takes a SAD only from a tile with work
       outstanding for that tag.
     - run ``abort_skip`` (abort and skip on the last subblocks, then 8x8
       CUs) against the model
     - bench run
   * - R4
     - A command sent just before an abort lands after the abort pulse has
       passed, and the tile evaluates a subblock of an aborted candidate.
     - minor
     - An aborted flag per tag in every tile, kept until the tag's next
       start. Commands for an aborted tag are dropped.
     - assertion "no SAD for an aborted tag" in the tile, run ``abort_skip``
     - assertion, bench run
   * - R5
     - ``cand_valid`` held high as ``rst_n`` falls: with a plain synchronised
       reset ``cand_ready`` stays high for two cycles and two beats are lost,
       and the ``reg_clk`` side never sees ``rst_n``.
     - serious
     - Reset synchronised per domain, ``rst_n`` also carried into the
       ``reg_clk`` domain, ports closed while the logic behind them is in
       reset, lost transfers specified (later refined by S4).
     - run ``reset``: each reset alone with every valid held high, in
       mid-traffic, and an access on every port in the first cycle after
       each reset ends
     - bench run
   * - R6
     - Bank 4's last read for one CU left list 0 row 57 on its gated lane.
       After a window reload, a tile whose patch covers rows 50 to 60
       captures the stale row.
     - serious
     - Lane valid from an ungated register that clears in every cycle
       without a read. All lane valids clear on a reference load header.
     - run ``reload`` against the model, assertion "lane valid only after a
       read" in ``msd_trunk``
     - bench run, assertion
   * - R7
     - Candidate 1 already costs 9,000 when candidate 0 finishes at 6,000,
       but its next SAD comes 15 cycles later, so its abort is late.
     - minor
     - Every cost in flight is compared with the best in the cycle in which
       the best changes.
     - abort latency check over a bi and uni mix, counted from the cycle in
       which a cost exceeds the best
     - planned
   * - R8
     - Every candidate of a CU reaches outside the window, none finishes, and
       the decision has nothing to name.
     - minor
     - A "no candidate" bit in the decision word.
     - run ``out_of_range``
     - bench run
   * - R9
     - A candidate aborted at subblock 40 would have left the window at
       subblock 200, so an out-of-range report depends on early termination.
     - minor
     - The decision does not report out of range. ``RANGE_COUNT`` counts only
       candidates found out of range, and its description says so.
     - the model compares decisions only, run ``regs`` reads the counters
     - bench run
   * - R10
     - 64x64 CU, five uni eight-tap candidates, every candidate starting at
       tile 0: tiles 0 to 3 take 110 subblocks, the rest 105, so the rate is
       0.776 a cycle.
     - serious
     - CUs of twelve subblocks or more start each candidate at the tile after
       the previous candidate's last. The goal is 770 per kcycle.
     - run ``workload``, ``subblocks_per_kcycle`` against 770
     - bench run
   * - R11
     - A 64x64 source fills both source banks, so loads cannot overlap
       evaluation and a stream runs well under the evaluation rate.
     - minor
     - The figure counts evaluation only, and the specification says why.
       A second figure covers the whole stream.
     - run ``workload`` prints ``stream_subblocks_per_kcycle``
     - bench run
   * - R12
     - An 18 um central strip has 656 M4 and M6 tracks for about 2,000 wires
       that cross under the SRAM block, where the SRAMs block M1 to M4.
     - serious
     - A strip of at least 30 um, with M6 over the SRAMs and the tiles. Tiles
       of about 89 x 65 um, die about 1,170 x 195 um. R90 SRAMs only after a
       pin-access trial.
     - the top's first global route with its congestion map, before the
       outline is frozen
     - flow run, open: 395,564 overflow, mostly beside and between the
       SRAMs, where the placer put the taps and the fetch
   * - R13
     - Taps, launch registers, trunk repeaters, SRAM hold buffers and other
       logic come to about 43,000 placed cells in the top against 18,000.
     - minor
     - Expect about 27,000 synthesized and 45,000 placed cells in the top,
       and correct the planned size from the first synthesis.
     - the first synthesis cell counts of both levels in ``runs/``
     - flow run, open: the top synthesizes to 96,157 cells
   * - R14
     - 3,500 um2 of synthesized cells in a 5,800 um2 tile core is already
       60%, before clock tree, hold buffers and repair add 8 to 24%.
     - minor
     - 60% is the placed utilization, and the tile core must absorb the
       growth and still route.
     - the tile's utilization check at placement and after routing
     - flow run: 59.9% placed with scan flops counted; routing not run
   * - S1
     - Nothing tied a load to its CU, so a later load could overwrite samples
       that a CU still needed, or a CU could start on old data.
     - serious
     - Reference loads first, then the source load whose header gives the
       size. Its last beat closes both load ports until that CU's decision,
       and evaluation waits for that beat.
     - runs ``reload`` and ``backpressure`` (candidate port delayed against
       the loads)
     - bench run
   * - S2
     - A tile could not tell that an aborted tag had been reused, and missed
       broadcasts while its clock was off.
     - serious
     - A start broadcast before each tag's first command. Every tile's gate
       open for two cycles after each start, abort or flush. A tag is freed
       only when no tile shows it in ``tag_busy``, at least four cycles after
       its abort.
     - runs ``b2b_8x8`` and ``abort_skip``
     - bench run
   * - S3
     - Affine derivation lacked the standard's fallback to the CU-centre
       vector when the memory bandwidth test fails (bi limit 225, uni 165 in
       each direction). Example: 16x16 CU, control vectors (0,0) and (256,0)
       on both lists, bxWX4 * bxHX4 = 17 * 17 = 289 > 225.
     - serious
     - The fallback of H.266 clause 8.5.5.9 in vector derivation and in the
       model. The example takes the centre vector (128,128).
     - run ``affine_bi`` with that example and cases on both sides of each
       limit, and the model's self-tests
     - bench run
   * - S4
     - An asynchronously gated handshake output changed while a neighbour
       that was not in reset sampled it.
     - serious
     - Reset assertion synchronised to each port's clock, each handshake
       output through one gate from the port flop and its close flags'
       flip-flops, the logic behind a port reset one edge after the port
       closes.
     - run ``reset``
     - bench run
   * - D1
     - Out-of-order retirement: a later, cheaper candidate that finished first
       could abort the first candidate under the threshold and change the
       skip candidate.
     - serious
     - Candidates retire in list order, so the decision equals full
       evaluation in list order while CTRL does not change during the CU.
     - run ``abort_skip`` and the mixed runs (``affine_bi``, ``sbtmvp_bi``)
       against the model
     - bench run
   * - D2
     - The fetch of a patch serialises with the previous one. From the tile's
       request to its first row there are seven registers (request, slot,
       bank pins, SRAM, launch, lane, capture), so an 11-row patch takes
       about 18 cycles against 15 for the filter. A tile then runs one
       eight-tap uni subblock every 18 cycles, 0.66 a cycle over twelve
       tiles, under the 0.8 that the 770 goal needs.
     - serious
     - A second capture buffer in the tile, which states its next patch
       once the fetch has taken the previous one, and a tap that follows the
       banks of the rows in flight. The workload then showed the real limit:
       a 64x64 CU kept only six or seven of the twelve banks busy. The banks
       are now skewed by row (group g of row r in bank (g+r) mod 12). Run
       ``workload`` went from 498 to 698 per kcycle, still under 770: the
       banks are 69% busy and tiles wait for rows 40% of the time in part.
       Reading both groups of a row together, which halves the
       arbitration and the taps, then gave 655.
     - the tile testbench's rate on a stall-free trunk, run ``workload``
     - open, 655 of 770
