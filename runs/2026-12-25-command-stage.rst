Command copies for the end tiles
================================

The global route of the chain-trunk top left the command bus as its worst
setup path. The dispatch's command register sits in the control area above
the middle of the die and drove ``cmd_*`` and ``cmd_src[159:0]`` to all
twelve tiles, 600 to 700 um of wire to the end tiles. At SS setup into the
tiles' command pins missed by:

=======  ========
tile     slack
=======  ========
0        -632 ps
1        -571 ps
11       -562 ps
10       -455 ps
2        -383 ps
9        -313 ps
3 to 8   at worst about -224 ps
=======  ========

On tile 0 the path is ``u_dispatch.c_src_q[108]`` to ``u_tile_0/cmd_src``,
1,312 ps from the register's clock pin to the tile's pin.

Change
------

The command path is now cut like the trunk. The command register drives the
six middle tiles (3 to 8) and two copies, ``u_dispatch.g_copy[0]`` for
tiles 0 to 2 and ``g_copy[1]`` for tiles 9 to 11, which pass the command on
one cycle later. A copy holds the word, the source block and one valid per
tile (214 flops), and its data registers sit behind a clock gate that opens
only when one of its own tiles is offered a command. The copies store the
word as it comes from the command register's inverting outputs and drive
their tiles through an inverter a bit. ``flow/msd_top/regions.tcl`` keeps
each copy, with the inverters between it and its tiles' command pins, in the
trunk copy's region above the channel between tiles 2 and 3 (8 and 9), and
leaves the copies out of the control region. The tile and its ports are
unchanged.

An end tile takes a command one cycle later, so the dispatch's readiness
rule changes for it. A middle tile is offered a command in cycle t+1 when
its ``cmd_ready`` was high in cycle t-1 and it was offered nothing in cycles
t-1 and t. An end tile must in addition have been offered nothing in cycle
t-2, because that command reached it in t-1 and its ``cmd_ready`` falls
only in cycle t. The dispatch's checks now compare the valids at the
tile pins with the offers, one cycle later for the end tiles, check that no
tile refuses an offered command, and check that every tile that sees a
command had work in the cycle before, which is what opens its clock gate.
A middle tile without work still waits one cycle for its gate. An end tile's
gate is open in time for its command anyway, so it is offered at once.

The start and abort broadcasts keep their timing at every tile. No command
of a tag is offered after the tag's abort reaches the dispatch, so the last
command of an aborted tag can meet the abort at an end tile in the same
cycle, and the tile then drops it. A tag starts again no earlier than six
cycles after its abort, and a start reaches the end tiles at least two
cycles ahead of the candidate's first command. The bench has a command
meet its abort in the same cycle twice, on tile 1 in the ``abort_skip`` run and on tile 11 in the
``affine_bi`` run, and both runs still match the model. Delaying the
broadcasts as well would have taken the abort latency from 6 to 7 cycles,
the limit, and the tag hold of five cycles would have lost its one cycle of
slack. The clock gate enable needs no change, because the occupancy that
opens it counts a command from the cycle in which it is offered.

Checks
------

All on the RTL of this change, each run in its own output folder, with
three jobs. The workload figures before come from the same bench on the RTL
of d540533, and the mutant figures before from
``runs/2026-12-25-chain-mutants.rst``.

==============================  ==================  ====================
check                           before (d540533)    this change
==============================  ==================  ====================
top bench                       16 of 16            16 of 16
workload rate                   649                 638
stream rate                     318                 316
workload cycles                 12,105              12,208
tile bench (through the top)    not rerun           15 of 15
coverage (lines, branches)      not rerun           100%, 100%
mutants, all                    28 of 30            28 of 30 (bar 26)
mutants, control                14 of 20            14 of 20 (bar 14)
abort latency                   6 cycles            6 cycles over 176
                                                    aborts (limit 7)
==============================  ==================  ====================

The eight surviving mutants are the ones that
``runs/2026-12-25-chain-mutants.rst`` explains, and none lies in the
changed code. The abort latency comes from the check's own script on a
bench built with its build line at three jobs instead of four.

The copies cost 11 subblocks per 1,000 cycles on the workload. Counted on a
copy of the RTL, the command register holds a command that it cannot yet
offer for 1,911 cycles of the run, against 1,819 before. We have not traced
which of these waits the later end tiles cause. Without the immediate offer
to an end tile without work the rate was 633. Taking the third excluded
cycle out of that version changed none of the workload figures, so the rule
holds nothing back there.

Not run
-------

No synthesis, placement, clock tree or route has been run on this RTL, so
the slack of the new paths (command register to the copies, about 290 um,
and copies to their tiles) is not known, and neither is the copies' effect
on the copy regions' density. The region script was only checked for
syntax. The four-state check needs the synthesised netlists of this RTL and
was not run, nor were gate-level simulation, the size check or the power
runs.
