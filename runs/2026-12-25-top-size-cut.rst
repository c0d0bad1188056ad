Top size cut
============

The half-row trunk stage of ``runs/2026-12-25-half-row-trunk.rst`` left the
top at 54,126 synthesised cells, buffers and ties aside, against the size
bar of 54,000. Five RTL changes take it to 52,885 without changing a
function or a port and without adding logic to the trunk's lanes, the
fetch's arbitration or the cost unit's accumulate-and-compare. Every
synthesis used two threads.

Where the cells are
-------------------

The flow's synthesis is flat and names no units, so we gave each cell of
its netlist the unit of the named nets that it drives, through unnamed
nets where needed. Buffers and ties are left out, as in the size check.
The same RTL gave 54,126 and 54,086 cells on two syntheses.

==================  ==========  ==========  ======================
unit                before      after       of which flops (after)
==================  ==========  ==========  ======================
lane taps (12)      14,668      14,361      168
vector derivation   8,372       8,373       1,681
reference fetch     8,027       7,579       1,584
cost                7,283       7,280       676
trunk               4,729       4,729       4,644
register block      3,327       3,322       1,065
dispatch            3,132       3,153       1,036
intake              1,705       1,699       1,054
top glue            1,358       916         109
decision output     654         650         191
other               831         823         392
total               54,086      52,885      12,600
==================  ==========  ==========  ======================

The taps are nearly all multiplexer, and each of the 129 bit positions of
a tile's two lanes takes four AO222, four OAI21 and one or two NOR2. Many
of the inverters sat between two registers. The library's flops have only
an inverting output, so a register that takes another register's value
as it is needs an inverter between them unless one of the two holds the
inverse. The first synthesis had 1,092 such inverters from flop to flop
and 565 from flops to tile, SRAM and port pins, most of them in the
fetch's write and tap select paths and on the command bus. An inverter
stays where the first register has a load enable, because the enable's
hold multiplexer reads the true value.

Changes
-------

==========  ==================================================  =========  =========
commit      change                                              cells      total
==========  ==================================================  =========  =========
ce2ad4a     lane b's lane selected only for two groups, lane    -77        54,049
            b's list and row from lane a
870aa17     fetch write data and address alternate in           -185       53,864
            polarity from register to register
aeb36f7     tap select stages alternate in polarity, tap's      -417       53,447
            sequence bit inverted
85aa365     command register holds word and source inverted     -190       53,257
f54534d     lane b's valid through the swap from its own        -372       52,885
            lane, the tap's two-group register removed
==========  ==================================================  =========  =========

Each step is one synthesis, so each carries the noise of up to about 100
cells that untouched units show between runs. A first form of the tap
select change also held the even and odd selects and the swap inverted. ABC then
mapped the lane multiplexers with AND2, OR2 and AO21 in place of the
OAI21 pairs, and the taps grew by 1,148 cells, so that part was dropped. A
first form of the dispatch change also held the holding queue's word and
tile inverted. The occupancy counters' path through the queue's tile
select grew from 527 to 610 ps, so that part was dropped too.

With one group the patch's second bank is not read for the tile, and with
two both banks are read in the same cycle for the same row. Lane b's
select is therefore held at zero for one group, lane a's list and row are
the OR of the two selected lanes, and lane b takes them from lane a. Lane
b's valid passes the swap from its own lane, which is zero for one group,
so the tap no longer needs the registered two-group flag.

Timing
------

OpenSTA on the netlists of 54,086 and 52,885 cells at SS without wires,
with the functional constraints and the tile's slow view, reads:

======================================  ========  ========
path                                    before    after
======================================  ========  ========
trunk to tile lane data (arrival)       201.1     201.1
trunk to tile lane valid (arrival)      216.4     178.0
trunk to tile lane row (arrival)        195.8     201.9
tile lane pins, worst slack             494.3     493.7
tile command pins, worst slack          454.2     457.2
reference fetch, worst slack            210.3     226.6
cost, worst slack                       286.3     290.7
dispatch, worst slack                   394.4     399.9
======================================  ========  ========

The lane row path is 6 ps longer, because ABC maps the 12-lane OR with
three AO222, an OR3, an AO221 and an AO21, and it has 85 ps more slack
than the lane data at the tile's pins. The worst path to the lane pins
starts at a tap's select register in both netlists and differs only in
its buffers. Units that no change touched move by up to 40 ps between the
two netlists (the source loader from 246.6 to 209.4).
No placement or route was run on the new netlist, so the wire delays of
the trunk and taps are not measured here.

Checks
------

After each commit the flow's synthesis was counted by the size check and
the bench passed (16 of 16, workload rate 640). The count is under the
bar from the second commit on, and the size check's row in
``signoff/pending`` is removed with this record, after which the check
passes. The tile's own bench behind the lane tap (``tb/tile``, tests
model, backpressure, abort, flush and reset) passes after the last
commit, run by hand with Verilator. Mutants and coverage were not run,
and nothing was placed or routed.
