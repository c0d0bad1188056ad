# Clock tree estimates on M5
# The platform's clock wire (51 ohm/um) is for thin layers. Our tree is
# estimated on M5 (19 ohm/um), which keeps the BUFx12 tree shallow.
set_wire_rc -clock -layer M5
