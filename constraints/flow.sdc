set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The global-route estimate read the u_interp v1 to v2 copies up to 24 ps optimistic for hold
# (runs/r13_correlation.rst). These pins carry the difference in the flow only. An uncertainty on
# the register-file gates' clock pins reaches every flop behind them, so it is not set there.
set_clock_uncertainty -hold 25 [get_pins -hierarchical u_interp/v2_*/CLK]

# MODE
# The flow times all three modes in one pass, so test_mode and scan_en are not held here. With
# both free, repair sees the functional paths at 833 ps and the shift paths for hold.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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
# These ports move only under the tester's 10 ns clock, with 3.0 ns on each side. Twelve cycles of
# 833 ps give them the same setup window, and hold stays at the launch edge.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
set_multicycle_path -setup 12 -from $test_inputs
set_multicycle_path -hold 11 -from $test_inputs
set_multicycle_path -setup 12 -to [get_ports scan_out[*]]
set_multicycle_path -hold 11 -to [get_ports scan_out[*]]
# scan_en and test_mode are constants in every sign-off mode, so their fan-out trees are never
# hold-checked there. Cutting hold here keeps repair from padding those trees.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# RESET, SOUTH
# In the functional mode rst_n is asynchronous and reaches only the first synchronizer stage, which
# gets the bound from the pin that sign-off checks in func.sdc. A bound from a pin counts the pin's
# input delay, and once the tree is built the input delays on clk move onto a register's clock
# arrival, so the late input delay of rst_n is zero on a virtual clock of its own. With test_mode
# high the synchronizer is bypassed and rst_n moves under the tester's clock. The bypass gets the
# tester's setup window from the pin, twelve cycles less 3.0 ns. Hold is timed from the tester's
# early input delay on clk to every endpoint of rst_n, the first stage among them, since the shift
# and capture modes time that flop's hold from the tester as well.
create_clock -name reset_pin -period 833
set reset_first [get_pins u_reset_sync/sync_first\$_DFF_P_/D]
if {[llength $reset_first] != 1} { error "flow.sdc: the first reset synchronizer stage is not found" }
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay -clock reset_pin -max 0 -add_delay [get_ports rst_n]
set_max_delay 6996 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n] -to $reset_first
