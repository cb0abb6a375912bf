# CLOCKS
set period 20.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Scan shift mode: every scan flop takes its chain input, every clock gate passes the
# clock through its test enable, and the synchronized reset is held inactive.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports cfg_*]
set_max_fanout 8 [current_design]

# Data transitions are held to 0.5 ns at every corner, because beyond that the slow corner's
# tables make each receiving gate and flop setup grow fast with the transition, and the SRAM
# inputs are characterized only up to 0.595 ns. The clock tree keeps its own 150 ps budget.
set_max_transition 0.5 [current_design]

# The platform's Liberty of the single-port SRAMs gives A_DOUT a capacitance limit of 6.4e-14
# in pF, which no wire meets; the datasheet's 64 fF is meant, as the two-port view and the
# kit's own views state, so that figure is set on these pins.
set_max_capacitance 0.064 [get_pins {u_pilot_ring.u_bank*.u_macro/A_DOUT* u_lock_detect.u_state_ram.u_macro/A_DOUT*}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY CLOCKED PORT
# The tester drives and samples all ports at 40% of the shift period.
set budget [expr {0.4 * $period}]
set clocked_inputs [get_ports {adc_* sym_ready cfg_in_valid cfg_in_data* cfg_in_first cfg_in_last cfg_out_ready scan_en scan_in*}]
set clocked_outputs [all_outputs]
set_input_delay {*}$outside -max $budget $clocked_inputs
set_input_delay {*}$outside -min 0.0 $clocked_inputs
set_output_delay {*}$outside -max $budget $clocked_outputs
set_output_delay {*}$outside -min 0.0 $clocked_outputs

# RESET
# rst_n is asserted asynchronously and reaches only the clear pins of the reset synchronizer,
# so it has no clocked budget. The delay from the pin to those flops is bounded instead, and
# the hold (removal) check is cut because release is resynchronized by the two stages.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
