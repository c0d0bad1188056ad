Registered cmd_ready at the dispatch
====================================

After the top's clock tree the worst setup path, -334 ps at SS, started at
``cmd_ready`` of tile 11 and ran 650 um to the dispatch, where
``c_taken = c_offered & cmd_ready[c_tile]`` decided whether the command
register was free. Through ``c_free`` it reached the occupancy counters,
``cmd_valid``, ``c_valid``, the holding queue and the command register's
gate, 164 endpoints in all (runs/2026-12-23-top-placement.rst). The wire
alone took most of the cycle, so no amount of logic work in the dispatch
could close it.

Fix
---

Each tile's ``cmd_ready`` now goes into a register of its own in the
dispatch (``u_dispatch.ready_q``), and the dispatch offers a command only
when the tile is sure to take it. The tile is offered a command in cycle
t+1 when ``ready_q`` shows it ready in cycle t-1 and it was offered nothing
in cycles t-1 and t. We checked this against ``msd_tile_ctrl``:

* ``cmd_ready_q`` is ``~&valid_next`` and ``entry_valid`` takes
  ``valid_next`` at the same edge, so out of reset ``cmd_ready`` equals
  "some entry free". Without an accept ``valid_next`` is a subset of
  ``entry_valid``, so ``cmd_ready`` falls only at the edge after an accept.
* Kills and dead entries only free entries. A command of an aborted tag is
  still accepted (it is dead from the start) and takes an entry like any
  other, so it is counted by the rule like any other.
* ``cu_end`` clears the dispatch's command register and queue. A CU that
  ends by skip also flushes the tiles, which only frees entries.
* In reset ``cmd_ready`` is low. The dispatch's registers clear at the
  first edge after its reset copy rises, and the tile's own reset register
  is set one edge later, because the tile's pin copy lags. The last
  ``cmd_valid`` before a reset therefore meets a tile that is not in reset
  yet. ``ready_q`` is cleared by the dispatch's reset, which can only hold
  offers back.
* A tile whose clock is stopped keeps ``cmd_ready`` as it was. An offer is
  still made only to a tile whose occupancy is already counted, so its gate
  is open in the cycle of the offer, as before.

Every offer is taken, so ``c_free`` is ``~c_valid | c_offered``, read from
registers only. A count of free entries per tile would not do better,
because the registered ``cmd_ready`` tells only whether one entry is free,
and the extra entries would serve only offers to one tile in consecutive
cycles, which the dispatch never makes.

Two assertions in ``rtl/top/msd_dispatch.sv`` check the handshake in every
bench run: ``cmd_valid`` equals the dispatch's own copy of the offer, and a
tile never sees ``cmd_valid`` without ``cmd_ready``. With the rule broken
to ignore ``ready_q`` (a patch on a copy of the sources, not committed) the
workload run stops at 2,255 ns::

  [2255000] %Error: msd_dispatch.sv:343: Assertion failed in msd_tb.dut.u_dispatch: 'assert' failed.

With only the condition on the previous cycle's offer removed, every run
still passes. A monitor bound into the dispatch counted the cycles in which
the two offer conditions held back a command whose tile showed ready, and
found none in any of the twelve runs, because consecutive commands go to
different tiles. That part of the rule is argued, not tested.

Results
-------

The throughput figure is measured as before: the bench built by
``scripts/checks/bench_build.sh``, run as
``+verilator+seed+1 +test=workload +case=workload +period_ns=1``, reading
``FIGURE subblocks_per_kcycle``. The sign-off bench run gives the same
number as ``bench_subblocks_per_kcycle``. Abort latency is the maximum
that ``make check-abort-latency`` reports over the twelve runs, after the
change with the make target itself and before it with the same script on
a bench built from f9b6eba.

=================================  ==========  ==========
figure                             f9b6eba     this change
=================================  ==========  ==========
subblocks per kcycle (workload)    655         643
stream subblocks per kcycle        320         317
workload cycles                    12,057      12,167
abort latency, longest (cycles)    6           6
aborts measured                    180         180
cmd_ready fan-out (endpoints)      164         12
=================================  ==========  ==========

The rate falls because a tile whose ``cmd_ready`` rises in cycle t now gets
its command in cycle t+2. On the workload run the command register waited
1,878 cycles for its tile, and in 862 of them the next command in the queue
was for a tile that could have taken it. Letting that command go first
would take a second way onto the bus or a queue that loads out of order,
and was not tried. The goal of 770 stays open.

``signoff run signoff/msd_top.toml -j 4 --only bench,mutants,coverage``
on this change passed all three::

  PASS  coverage     3 of 3 items passed, 95 s
  PASS  bench        16 of 16 items passed, 108 s
  PASS  mutants      2 of 2 items passed, 1399 s

Lines were 1,590 of 1,590 covered and branches 605 of 606 (the one miss is
in ``msd_tile_ctrl.sv`` line 258, as before). Mutants were 28 of 30 caught
and 15 of 20 in control logic. The draw put one mutant in the dispatch
(``c_valid`` stuck at 1, caught by the idle run). The seven survivors, in
the tiles and the register port, are the same mutants as in the top's run
before this change. A mutant in the offer conditions of the rule would
survive, for the reason given above.

Zero-wire timing
----------------

``make top-synth`` (Yosys only) on both commits, read in OpenSTA with the
SS libraries, the tile's slow view and ``constraints/msd_top.func.sdc``.
``get_fanout -from [get_pins u_tile_*/cmd_ready] -endpoints_only`` gives
the twelve ``u_dispatch.ready_q[*]`` registers, each behind one AND2 of
the synchronous reset, against 164 endpoints before (144 occupancy bits,
12 ``cmd_valid``, ``h_dead``, ``h_count``, ``h_read``, ``c_valid``,
``c_offered`` and the command gate's enable). The worst path out of
``ready_q`` ends at ``u_dispatch.cmd_valid[7]`` after 310 ps, with 651 ps
of slack before wires. The whole top has no negative slack without wires,
on both commits. The tile's placed view gives ``cmd_ready`` a clock-to-output
of -3.4 ns, so slack on paths that start in a tile is meaningless here, and
the check rests on the fan-out.

The four-state run (``scripts/checks/fourstate_check.sh``) of the new top
netlist, with the tile's synthesized netlist, passed: every control output
is 0 or 1 from reset through the idle cycles.

Not checked
-----------

The top was not placed, so the new registers' placement and the path from
``ready_q`` to the ``cmd_valid`` registers near far tiles are not timed
with wires. ``tile_sad_valid`` still reaches the occupancy counters in the
cycle it arrives, over the same distance, and was not looked at.
