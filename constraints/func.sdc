set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional operation holds both test controls low. This selects the synchronized reset and the
# functional input of every scan flop, and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The hand-off timing model is written without the driver (flow/views.tcl).
if {![info exists ::dalea_no_port_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports ref_ready]
set_load 5 [get_ports {src_ready res_valid res_last res_data[*] scan_out[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and register-file macros have a typical view only, so they carry 10% at both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# REFERENCE WINDOW, WEST
set ref_inputs [get_ports {ref_valid ref_last ref_data[*]}]
set_input_delay {*}$outside -max 542 $ref_inputs
set_input_delay {*}$outside -min 0 $ref_inputs
set_output_delay {*}$outside -max 542 [get_ports ref_ready]
set_output_delay {*}$outside -min 0 [get_ports ref_ready]

# SOURCE AND CONFIGURATION, NORTH
set src_inputs [get_ports {src_valid src_last src_data[*]}]
set_input_delay {*}$outside -max 375 $src_inputs
set_input_delay {*}$outside -min 0 $src_inputs
set_output_delay {*}$outside -max 375 [get_ports src_ready]
set_output_delay {*}$outside -min 0 [get_ports src_ready]

# RESULT, EAST
set res_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$outside -max 333 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs
set_input_delay {*}$outside -max 333 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# TEST, SOUTH
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 333 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 333 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# RESET, SOUTH
# rst_n is asynchronous to clk and reaches only the first synchronizer stage in this mode. It is
# bounded from the pin instead of checked against an edge, and the bound keeps the reset response
# at the third edge after the pin falls, or the fourth if the fall comes too close to an edge.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
# A hold check has no meaning for an asynchronous input into a synchronizer.
set_false_path -hold -from [get_ports rst_n]
