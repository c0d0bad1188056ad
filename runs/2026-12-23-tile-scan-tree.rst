Tile scan chains and clock tree
===============================

This run took the tile from synthesis through scan insertion and the clock
tree, at RTL commit 94d153c. The flops are swapped for their scan twins
right after the floorplan and stitched after the first global placement,
by ``flow/common/scan.tcl``::

  Scan: 8587 flops replaced, 54 clock gates on scan_en
  Scan: chain 0 has 2146 flops
  Scan: chain 1 has 2147 flops
  Scan: chain 2 has 2147 flops
  Scan: chain 3 has 2147 flops

Every ``DFFHQNx1`` became an ``SDFHx1``, which has only ``QN``, so a chain
of odd length hands its data out inverted. Chain 0 (2,146 flops) is upright
and chains 1 to 3 invert. The placed tile with its chains stitched is at
60.1%, and the floorplan check passes on it.

scan_en at the functional clock
-------------------------------

The flow reads the functional constraints with ``scan_en`` free, so that
the scan inputs get hold repair. In the first tree run that also timed
``scan_en`` as a functional input with its 600 ps budget, into 8,587 flops
and all 54 clock gates. Setup repair after the tree started on the gates'
test enables and could not finish::

  0* | ... | -215.873 | -264.1 | -130847.2 | 5887 | u_vfilt.u_job_gate.u_icg/SE
  final | ... | -68.194 | -101.7 | -2663.8 | 351 | u_patch.g_slot\[0\].g_row\[5\].u_gate.u_icg/SE

``scan_en`` only changes between shift and capture, which the tester
paces with the 10 ns shift clock. In the flow alone (the sign-off modes
hold it at 0 or 1) the functional constraints now give its paths ten
cycles for setup and keep hold at the launching edge. The tree run after
that change started at -15.1 ps, on a clock gate enable in the control,
and met setup::

  0* | ... | -15.120 | -34.7 | -99.4 | 18 | u_ctrl.g_entry\[2\].u_gate.u_icg/ENA
  final | ... | 0.204 | 0.0 | 0.0 | 0 | u_vfilt.product_q\[252\]$_DFF_P_/D

The tree
--------

The tree is built of ``BUFx12_ASAP7_75t_L`` and estimated on M5
(``set_wire_rc -clock -layer M5``). It has 974 buffers and 664 dummy loads
for 8,587 flops behind 54 clock gates. ``scripts/clock_tree_report.tcl``
reads the latencies one corner at a time, with placement parasitics:

======  ======================  ==========
corner  insertion delay (ps)    skew (ps)
======  ======================  ==========
slow    276.7 to 382.2          105.4
fast    156.7 to 218.6          62.0
======  ======================  ==========

The earliest flops are ungated ones in the vertical filter and the latest
sit behind the patch store's row gates. The tree builder's
``-balance_levels`` gave the same tree to the last buffer.

==============================  =================  =================
after the tree step             scan_en at 1 GHz   ten cycles
==============================  =================  =================
setup WNS, slow (ps)            -68.2              +0.2
failing setup endpoints         351                0
hold WNS, fast (ps)             +15.0              +15.0
hold buffers                    8,674              8,832
cell area growth in repair      +8.7%              +8.9%
utilization with scan           not measured       68.2%
==============================  =================  =================

Hold buffers
------------

Nearly every chain link needed a hold buffer. A ``QN`` to ``SI`` link has
no logic, and the flow asks for 15 ps of hold margin on top of the 8 ps
uncertainty and the 5% derate on up to 220 ps of fast-corner latency, so
a direct link fails by a few picoseconds. The buffers cost 8% of the core
and take the tile from 60.1% to 68.2%. Ordering each chain by leaf clock
buffer, so that more of the clock path is shared, was not tried.

Not checked
-----------

Figures are from the flow's own timing with placement parasitics. The
shift mode was not timed here.
