set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low so that the flops' D inputs and the clock gates' enables are timed
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram_32x46}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every slice input is captured next to its pin and every output leaves a flop, so each wire of the
# top between a slice and its neighbour is a flop-to-flop path of its own. Inputs get 820 ps
# outside, since the placed top needs more than 700 ps from its queues to the far slice, and the
# slice keeps 150 ps. Outputs get 500 ps.
set input_budget 820
set output_budget 500

# Commands, evq_send and rst_n always leave a top flop through at least one buffer, which takes
# 31 ps at FF even with SLVT cells and the 5% early derate, so they get a minimum of 30 ps. With 0
# the hold stages on the R2 inputs took more setup than the budget leaves. A scan link of the top
# is a plain wire from a flop, whose clock to output alone takes 21 ps, so scan_in gets 20 ps.
set input_minimum 30
set scan_minimum 20
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# commands from the request crossbar and the release partition
set_input_delay {*}$outside -max $input_budget [get_ports {cmd_* evq_send}]
set_input_delay {*}$outside -min $input_minimum [get_ports {cmd_* evq_send}]

# results and flow control to the top
set_output_delay {*}$outside -max $output_budget [get_ports {res_* crd_* bubble_req evq_nonempty init_done}]
set_output_delay {*}$outside -min 0 [get_ports {res_* crd_* bubble_req evq_nonempty init_done}]

# reset from the top's pipeline, and scan
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min $input_minimum [get_ports rst_n]
set_input_delay {*}$outside -min $scan_minimum [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
