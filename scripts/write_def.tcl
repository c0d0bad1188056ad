# DEF of a routed database
# Reads MSD_ODB and writes MSD_DEF, so that a GDS can be streamed from a
# stage before the final one (make top-route-metal-space). No cell or wire
# changes.
read_db $::env(MSD_ODB)
write_def $::env(MSD_DEF)
