# Tile settings with two faults that check_floorplan.tcl must report: signal
# routing up to M7, and the 65 um core of the first estimate, which no longer
# matches the placed tile.
export DESIGN_NAME       = msd_tile
export CORE_AREA         = 0.432 0.405 89.532 65.475
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
