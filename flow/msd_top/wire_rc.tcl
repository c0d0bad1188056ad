# Signal wires estimated on M4
# The platform's signal estimate is a mean of M2 and M3, made for short
# local nets. Most of the top's wire is in nets of 100 to 700 um from the
# trunk, the fetch and the command bus, which route on M4 to M7. On the
# thin-layer estimate the trunk to the far tiles missed by up to 167 ps
# after legalization, and repair chased it for over half an hour.
set_wire_rc -signal -layer M4
