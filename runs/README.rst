Runs
====

Every flow run that decided something, in the order they were run. Slack
is at the slow corner and hold with both corners loaded. Runs up to
placement have placement parasitics and ideal clocks, runs with a tree the
flow's own estimate after its last repair (marked with the stage), and the
sign-off row the extracted figures of the sign-off command. Area is
standard-cell area with taps, macros aside. Overflow is the total of the
global router's final congestion report, and DRC the sign-off deck's count.
Placement and the trees ran on four threads, routing on eight, and the
top's route of dfe6369 on twelve.

The top's runs marked 94d153c+ used commit 94d153c with the reference fetch
of commit b6dc880 already in the working tree, and the cost unit and
register block of 94d153c.

======================  ==============  ==========  =============  ============  =========  ======  ===========  =========  =========
run                     stage           WNS (ps)    TNS (ps)       hold (ps)     overflow   DRC     area (um2)   cells      RTL
======================  ==============  ==========  =============  ============  =========  ======  ===========  =========  =========
tile, speed script      placement       -81.8       -2,646.6       +12.2         not run    none    6,612.5      47,859     94d153c
tile, area script       placement       +35.1       0              +12.1         not run    none    6,298.1      48,156     94d153c
tile, speed script,     placement       -120.9      -6,429.4       +12.1         not run    none    6,626.5      48,040     94d153c
buffers removed
tile, 89.1 um wide      placement       +17.6       0              +12.1         not run    none    6,299.3      48,177     94d153c
top, speed script       synthesis                                                                   13,528       107,382    94d153c+
top, area script        synthesis                                                                   13,029       110,836    94d153c+
top, 1,170 x 259.2      global route    -1,046.1    -813,434.9     -11.9         383,720    none    16,261.5     131,876    94d153c+
tile, 108.1 um wide     placement       +36.4       0              +12.2         not run    none    6,292.8      48,147     94d153c
top, 1,416 x 235.4      global route    -698.2      -675,416.6     -9.5          395,564    none    16,574.7     132,923    b6dc880
tile, scan, scan_en at  clock tree      -68.2       -2,663.8       +15.0         not run    none    not taken    not taken  94d153c
1 GHz
tile, scan, scan_en     global route    +0.2        0              +15.0         328        none    7,882        58,882     94d153c
ten cycles              (tree)
tile, pins three        global route    +0.2        0              +15.0         0          none    7,883        58,805     94d153c
tracks apart            (tree)
tile, pins three        sign-off        -10.8       -53.3          -9.2 (shift)  0          0       7,836        58,805     94d153c
tracks apart
tile, hold margin       clock tree      +14.9       0              -1.1          not run    none    8,222        not taken  90420a7
20 ps
tile, hold margin       global route                                             430        none                            90420a7
20 ps, trial route
tile, hold margin       clock tree      +14.9       0              +15.0         not run    none    7,885        59,027     90420a7
15 ps
tile, hold margin       global route                                             13         none                            90420a7
15 ps, 25% kept back
tile, 18% kept back     global route    +2.8        0              +15.0         0          none    7,911        59,375     90420a7
                        (tree)
tile, margins and       sign-off        +2.6        0              +10.6         0          0       7,865        59,375     90420a7
folded registers
tile, slew repair on    detailed route  not taken   not taken      not taken     not taken  none    not taken    not taken  90420a7
the routed tile         (stopped)
top, fetch and regions  placement       -478.1      -1,065,240.6   not run       332,892    none    10,748       116,718    08ac131
top, clock tree,        clock tree      -758.0      -1,810,973.8   -228.3        not run    none    13,492.8     98,137     08ac131
balanced, no repair
top, clock tree, trial  global route                                             346,526    none                            08ac131
route
top, clock tree stage   clock tree      -922.2      -894,302.8     -136.3        not run    none    14,960.1     117,968    08ac131
with repair
top, clock tree stage,  global route                                             517,930    none                            08ac131
trial route
top, control area       placement       -1,692.3    -2,576,054.5   not run       1,637,605  none    19,122       104,110    5722360
top, no timing-driven   placement       -990.1      -156,350.9     not run       not run    none    not taken    not taken  bc5151e
placement
top, loaders together   placement       -156.3      -13,315.7      not run       206,255    none    15,512       81,645     88b36f4
top, loaders together,  placement       -6.2        -31.6          not run       not run    none    15,512       81,650     88b36f4
repair
top, 45 um strip,       placement       -7.5        -70.9          not run       54,692     none    15,804       82,750     816ad4c
ports south, repair
top, 45 um strip, tree  clock tree      -333.7      -94,000        -126.3        131,606    none    not taken    not taken  816ad4c
top, routed tile        placement       -8.5        -119.4         not run       not run    none    not taken    not taken  733b815
views, M4 estimate
top, routed tile        clock tree      -95.9       -26,395.0      -93.2         not run    none    not taken    not taken  733b815
views, SRAM buffers
top, routed tile        global route    not taken   not taken      not taken     303        none    not taken    not taken  733b815
views, eight threads    (tree)
top, scan               placement       -398.2      -424,539.4     not run       not run    none    not taken    not taken  efcfb22
                        (stopped)
