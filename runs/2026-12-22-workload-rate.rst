Workload rate, first integrated bench runs
==========================================

The ``workload`` run of the top testbench streams 64x64 CUs with five
uni-predicted eight-tap candidates each and prints
``FIGURE subblocks_per_kcycle``. The goal is 770. The figures below are from
Verilator runs of ``tb/msd_tb.sv`` on the commits named.

=========  =============================================================  =====
commit     change                                                         rate
=========  =============================================================  =====
083e13a    first integration, one patch fetched at a time                 498
5579157    overlapped fetch (two capture buffers) and row-skewed banks    698
01adb9c    stage register for the next pass (one more cycle a pass)       690
=========  =============================================================  =====

Cause at 083e13a
----------------

Traces of tile 5 showed that the next patch's fetch started only when the
current patch started filtering. From the request to the first row there
are seven registers, so an 11-row patch took 17 to 22 cycles against 15 of
filtering. With the overlapped fetch alone the rate rose only to 509. A
count of bank reads then showed the real limit::

  bank 0 reads 0     bank 4 reads 5887    bank 8 reads 4072
  bank 2 reads 1255  bank 5 reads 5835    bank 9 reads 883
  bank 3 reads 4493  bank 6 reads 6045    bank 10 reads 0

A 64x64 CU with its filter margin covers 71 columns, six or seven column
groups, and with group ``g`` in bank ``g`` the other banks stayed idle.

Fix
---

Column group ``g`` of row ``r`` now lives in bank ``(g + r) mod 12``, so the
eleven rows of a patch fall into eleven banks. Each read carries its column
group on the trunk, and the lane tap passes a row only with the group that
the tile's slot wants. The first run of this version hung: a tile's two
slots could now meet on one bank (lane b a row behind lane a), which the
arbiter had exempted, so the bank read the OR of two addresses. The fetch
now arbitrates between every pair of slots. After the fix every bank reads
about 3,800 times over the run (69% of the CU cycles).

Still open
----------

At 690 each tile filters 88% of the CU cycles. Per tile, about 505 cycles
are spent waiting for rows, 115 with no command (the start and end of each
CU) and 57 with commands but no pass staged. A third capture buffer was
tried and gave 690 again, because the fetch holds only one request of a
tile behind the current one, so the wait comes from bank contention on the
rows of each patch, not from the depth of the tile's prefetch. The goal of
770 is not met and stands in ``signoff/pending``.
