set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held high to select the chains. OpenSTA passes no clock edge through an ICG whose SE
# is held at 1, so the flow and the flat timing script move this constant to the scan flops' SE pins.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# the budgets of the func mode, which the shift clock meets many times over
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request ports from the load-store unit
set requests {req0_valid req0_opcode* req0_addr* req0_data* req0_be* req0_tag* req1_valid req1_opcode* req1_addr* req1_data* req1_be* req1_tag*}
set_input_delay {*}$outside -max 400 [get_ports $requests]
set_input_delay {*}$outside -min 0 [get_ports $requests]
set_output_delay {*}$outside -max 450 [get_ports {req0_ready req1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {req0_ready req1_ready}]

# return ports to the vector register file
set_output_delay {*}$outside -max 450 [get_ports {ret0_* ret1_*}]
set_output_delay {*}$outside -min 0 [get_ports {ret0_* ret1_*}]

# L2 channels
set l2_inputs {l2_req_ready l2_rsp_valid l2_rsp_addr* l2_rsp_data* l2_rsp_mask*}
set l2_outputs {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_req_mask* l2_rsp_ready}
set_input_delay {*}$outside -max 550 [get_ports $l2_inputs]
set_input_delay {*}$outside -min 0 [get_ports $l2_inputs]
set_output_delay {*}$outside -max 550 [get_ports $l2_outputs]
set_output_delay {*}$outside -min 0 [get_ports $l2_outputs]

# L2 moves whole rows, so the release partition ties the low six address bits to zero and its
# timing model has no arc to them; the constant is stated here to keep those ports timed as such
set_case_analysis 0 [get_ports {l2_req_addr[0] l2_req_addr[1] l2_req_addr[2] l2_req_addr[3] l2_req_addr[4] l2_req_addr[5]}]

# reset and scan, registered at the top, with the request ports' budgets
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