tile, fan-out 40, slew  placement and   not taken   not taken      not taken     51         not     not taken    not taken  90420a7
margin, 12% held back   global route                                                        ended
tile, as above, 18%     global route    not taken   not taken      not taken     384        not     not taken    not taken  90420a7
held back                                                                                   ended
tile, slew margin, no   global route    not taken   not taken      not taken     0          not     not taken    not taken  90420a7
fan-out limit, 18%                                                                          run
tile, slew margin, no   detailed route  not taken   not taken      not taken     0          3 (not  not taken    not taken  90420a7
fan-out limit, 18%      (stopped)                                                           ended)
top, scan, scan_en      placement       -8.3        -95.0          not run       not run    none    not taken    not taken  efcfb22
shared out
top, scan, scan_en      clock tree      -342.3      -90,375.6      -123.8        1,464      not     not taken    not taken  efcfb22
shared out                                                                                  ended
top, scan, enable       clock tree      -169.4      -92,724.6      -155.6        1,273      not     not taken    not taken  efcfb22
chains moved (22dd543)                                                                      ended
top, clock network      clock tree      -77.6       -22,025.5      -153.2        2,189      not     not taken    not taken  efcfb22
held, repair_design                                                                         run
top, lane slots in      clock tree      -41.6       not taken      -116.3        not ended  none    not taken    not taken  efcfb22
global placement
top, six route passes   final report    -1,487.4    -4,535,091.5   -824.0        2,189      21,778  not taken    645,708    efcfb22
markers as DRC
tile, supply via ECO    sign-off        +34.9       0              +7.1 (shift)  0          0       7,877        59,563     73fd977
top, command copies,    placement       -1.0        -1.0           not run       not run    none    not taken    not taken  8bf425e
arbitration box
top, command copies,    clock tree      -142.0      not taken      -131.9        not run    none    not taken    not taken  8bf425e
routed tile views
top, command copies     global route    -700.1      -181,830.4     not taken     1,037      none    not taken    not taken  8bf425e
top, M5 every 5.4 um,   placement       -1.2        -4.7           not run       not run    none    not taken    not taken  73fd977
tree legalised
top, M5 every 5.4 um,   clock tree      -178.5      -8,604.1       -111.3        not run    none    not taken    not taken  73fd977
tree legalised
top, M5 every 5.4 um,   global route    -466.1      -80,782.1      -118.7        1,054      none    not taken    not taken  73fd977
tree legalised
top, M5 every 5.4 um,   detailed route  not taken   not taken      not taken     1,054      53,488  not taken    not taken  73fd977
tree legalised          (stopped)                                                           (not
                                                                                            ended)
