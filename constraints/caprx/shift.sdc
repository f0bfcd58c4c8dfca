# Almandine-CAPRX top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Shift
# scan_en is left free, so that its turns into and out of capture are timed at
# every scan flop and clock gate, and the functional paths at the shift clocks too.

# The tester holds both resets inactive while it shifts, so the reset synchronizers carry no transition.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Samples
set_input_delay {*}$clk_outside -max 500 [get_ports adc_*]
set_input_delay {*}$clk_outside -min 0 [get_ports adc_*]

# Decisions
set_output_delay {*}$clk_outside -max 600 [get_ports dec_*]
set_output_delay {*}$clk_outside -min 0 [get_ports dec_*]

# DAC bus
set_input_delay {*}$clk_outside -max 450 [get_ports dac_in_*]
set_input_delay {*}$clk_outside -min 0 [get_ports dac_in_*]
set_output_delay {*}$clk_outside -max 550 [get_ports dac_out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports dac_out_*]

# Register ring
set_input_delay {*}$ring_outside -max 1800 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2200 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan ports
# Chains 0 to 17 hold clk registers and chain 18 the ring_clk registers.
set clk_chains {}
for { set chain 0 } { $chain < 18 } { incr chain } {
  lappend clk_chains $chain
}
set clk_scan_in [get_ports [lmap chain $clk_chains { format {scan_in[%d]} $chain }]]
set clk_scan_out [get_ports [lmap chain $clk_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$clk_outside -max 2000 [concat [get_ports scan_en] $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [concat [get_ports scan_en] $clk_scan_in]
set_output_delay {*}$clk_outside -max 2000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[18]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[18]}]

# scan_en also enables chain 18's ring_clk registers. Its hold there is timed
# against ring_clk, and its setup by the bound at the end of this file.
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[18]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[18]}]

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# The resets are held inactive by case analysis in shift, so they need no bound here.

# Crossings between clk and ring_clk
# Bridge words are held until a toggle has passed a two-flop synchronizer on the other side, so each crossing is bounded by 1 ns, the functional clk period, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# scan_en is no bridge word: the tester's clocks run in phase in shift, so it
# reaches chain 18's registers within one shift period, less 2 ns for the two
# clocks' insertion and the tester's skew between them.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk] 8000
