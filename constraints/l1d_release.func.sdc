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

# the regfile view is typical only, so its delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every partition input is captured next to its pin and every output leaves a flop, so each wire of
# the top between this partition and a slice is a flop-to-flop path of its own. The budgets are those
# of the specification (Port budgets), where the slices keep 150 ps after their inputs and 470 ps
# before their outputs. The L2 ports reach the top's pins through a few micrometres of wire, so they
# take the top's 550 ps at L2 and 20 ps more.
set input_budget 780
set output_budget 600
set l2_budget 570

# Every input from the top leaves a top flop, and the earliest reaches its pin 34 ps after the edge at
# FF on the placed top, so these inputs get a minimum of 30 ps and need no hold stages. A scan link
# of the top is a plain wire from a flop, so scan_in keeps 20 ps, and the L2 inputs keep 0.
set input_minimum 30
set scan_minimum 20
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# slice results, log appends, replay completions, release requests and configuration from the top
set_input_delay {*}$outside -max $input_budget [get_ports {evt_* app_* rtr_* relreq_* slot_ok* force_walk*}]
set_input_delay {*}$outside -min $input_minimum [get_ports {evt_* app_* rtr_* relreq_* slot_ok* force_walk*}]

# commands, credits, completions and log status to the top
set_output_delay {*}$outside -max $output_budget [get_ports {cmd_* mt_* done_* log_count* log_overflow*}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_* mt_* done_* log_count* log_overflow*}]

# L2 channels
set_input_delay {*}$outside -max $l2_budget [get_ports {l2_req_ready l2_rsp_valid l2_rsp_addr* l2_rsp_data* l2_rsp_mask*}]
set_input_delay {*}$outside -min 0 [get_ports {l2_req_ready l2_rsp_valid l2_rsp_addr* l2_rsp_data* l2_rsp_mask*}]
set_output_delay {*}$outside -max $l2_budget [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_req_mask* l2_rsp_ready}]
set_output_delay {*}$outside -min 0 [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_req_mask* l2_rsp_ready}]

# reset from the top's pipeline, and scan
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min $input_minimum [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min $scan_minimum [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
