Tile scan shift simulation
==========================

``tb/scan/scan_shift.py`` shifts two chain lengths of random bits through
all four chains of a tile netlist at once, with ``scan_en`` high, and
checks every bit that reaches ``scan_out`` against the bit that went in
``length`` cycles earlier, inverted when the chain has an odd number of
``QN`` flops. The cells are modelled from the kit's slow Liberty by Yosys at
run time and simulated with Icarus, with our own model of the clock gate.
The chain lengths come from the stitching record, and the script first
checks that the netlist holds exactly that many scan flops.

We ran it on the netlist of the globally routed tile (pins three tracks
apart), written without taps and fill, because the detailed router was
still running. The detailed router changes no connection, so the final
netlist holds the same chains::

  chain 0: 2146 flops, 2148 bits checked, 0 wrong
  chain 1: 2147 flops, 2147 bits checked, 0 wrong
  chain 2: 2147 flops, 2147 bits checked, 0 wrong
  chain 3: 2147 flops, 2147 bits checked, 0 wrong
  SCAN SHIFT PASS

With ``--cut 2`` the script ties the scan input of the middle flop of
chain 2 low in a copy of the netlist, and the run fails as it must::

  chain 2 cut at u_ctrl.fetch_bank[2]$_DFFE_PP_
  chain 2: 2147 flops, 2147 bits checked, 1069 wrong
  SCAN SHIFT FAIL

Each run takes about five minutes. ``make tile-scan`` runs both on
``6_final.v``.

Not checked
-----------

The simulation has no delays, so it shows the chains' connections and
polarity, not their hold timing, which the shift mode's timing covers. The
functional inputs are left open during the shift.
