# Synthesis buffers out before global placement
# The placer has no timing here, so a buffer that synthesis put in front of
# the twelve taps or tiles is pushed by density alone, and one such buffer
# stood in the empty corner beside the SRAM band, on the way from the middle
# to the first tile. Repair after placement buffers the nets again along
# their routes.
remove_buffers
