# Band tile, scan shift mode at 100 MHz (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode
# scan_en is left free, so that its turns into and out of capture are timed at
# every scan flop and clock gate, and the functional paths at the shift clock too.

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, as in functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Data inputs
set_input_delay {*}$outside -max 600 [get_ports {smp_data[*] ref_sym[*] cfg_sel cfg_we cfg_addr[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {smp_data[*] ref_sym[*] cfg_sel cfg_we cfg_addr[*] cfg_wdata[*] rst_n}]

# Pipeline enable
set_input_delay {*}$outside -max 450 [get_ports pipe_en]
set_input_delay {*}$outside -min 0 [get_ports pipe_en]

# Chain inputs
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# Scan enable
# The top's 2.0 ns shift budget and up to 0.5 ns of the top's scan_en tree
set_input_delay {*}$outside -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Outputs are at the pin within 400 ps of the mean clock (-max 10000 - 400)
# and hold for 70 ps after it (-min -70), which is what the scan hop to the next tile needs.
set_output_delay {*}$outside -max 9600 [all_outputs]
set_output_delay {*}$outside -min -70 [all_outputs]
