# Clock wire estimate for the tree builder

# The platform estimates clock wires at about 51 ohm/um, nearer M2 than the
# M5 to M7 that the tree is routed on, and the builder then over-buffers.
set_wire_rc -clock -layer M5
