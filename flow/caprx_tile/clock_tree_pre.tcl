# Band tile clock tree estimate

# The tree runs on M4 and M5, so its wires are estimated with M5's
# resistance, not with the platform's average (51 ohm/um against 19).
set_wire_rc -clock -layer M5
