Surviving mutants of the top and tile benches, second pass
===========================================================

``signoff run --only mutants`` on the RTL of 9b785bc left nine survivors at
the top (27 of 30 and 14 of 20 caught, the control bar met exactly) and three
at the tile (28 of 30 and 19 of 20). We went through eleven of them: the nine
of the top and tile survivors 10 and 96. Tile survivor 6 was not looked at.

For each one we put the mutation by hand into a copy of the RTL, switched on
at run time and limited to the instance that sign-off named (``u_tile_3``
and so on). Each copy counts the cycles in which the mutated term changes
anything, and a copy of the top bench keeps a hash of every top output in
every ``clk`` and ``reg_clk`` cycle, so a run on a mutant can be compared
with the run on the real RTL even where both pass. Sign-off's own bench rules
also limit what a test can do here: a bench may not reach inside the design
(the design check's ``bench/inside``), and the mutant runs simulate a
flattened Yosys netlist without the RTL's assertions. A clock gate enable
inside the top can therefore be judged only through what it does at the
ports, even where ``doc/plan.rst`` states when the gate opens.

Tile survivor 10 is the only one that breaks a rule at a port we can reach.
The mutant sets ``tag_busy[3]`` whenever the capture stage holds a pass of
any tag, so a tile that works on tags 0 to 2 reports tag 3 as held.
``doc/interface.rst`` defines ``tag_busy`` as "the tile holds a command or a
SAD of that tag". The tile bench checked this only when the whole tile was
idle. It now also checks each tag on its own. Once a tag has had no command
held, offered or returned, and no start or abort, for four cycles,
``tag_busy`` must be low for it while another tag is held. Every run must
judge at least one such cycle. On the mutated copy all six sign-off runs of
the tile bench fail at once::

  ERROR check 3, cycle 29: tag_busy 1001 while the tile holds no command and no SAD of tag 3

On the real RTL they pass and judge between 9,235 (``reset``) and 62,015
(``plan``) such cycles. The bench also passes at two lanes (both planned
sequences) and in all twelve rate runs at three and four lanes.

None of the nine top survivors changes a decision, a SAD or a handshake
within the interface's rules. Eight gave the same output hash as the real
RTL in all twelve runs. Survivor 30 gave the same decisions but a different
hash in the ``regs`` run, which ended 5 of 63,120 cycles sooner. Survivors
29 and 109 can never act at three filter lanes, and the others only cost
clock activity or shift timing. Tile survivor 96 is never reached either,
and would not matter if it were. The table gives the reason for each.

============  =============================  ====================================================
mutant        what it changes                test, or why none can catch it
============  =============================  ====================================================
tile 10       ``tag_busy[3]`` high while     New per-tag ``tag_busy`` check in
              the stage holds any pass       ``tb/tile/msd_tile_tb.sv``, all six runs fail.
tile 96       lane b rows beyond the patch   Only rows 9 and 10 of a six-tap patch can be written,
              hit slot 1                     which the six-tap pass never reads, and the top never
                                             sends such rows with the slot's sequence bit. 0 cycles
                                             in the six runs.
top 18        ``busy`` of tile 3 always      Power only. Tile 3 stays clocked in 108,463 cycles in
              high                           which its ``busy`` would have been low. The rule is in
                                             the plan (gate enable) and the interface (``busy``), but
                                             the bench cannot see the pin. The tile bench checks
                                             ``busy`` at a tile's own pins.
top 29        lane 2 no longer writes cell   Never acts. The filter base steps by 3 from 0, so lane
              24 of tile 5's vertical store  2 writes cells 2, 5 and so on to 41, never 24.
top 30        a dead command entry of tile   Timing only. In 13 cycles the entry was freed one
              6 frees one cycle early        cycle early, so ``cmd_ready`` rose one cycle earlier.
                                             Decisions unchanged, and no document fixes the cycle.
top 96        tile 8 takes the SAD tag one   No change. The tag is loaded from row 2 of the same
              cycle early                    subblock, which has the same tag. 0 SADs returned with
                                             a different tag.
top 99        row 8 of tile 7's slot 0       Power only. It loses a lane b write only when lane b
              clocked whenever lane b does   brings row 8 without lane a. The fetch reads both
              not write it                   groups of a row in the same cycle, and this happened
                                             in 0 cycles.
top 102       east copy of lane 7 loads in   Power only. The copy then follows the held launch
              every cycle                    lane, which changed without a valid row 15 times (in
                                             resets and window loads). A tap selects a lane only
                                             in a cycle with a fresh row, which both copies take.
                                             No document states when a copy's gate must close.
top 103       tile 3's vertical filter       Power only. The next stage drops the item, because
              drops an aborted step one      the tag stays aborted for at least five cycles after
              stage later                    an abort. Tile 3's ``busy`` was one cycle longer, 139
                                             times.
top 108       the source port flop ignores   Shows only for a reset pulse under two cycles. The
              its close flag                 close flag rises one edge before the unit reset and
                                             falls one edge before it, so ``src_ready`` stays low.
                                             The interface asks for at least 16 cycles.
top 109       lane 0 never ends a pass in    Never acts. A pass ends on output 35 or 43, which
              tile 11                        lanes 2 and 1 carry at three lanes.
============  =============================  ====================================================

=====================  ================  ===============
figures                before            after
=====================  ================  ===============
tile, all              28 of 30          29 of 30
tile, control          19 of 20          19 of 20
top, all               27 of 30          not run again
top, control           14 of 20          not run again
=====================  ================  ===============

``signoff run signoff/msd_tile.toml --only mutants`` now catches survivor 10
in the tile bench's ``reset`` run, and reports::

  all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
  control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
  note: all: 93.3% by the design's own bench alone, which is what binds at a release

Only the tile's own bench catches survivor 10. ``designs/msd_tile.json``
names the top bench (on ``u_tile_0``) as the tile's bench, and that bench
alone binds at a release. It sees the mutant only as a later dispatch of
tag 3, so at a release the tile still counts it as a survivor. Tile
survivors 6 and 96 remain.

The top bench was not changed, so its mutants were not run again. Its
control bar is still met with nothing to spare (14 of 20 caught, 14
needed). The runs on the hand-mutated copies are evidence, not proof. Where
a survivor never acted, a different stimulus could still reach it, except
for 29 and 109, whose terms the filter's fixed steps rule out at three
lanes.
