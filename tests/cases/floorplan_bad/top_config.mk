# Top settings with two faults that check_floorplan.tcl must report: signal
# routing up to M8, which the supply mesh holds, and a 5 um macro halo, wider
# than the 2 um that the placed top carries
export DESIGN_NAME       = msd_top
export DIE_AREA          = 0 0 1415.988 250.56
export CORE_AREA         = 2.16 2.16 1413.828 248.4
export MACRO_PLACE_HALO  = 5 5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
