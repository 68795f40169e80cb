# ps and fF throughout

# the core clock's period, which a grade's configuration may give in OEI_CORE_PERIOD
set core_period 1111
if {[info exists ::env(OEI_CORE_PERIOD)]} {
  set core_period $::env(OEI_CORE_PERIOD)
}

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan and test controls are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
# the clock gates' test enable stays off outside scan
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# boundary budgets
# every data input is registered at its pin and every output leaves a register,
# so the top's spine wiring gets 60% of the cycle on each side
set tile_budget [expr {int(ceil(0.6 * $core_period))}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $tile_budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $tile_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
