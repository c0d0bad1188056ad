# Lobaye-MSD

VVC affine and subblock merge early-termination engine (ASAP7, 1.0 GHz at SS): twelve hardened tiles and a top with 14 SRAMs.

Status: not integrated. The specification (doc/), reference model and cases (model/, tests/cases/), testbench (tb/), constraints, flow scripts and most RTL units are written; msd_tile.sv and msd_top.sv are not written yet, nothing has been synthesized or placed, and nothing is signed off. Test command: `bash .ci/run` (model self-checks and `signoff run --only lock`). Tools needed: the installed `signoff`, OpenROAD-flow-scripts, Yosys, Verilator.