top, trial, estimate    clock tree      -193.2      -7,093.1       -120.4        not run    none    not taken    not taken  73fd977
on M3
top, trial, estimate    global route    -370.8      -81,918.0      -134.0        1,033      none    not taken    not taken  73fd977
on M3
top, dfe6369, tile      placement       -0.9        -0.9           not run       not run    none    not taken    not taken  dfe6369
views of the tree
top, dfe6369, tile      clock tree      -87.8       -922.4         -126.0        not run    none    not taken    not taken  dfe6369
views of the tree
top, dfe6369, tile      global route    -440.9      -99,489.9      -127.8        767        none    not taken    not taken  dfe6369
views of the tree
top, dfe6369, tile      detailed route  not taken   not taken      not taken     767        4,443   not taken    not taken  dfe6369
views of the tree       (five passes)
tile, dfe6369           sign-off        +10.4       0              +9.9          0          0       7,922        60,164     dfe6369
top, fetch region,      global route    -180.4      -20,232.8      -17.0         9,290      none    not taken    not taken  236fe20
placed, trial           (placed)
top, pin channels,      placement       -5.2        -8.4           not run       not run    none    not taken    not taken  236fe20
placed
top, pin channels,      global route    -307.1      -64,092.1      -17.5         1,639      none    not taken    not taken  236fe20
placed, trial           (placed)
top, pin channels, M2   global route    -321.6      -89,906.5      -17.5         10,656     none    not taken    not taken  236fe20
and M3 held, trial      (placed)
top, pin channels, 30%  global route    -264.5      -62,870.7      -17.5         1,374      none    not taken    not taken  236fe20
critical, trial         (placed)
top, pin channels       clock tree      -45.7       -220.9         -141.7        not run    none    not taken    not taken  236fe20
top, pin channels       global route    -680.9      -319,796.3     -193.4        123        none    not taken    not taken  236fe20
top, pin channels, M3   placement       -2.3        -3.6           not run       not run    none    not taken    not taken  236fe20
estimate
top, pin channels, M3   clock tree      -78.0       -1,469.8       -128.4        not run    none    not taken    not taken  236fe20
estimate
top, pin channels, M3   global route    -390.6      -146,537.6     -219.9        60         none    not taken    not taken  236fe20
estimate
top, dfe6369, tile      sign-off        -610.8      -232,000       -170.9        767        not     19,135       not taken  dfe6369
views of the tree       groups                                                              run
tile, bdab2dd           sign-off        +12.7       0              +10.2         0          0       7,924        60,169     dfe6369
top, 9b785bc            placement       -9.0        -24.8          not run       not run    none    not taken    not taken  9b785bc
top, tiles clocked      global route    -376.6      -147,845.6     -250.2        84         none    not taken    not taken  9b785bc
later (A)
top, lanes 100 ps       clock tree      -171.7      -4,141.1       -194.5        not run    none    not taken    not taken  9b785bc
early (B)
top, lanes 100 ps       global route    -322.2      -85,674.5      -237.4        52         none    not taken    not taken  9b785bc
early (B)
top, neither (C)        global route    -364.8      -168,803.4     -143.3        63         none    not taken    not taken  9b785bc
tile, bdab2dd, RTL of   sign-off        +12.7       0              +10.2         0          0       7,924        60,169     a448cff
a448cff
top, B, SLVT rounds     global route    -287.4      -6,555.6       -256.8        52         none    not taken    not taken  9b785bc
top, lanes and copies   clock tree      -142.2      -6,164.8       -347.2        not run    none    not taken    not taken  9b785bc
early (D)
top, lanes and copies   global route    -501.4      -293,262.9     -495.4        142        none    not taken    not taken  9b785bc
early (D)
top, B, routed          routed ECO      -479.4      -122,659.7     -229.3        52         606     not taken    not taken  9b785bc
                                                                                            router
tile, built again from  sign-off        +12.7       0              +10.2         0          0       7,924        60,169     eb05554
eb05554, own deck
top, flow of 43bff40    clock tree      -178.3      -2,662.1       -183.2        not run    none    not taken    not taken  9b785bc
top, flow of 43bff40    global route    not taken   not taken      not taken     52         none    not taken    not taken  9b785bc
top, flow of 43bff40    detailed route  not taken   not taken      not taken     52         3       not taken    not taken  9b785bc
                        (stopped)                                                           router
======================  ==============  ==========  =============  ============  =========  ======  ===========  =========  =========

Synthesized area of the top leaves out the 14 SRAMs (19,263 um2 in their Liberty). Cells are
placed cells with taps aside, or synthesized cells with every buffer.

Records:

* ``2026-12-22-workload-rate.rst``, the bench's workload rate
* ``2026-12-22-abc-script.rst``, the ABC script and the synthesis buffers
* ``2026-12-22-tile-core.rst``, the tile core for 60% placed utilization
* ``2026-12-22-top-outline.rst``, the top outline from the placed tile
* ``2026-12-22-top-global-route.rst``, the first global route of the top
* ``2026-12-23-tile-scan-tree.rst``, the tile's scan chains and clock tree
* ``2026-12-23-tile-global-route.rst``, the tile's global route and its pins
* ``2026-12-23-top-placement.rst``, top placement without timing-driven repair
* ``2026-12-23-tile-scan-shift.rst``, the scan shift through the tile's chains
* ``2026-12-23-tile-signoff.rst``, the routed tile and its first sign-off run
* ``2026-12-23-top-clock-tree.rst``, the top's clock tree and the global route after it
* ``2026-12-23-top-regions.rst``, the fetch, taps and placement regions of the top
* ``2026-12-23-mutant-survivors.rst``, the mutants that the top bench misses
* ``2026-12-23-coverage.rst``, coverage at both levels and in CI
* ``2026-12-23-tile-margins.rst``, the tile's repair margins, its global
  route capacity and the registers that synthesis folded
