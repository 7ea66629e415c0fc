# fpa_tile functional constraints
# Times in ps, capacitance in fF.

# Clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable held low in functional mode. The scan inputs of the flip-flops keep
# their checks under this case, so shift paths are still repaired for hold.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chains, west inputs and east outputs
# A hop runs from the sender's output flip-flop over a wire to the receiver's input
# flip-flop. Of the 1176 ps, the sender keeps 300 for clock-to-output (85 at SS plus
# derate), one driver and up to 60 um to its east pin, and the receiver keeps 300
# for up to 60 um from its west pin, hold buffers, setup and uncertainty. The
# remaining 576 ps carry the channel or a repeated row turn of about 140 um, the
# 15 ps pin skew and the derate of the unshared clock. Hence 876 ps outside each side.
# The receiver repairs the hold of every hop. Its minimum input delay is the sender's
# earliest chain output at FF less the pin skew and the derate of the clock branches
# that the two tiles do not share. In the tile's own report at FF the earliest chain
# output leaves 38.0 ps after the reference register's clock (tgt_out_data[55] at the
# 4 fF load above, run release-1.0). At the lightest hop load, the 0.72 fF of the first
# index of the tile's FF Liberty view, that output is 9.0 ps earlier (154.1 against
# 163.1 ps). Less the top's 15 ps pin skew and 5 ps for the derate of the row branches
# (10% of about 45 ps at FF), 9 ps remain. The flat check of every hop and row turn at
# FF, in both modes, proves the figure on the assembled array.
set chain_inputs [get_ports {list_in_* tgt_in_* res_in_*}]
set chain_outputs [get_ports {list_out_* tgt_out_* res_out_*}]
set_input_delay {*}$outside -max 876 $chain_inputs
set_input_delay {*}$outside -min 9 $chain_inputs
set_output_delay {*}$outside -max 876 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Configuration, reset and scan, north edge
# These come from registers of the top, broadcast to all twelve tiles over up to
# 400 um, and are registered next to their pins here. The top keeps 776 ps and the
# tile 400 ps.
set_input_delay {*}$outside -max 776 [get_ports {cfg_eps2* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_eps2* rst_n}]

# The scan enable, held at 0 above, comes from the top's port over the same 400 um.
# Its delays take effect only where the flow lifts the case for repair.
set_input_delay {*}$outside -max 776 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan inputs 0 and 2 come from the top's scan ports, and 1 and 3 from this tile's own
# scan outputs 0 and 2. A top port has a minimum input delay of 0 ps against the top's
# reference register, which was clocked 0.1 to 4.6 ps after the tiles' reference
# registers at FF (flat timing of run release-1.2), so that driver allows 0 ps. A
# loop-back leaves at the tile's earliest scan output, 165.3 ps after the clock pin at
# FF at the view's lightest load, or 47.9 ps after the registers' clock (insertion
# 117.4 ps), with no pin skew. The smaller figure, 0 ps, is taken.
set_input_delay {*}$outside -max 776 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 876 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
