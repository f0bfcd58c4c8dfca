# Band tile, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off in functional mode: every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples and reference
set_input_delay {*}$outside -max 600 [get_ports {smp_data[*] ref_sym[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_data[*] ref_sym[*]}]

# Configuration bus
set_input_delay {*}$outside -max 600 [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]

# Pipeline enable, from a register under the lane column
set_input_delay {*}$outside -max 450 [get_ports pipe_en]
set_input_delay {*}$outside -min 0 [get_ports pipe_en]

# Reset, synchronous from the top's distribution register
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan inputs still reach the first flop of each chain
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# Outputs are at the pin within 400 ps of the mean clock (-max 1000 - 400)
# and hold for 70 ps after it (-min -70), which covers the next tile's scan hop.
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min -70 [all_outputs]
