Surviving mutants of the top bench
==================================

``signoff run signoff/msd_top.toml --only mutants`` on RTL 6249459 passed its
bars (27 of 30 and 16 of 20 caught). Each survivor below still wants a
better test, and none has one yet. The reasons given are our reading of the
mutated line, not checked by a run unless the line says so.

=======================  =============================================================
mutant                   line, and why the bench misses it
=======================  =============================================================
survivor 17 (all)        rtl/tile/msd_tile.sv:355 busy_q stuck at 1. busy feeds the
                         tile's clock gate enable in the top, so this probably costs
                         only power; a check that each idle tile's gate closes is
                         missing.
survivor 28 (all)        rtl/tile/msd_vfilt.sv:126 cell_write condition stuck at 0.
                         Not yet analysed; the vertical filter's h store write may be
                         covered by a later write of the same cell.
survivor 92 (control)    rtl/tile/msd_tile_ctrl.sv:452 capture_load stuck at 0 for
                         fetch_rows_q. Not yet analysed.
survivor 99 (control)    rtl/tile/msd_sad.sv:102 done inverted for sad_tag_q. The tag
                         is loaded every cycle but the last, so only a tag change
                         inside a subblock would show it; no case makes one.
survivor 103 (control)   rtl/tile/msd_patch_store.sv:149 write_b inverted in a row's
                         gate enable. Power only while the other lane writes the row;
                         no check of gate activity in the bench.
survivor 105 (control)   rtl/top/msd_reg_port.sv:68 start stuck at 1 for addr_q. Shows
                         only when a requester changes reg_addr while a request is
                         held, which the port protocol forbids.
survivor 106 (control)   rtl/tile/msd_vfilt.sv:248 ~aborted stuck at 1 for valid_next.
                         Probably an aborted tag's pass completes and its SAD is
                         dropped later in the tile, so the decision is unchanged; not
                         checked.
=======================  =============================================================

