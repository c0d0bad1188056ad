Workload rate at the dispatch and the reference fetch
=====================================================

At 643 subblocks per kcycle the dispatch's command register waited 1,878
cycles for its tile on the workload run, and in 862 of them the next queued
command was for a tile that could have taken it. Before changing the
dispatch we measured where the tiles' cycles go. A monitor bound into
``msd_dispatch``, ``msd_tile_ctrl`` and ``msd_ref_fetch`` (a scratch file,
not committed) counted every cycle in which the cost unit had a CU active.
The run is the usual one: the bench built by
``scripts/checks/bench_build.sh``, run as
``+verilator+seed+1 +test=workload +case=workload +period_ns=1``.

Where the cycles go
-------------------

Per tile, as a mean over the twelve tiles at e2ef787:

=================================================  ===========
tile state                                         cycles
=================================================  ===========
filter busy (320 subblocks of 15 cycles)           4,800
waiting for the rows of a captured patch           987
no command at all                                  21
filter idle with an entry free and no pass left    282
=================================================  ===========

A tile is almost never short of commands. Its four entries are all full
for about 40% of the run, so the command that the dispatch holds back is
usually one the tile could not have started any sooner. The tiles lose
their time in the reference fetch: the requesters were held back 12,137
cycles in all, about the same as the tiles' waits. The 282 cycles with an
entry free and nothing to fetch include the start of each CU.

With the reversed bank skew described below (on a copy), we also split the cycles in which a tile's
filter waited for its next patch by what that tile's requester was doing.
Of 9,116 such cycles the requester was held back on the awaited patch in
1,372 and walking it in 2,058. In 4,149 it had finished that patch and was
on the next one, so the last rows were still on their way to the tile. In
790 the request was not yet loaded, and in 747 the requester was idle
with the last rows still on their way or the patch not yet asked for.
Most of the wait is therefore latency that the tile's prefetch of one patch
does not cover, and contention adds to it by starting each walk late.

The goal leaves almost nothing for these waits. Filtering takes 4,800
cycles per tile with 3 lanes, and 3,840 subblocks at 770 per kcycle allow
4,987 cycles, so 187 remain for three CUs. Filling and draining alone use
most of that::

  MON cu start 2184 first offer +13 first filter +39 last filter +1892 end +1916
  MON cu start 6154 first offer +12 first filter +36 last filter +2001 end +2025
  MON cu start 10233 first offer +12 first filter +34 last filter +1920 end +1944

No tile filters in 175 cycles of the run, about 58 a CU against the 45
that the plan allows for filling and draining. The goal of 770 therefore
needs tiles that never wait for a row, and we see no way to reach that
from the dispatch or the fetch alone.

What was tried
--------------

Each attempt below was a patch on a copy of the sources at e2ef787, built
and run the same way. None of them is in the RTL.

=============================================================  =====
change                                                         rate
=============================================================  =====
none (e2ef787)                                                 643
out-of-order issue from the holding queue                      630
out-of-order issue, on top of the reversed bank skew           649
fetch priority to a requester with a second request waiting    637
fetch priority to the fewest rows left, then the lowest row    572
fetch priority to the most rows left, then the lowest row      438
next request loaded in the last row's edge, with the skew      652
banks stepping 5 per row                                       586
banks stepping 7 per row                                       584
banks stepping one back per row, (g - r) mod 12                652
=============================================================  =====

For the out-of-order issue the free command register took the oldest of
the two holding slots and the landing block whose tile was open, so a
command for a ready tile passed commands for full tiles. Commands of one
tile kept their order, because they see the same ``tile_open`` and the
older is taken first. Assertions for that order and for a block landing on
a full queue held in all twelve bench runs. The rate still fell, because
tiles that get their commands out of step read fewer rows together. The
banks read 43,876 rows against 41,494, and the filter-idle cycles with an
entry free rose from 282 to 342.

Any priority other than the lowest row loses the shared reads in the same
way. With the row as the key, a requester one row ahead of a neighbour on
the same banks waits for it, and from then on they read together.

The reversed skew
-----------------

With group ``g`` of row ``r`` held in bank ``(g - r) mod 12`` instead of
``(g + r) mod 12`` the loader starts a window row at bank ``-r mod 12`` and a
requester's mask rotates back by one bank per row. The taps stay as they
are, because the two groups of a patch row still lie in neighbouring banks.
The tiles then share fewer reads (45,356 against 41,494) and their
requesters are held back more often, yet they wait 913 cycles for rows
against 987. We have not found why.

=================================  ==========  ==============
figure                             e2ef787     reversed skew
=================================  ==========  ==============
subblocks per kcycle (workload)    643         652
workload cycles                    12,167      12,086
waiting for rows, mean per tile    987         913
requester cycles held back         12,137      14,290
bank reads                         41,494      45,356
sbtmvp_bi cycles                   8,888       8,710
=================================  ==========  ==============

On the copy the bench passed 16 of 16 items and the mutant and coverage
runs passed (28 of 30 and 15 of 20 caught, lines 1,582 of 1,582, branches
607 of 608), with abort latency at most 6 cycles over 187 aborts.

The change is not taken. It gains 9 of the 127 subblocks per kcycle that
are missing, its cause is not understood, and it changes the bank layout
of the plan and of the tile testbench's case notes, which would need the
plan reviewed again. The top's layout run of this session was already
under way on the RTL of e2ef787.

Conclusion
----------

The goal of 770 stays open in ``signoff/pending``. The measurements above
put the limit in the fetch latency that one patch of prefetch does not
cover and in the fill and drain of each CU (about 58 cycles against the 45
of the plan), not in the dispatch. A deeper prefetch in the tile, or a
fetch that serves a tile's next patch while its current one is filtered,
would be the next step, and both change the tile or the fetch's structure.

Not checked
-----------

The patches were not synthesized or placed. The monitor that split the
cycles is a scratch file and is not committed, so the tables above cannot
be rebuilt from the repository.
