# ps and fF throughout

# the core clock's period, which a grade's configuration may give in OEI_CORE_PERIOD
set core_period 1111
if {[info exists ::env(OEI_CORE_PERIOD)]} {
  set core_period $::env(OEI_CORE_PERIOD)
}

# clk at the scan shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb_clk at the scan shift rate
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 33 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros have only typical views, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# scan_en is left free, so its tree is timed to every scan flop, clock gate and tile at the shift
# rate, from its port budget below, for both the shift and the capture edge
# test_mode is static for a whole test session and is set before the first shift, so it is
# held here; it bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# load stream
set_input_delay {*}$core_outside -max 4000 [get_ports {load_valid load_data* load_first load_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {load_valid load_data* load_first load_last}]
set_output_delay {*}$core_outside -max 4000 [get_ports load_ready]
set_output_delay {*}$core_outside -min 0 [get_ports load_ready]

# result stream
set_input_delay {*}$core_outside -max 4000 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 4000 [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data* res_last}]

# apb port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_rst_n}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# core reset and test ports
set_input_delay {*}$core_outside -max 4000 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n scan_en test_mode}]

# scan enable reaches both domains, so it carries the same budget against apb_clk
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# scan chains 0 to 22 run on clk, chain 23 on apb_clk
set core_scan_in {}
set core_scan_out {}
for {set k 0} {$k < 23} {incr k} {
  lappend core_scan_in "scan_in\[$k\]"
  lappend core_scan_out "scan_out\[$k\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[23]}]

# crossings between apb_clk and clk
# the start handshake holds the descriptor stable until acknowledged, so only the skew between its bits is bounded, to one core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# status returns by the same handshake and takes the same one-cycle bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# scan enable carries a budget against each clock above, so each of its launches also reaches the
# other domain; it must settle at every flop of either domain within one shift cycle, which replaces
# the crossings' one-cycle bound of the core clock for it
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks, the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# asynchronous resets
# rst_n clears its synchronizer asynchronously, bounded to one shift cycle
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# the reset's release is synchronized, so its hold is not timed
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n clears its synchronizer asynchronously, bounded to one shift cycle
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
# the reset's release is synchronized, so its hold is not timed
set_false_path -hold -from [get_ports apb_rst_n]
