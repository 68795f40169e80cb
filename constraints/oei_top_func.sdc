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

# apb_clk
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

# scan and test controls are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode would bypass the reset synchronizers and open the clock gates
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# reset, test and core scan ports get 40% of the core cycle
set control_budget [expr {int(ceil(0.4 * $core_period))}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# load stream
set_input_delay {*}$core_outside -max 450 [get_ports {load_valid load_data* load_first load_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {load_valid load_data* load_first load_last}]
set_output_delay {*}$core_outside -max 450 [get_ports load_ready]
set_output_delay {*}$core_outside -min 0 [get_ports load_ready]

# result stream
set_input_delay {*}$core_outside -max 500 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data* res_last}]

# apb port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_rst_n}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# core reset and test ports
set_input_delay {*}$core_outside -max $control_budget [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n scan_en test_mode}]

# scan chains 0 to 22 run on clk, chain 23 on apb_clk
set core_scan_in {}
set core_scan_out {}
for {set k 0} {$k < 23} {incr k} {
  lappend core_scan_in "scan_in\[$k\]"
  lappend core_scan_out "scan_out\[$k\]"
}
set_input_delay {*}$core_outside -max $control_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $control_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
# scan_en is held low here, so scan_out carries no functional data; the chains are timed in shift,
# and the east tiles' chain ends cross the die to the west pins
set_false_path -setup -to [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[23]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[23]}]

# crossings between apb_clk and clk
# the start handshake holds the descriptor stable until acknowledged, so only the skew between its bits is bounded, to one core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# status returns by the same handshake and takes the same one-cycle bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# hold has no meaning between asynchronous clocks, the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# asynchronous resets
# rst_n clears its synchronizer asynchronously, so bound its wire to one core cycle after its budget.
# The budget counts from the mean clock arrival, which the bound must therefore include; with
# several corners loaded the slow one's is taken
if {[catch {mean_clock_arrival clk} core_arrival]} {
  set core_arrival [mean_clock_arrival clk slow]
}
set_max_delay [expr {$core_arrival + $core_period}] -ignore_clock_latency -from [get_ports rst_n]
# the reset's release is synchronized, so its hold is not timed
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n clears its synchronizer asynchronously, bounded to one apb_clk cycle from its budget
if {[catch {mean_clock_arrival apb_clk} apb_arrival]} {
  set apb_arrival [mean_clock_arrival apb_clk slow]
}
set_max_delay [expr {$apb_arrival + 10000}] -ignore_clock_latency -from [get_ports apb_rst_n]
# the reset's release is synchronized, so its hold is not timed
set_false_path -hold -from [get_ports apb_rst_n]
