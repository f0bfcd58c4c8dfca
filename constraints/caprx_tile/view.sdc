# Band tile, timing views for the top (ps)

# The view has no driving cell on any port, because write_timing_model would count the clock port's driver into every arc.
# Derates and uncertainty are left to the top, which applies its own to this cell.
# scan_en stays free so that the scan arcs are in the view.

# Clock
create_clock -name clk -period 1000 [get_ports clk]