* ``2026-12-23-tile-slew-eco.rst``, the tile's slew on three select nets
  and a repair on the routed tile that did not finish
* ``2026-12-23-dispatch-ready.rst``, the tiles' cmd_ready ending in a
  register of the dispatch
* ``2026-12-23-top-scan.rst``, the top's scan chains through the tiles
* ``2026-12-23-top-route.rst``, the top with the routed tile's views through
  the clock tree and global route
* ``2026-12-24-workload-rate-limits.rst``, where the tiles' cycles go on the
  workload run, and dispatch and fetch changes measured on copies
* ``2026-12-24-tile-fanout.rst``, the tile rebuilt with a fan-out limit and
  a slew margin, and its routing capacity
* ``2026-12-24-top-scan-tree.rst``, the top with scan through placement, the
  clock tree and global route
* ``2026-12-24-top-tree-held.rst``, the top's tree step with its clock
  network held through repair
* ``2026-12-24-tile-route.rst``, the tile's route without the fan-out limit
* ``2026-12-24-first-routed.rst``, both levels routed with a fixed number of
  passes and streamed out, the tile's sign-off run, and lane slots at
  placement
* ``2026-12-24-lane-slot-route.rst``, the top routed on the lane-slot
  placement, its sign-off groups and flat timing, a global route by
  resistance, and the tile's repair routes
* ``2026-12-25-half-row-trunk.rst``, flat timing corrected, the top's
  sign-off groups on the lane-slot route, the trunk's half-row stage, port
  close synchronisers, the tiles' tied height bits, tile pins off the
  straps, and the first place and route with them
* ``2026-12-25-top-size-cut.rst``, where the top's synthesised cells go,
  and five changes that bring it under the size bar
* ``2026-12-25-chain-mutants.rst``, the mutants that survive on the chain
  trunk RTL, one made visible at the register port and why the others
  cannot be
* ``2026-12-25-chain-trunk.rst``, the tile routed to sign-off with its
  pins off the straps, and the trunk as a chain, placed, given its tree and
  globally routed
* ``2026-12-25-command-stage.rst``, command copies for the end tiles and
  the dispatch's readiness rule for them, checked on RTL only
* ``2026-12-25-supply-via-arbiter.rst``, the tile signed off after a supply
  via ECO and a fix to the RTL checks' arming, and the top of the command
  copies with the arbitration box through global route
* ``2026-12-25-tree-legalisation.rst``, the top's tree step legalised with
  the placement's limits, and the top of the current flow through global
  route and detailed routing
* ``2026-12-26-repairs.rst``, three RTL faults and their cases, the
  legaliser's bound, the floorplan check on the top, the tile laid out
  again and the top of dfe6369 through global route
* ``2026-12-26-launch-channels.rst``, the tile signed off with a larger
  slew margin at global route, the trunk's launch registers in the pin
  channels through the top's tree and global route, and sign-off groups on
  the routed top of dfe6369
* ``2026-12-26-entries-register-port.rst``, a register request repeated
  after a core reset and the tile's command entries at four lanes, with
  their cases, and the tiles' scan chains joined in the RTL
* ``2026-12-27-lane-clocks.rst``, the tile signed off on the new RTL, and
  the top's tree step three ways (tiles clocked later, lanes clocked early,
  neither) through global route
* ``2026-12-27-mutant-survivors.rst``, the surviving mutants of both
  levels, a per-tag check that catches one in the tile bench, and why the
  others change nothing at the ports
* ``2026-12-27-routed-top.rst``, the top of 9b785bc routed in detail, the
  routed ECO in rounds, its final stage and sign-off groups, and a tree
  step with the lanes' copies clocked early through global route
* ``2026-12-28-metal-space.rst``, M2 and M3 gaps under 18 nm in the
  routed top's GDS, the own check that measures them over the whole die,
  the tile built again and signed off with it, where the top's gaps lie,
  and the top's detailed route run until it is clean
* ``2026-12-28-wire-ends.rst``, M2 and M3 wire ends under 31 nm added to
  the own spacing check with its cases, the tile's GDS checked again and
  its drc signed off, and the top's tree step from the saved placement
* ``2026-12-28-top-route.rst``, the top's detailed route run into pass 44,
  with 3 violations kept since pass 32, the route capped at 33
  passes, and a spacing check on the GDS of the routed database
