Coverage of both levels, and coverage in CI
===========================================

``signoff run --only coverage`` measures the lines and branches of the RTL
that the testbench runs reach together, against a bar of 90% for each. The
tile is measured through the twelve tiles of the top testbench (a module's
instances count as one) and through its own bench ``msd_tile_tb``. At a
release only the top testbench counts for the tile. All runs used four
threads.

=====================  ==================  ==================  ==============================
level, RTL             lines               branches            missed
=====================  ==================  ==================  ==============================
tile, bc5151e          411 of 411, 100%    152 of 152, 100%    none
top, bc5151e           1,463 of 1,463,     545 of 546, 99.8%   tile control 258
                       100%
top, 691bbc0           1,584 of 1,588,     595 of 599, 99.3%   tile control 258, decision
                       99.7%                                   queue 124, centre vector
                                                               clamp 403 to 406
tile, 691bbc0 and      411 of 411, 100%    152 of 152, 100%    none
this change
top, 691bbc0 and       1,588 of 1,588,     598 of 599, 99.8%   tile control 258
this change            100%
=====================  ==================  ==================  ==============================

Commit 691bbc0 brought the reworked vector derivation, cost unit and
decision queue. The rows marked "this change" are the runs of
``make design-checks`` on this branch merged with 691bbc0.

The top testbench alone gives the tile 100% of its lines and 99.3% of its
branches (151 of 152), both before and after. The branch it misses is the
same one that the top misses, and the tile's own ``abort`` run reaches it.

What the top cannot reach
-------------------------

The one branch left open at the top is this arm in ``msd_tile_ctrl``::

  rtl/tile/msd_tile_ctrl.sv:258  msd_tile_ctrl  cond_then
  entry_pending[e] <= new_dead ? 2'b00 : cmd_pred;

A command is dead on arrival when its tag's abort arrives in the same cycle
or is already flagged. Inside the top this never happens. Dispatch kills
every command of the tag in the cycle of the abort (the command register,
the holding queue and the source read in flight), while the tiles get the
abort one register later, from their copy of the broadcast register. The
last command of the tag that a tile can take therefore arrives a cycle
before the abort. We left it without an exclusion, because an exclusion
matches the whole line and would also remove the other arm, which every
run reaches. The figure stays above the bar without it.

Decision port in reset
----------------------

After merging the reworked decision queue (``msd_dec_out``) one more branch
was open, the else arm of the port register's select while no decision is
offered and the queue holds one::

  rtl/top/msd_dec_out.sv:124  msd_dec_out  cond_else
  data_next = (count_q == 3'd0) ? in_word : word_q[head_q];

Only a core reset gets there, because the port closes two edges after
``rst_n`` falls and the queue is cleared two edges later. The reset run now
places its second core reset with the decision port stalled. It holds
``dec_ready`` low until a decision waits and another CU has been loaded,
and keeps it low through the reset, so that the queued decisions must be
discarded::

  core reset after 3 of 20 decisions, 5 of 20 source loads, 3199 load and 30 candidate beats
  BENCH PASS

Vector clamps
-------------

Among the points that signoff leaves out of both figures as constant-function
code are the saturating returns of ``compress`` in ``msd_intake`` and of
``saturate`` and ``clip`` in ``msd_vec_derive``. These act on candidate
data. Before this change the derivation clamps were reached by no run, and
the ``compress`` clamps only through the random bits that the ``mixed``
case puts into the vector fields of unused lists, which the decision
ignores.

The ``out_of_range`` case now ends with four 8x8 CUs at the vector limits.
Two have subblock-temporal vectors 512 samples to either side of the true
candidate's vector (83 in 1/16 sample), horizontally in list 0 and
vertically in both lists of a bi-predicted candidate. Two have
affine candidates whose fallback vector rounds past +131071 or below
-131072, and whose wrapped value would be (-2, 0) or (1, 0), with a third
candidate at exactly that vector. In every one of these CUs the far
candidate comes first in the list with the same cost, so if a clamp
wrapped instead of saturating, the decision would name the far candidate.
Each affine CU also carries a list 1 candidate whose subblock vectors pass
the limit without a fallback. The generator asserts every one of these
properties.

Verilator keeps no count on an ``if`` arm whose body is only a
``return``, so these clamps still read zero. The runs show them through the
function's own count, which exceeds the count of the fall-through arm by
the early returns. In the ``out_of_range`` run these are 3 and 3 for
``compress``, 4 for ``saturate``, and 8 and 7 for the subblock ``clip``,
against none for the derivation clamps at bc5151e. The centre-vector clamp
of the reworked ``msd_vec_derive`` is written as an ordinary branch and
counts normally. Its two arms are reached twice each, by these CUs alone.

Coverage in CI
--------------

``make design-checks`` now runs ``--only lock,design,bench,mutants,coverage``
on both levels. Signoff runs coverage beside the mutant runs, so the added
wall time is small:

==================================  ==========  ==========  ==========
checks, same tree                   tile        top         both
==================================  ==========  ==========  ==========
lock, design, bench, mutants        213 s       1,065 s     1,279 s
the same and coverage               230 s       1,076 s     1,306 s
==================================  ==========  ==========  ==========

The coverage check itself took 72 s on the tile and 69 s on the top, and
the two levels together added 27 s (2%) to the design checks. We did not
time the rest of CI, which this change leaves as it was.

Bench and mutants after the change
----------------------------------

Both levels pass ``--only bench`` (15 of 15 items on the tile, 16 of 16 on
the top) and the mutant bars, with the same figures as before: tile 26 of
30 and 19 of 20, top 28 of 30 and 15 of 20. The workload rate is unchanged
at 655, and the twelve runs of the top bench take 5.0 s together.

Not checked
-----------

We did not prove that the tile control branch is unreachable in the top.
The argument above rests on reading ``msd_dispatch`` and ``msd_top`` at the
merged commit, and a change to the broadcast registers or to dispatch's
kill would reopen it.
