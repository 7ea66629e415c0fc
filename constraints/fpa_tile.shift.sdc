# fpa_tile scan shift constraints
# Times in ps, capacitance in fF.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains, north edge
# Half of the shift period on each side of the tile pins. The scan inputs have the
# drivers of the functional mode, so they keep its minimum input delay of 0 ps.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Scan enable
# A tester switches the enable between shift and capture with the clock running, so it
# is timed as a data input, to the scan flip-flops and to the clock gates' test enables.
# The top's port has 5 ns outside the top. Of the other 5 ns the top keeps 2 ns for its
# tree to the tiles, and the tile 3 ns. Its minimum is that of the port-fed scan inputs.
set_input_delay {*}$outside -max 7000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Functional ports
# The wires and the sending flip-flops are those of the functional mode, so they keep
# its budgets, the 9 ps minimum of the chain inputs among them.
set chain_inputs [get_ports {list_in_* tgt_in_* res_in_*}]
set chain_outputs [get_ports {list_out_* tgt_out_* res_out_*}]
set_input_delay {*}$outside -max 876 $chain_inputs
set_input_delay {*}$outside -min 9 $chain_inputs
set_output_delay {*}$outside -max 876 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
set_input_delay {*}$outside -max 776 [get_ports {cfg_eps2* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_eps2* rst_n}]
