# ps and fF throughout

# clk at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is left free, so its tree is timed to every scan flop and clock gate at the shift
# rate, from its port budget below, for both the shift and the capture edge
# test_mode is static for a whole test session and is set before the first shift, so it is
# held here; it opens every clock gate during shift
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# boundary budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 6000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
