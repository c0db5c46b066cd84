# The platform estimates clock wires at about 51 ohm/um, where the M4 and M5
# that the tree is routed on have under 20. The tree is sized on M5's values,
# or it comes out deeper and later than the routed wires need.
set_wire_rc -clock -layer M5
