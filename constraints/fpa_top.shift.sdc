# fpa_top scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {west_ready east_valid east_last east_data[*]}]
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM view exists for the typical corner only, so it gets 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# West link
set west_inputs [get_ports {west_valid west_kind west_last west_data[*]}]
set_input_delay {*}$compute -max 530 $west_inputs
set_input_delay {*}$compute -min 0 $west_inputs
set_output_delay {*}$compute -max 530 [get_ports west_ready]
set_output_delay {*}$compute -min 0 [get_ports west_ready]

# East link
set east_outputs [get_ports {east_valid east_last east_data[*]}]
set_input_delay {*}$compute -max 470 [get_ports east_credit]
set_input_delay {*}$compute -min 0 [get_ports east_credit]
set_output_delay {*}$compute -max 470 $east_outputs
set_output_delay {*}$compute -min 0 $east_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan ports at half the shift period (chain 25 is the register domain's)
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend compute_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend compute_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$compute -max 5000 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 5000 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$register -max 5000 [get_ports {scan_in[25]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[25]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[25]}]

# Scan enable
# A tester switches it between shift and capture with the clocks running, so it is timed
# as a data input, to the scan flip-flops, the clock gates' test enables and the tiles.
set_input_delay {*}$compute -max 5000 [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]

# Resets
set_input_delay {*}$compute -max 5000 [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]

# Each reset pin is asynchronous and enters a two-stage synchronizer of its own domain. Bound it to one
# shift period, and drop hold because the synchronizer absorbs any arrival.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The two clocks stay asynchronous while shifting, and no chain crosses between them. The functional
# handshakes keep their bound of one period, which is less than the two synchronizer cycles that follow
# a request.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Hold is not checked across the crossings because the handshake orders launch and capture.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
