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

# the SRAM views are typical only, so their delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram_32x46}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# half the shift period outside the slice at every port
set input_budget 5000
set output_budget 5000

# the top drives commands, reset and the scan links from the same flops as in func mode
set input_minimum 30
set scan_minimum 20
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min $scan_minimum [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# commands, results and reset
set_input_delay {*}$outside -max $input_budget [get_ports {cmd_* evq_send rst_n}]
set_input_delay {*}$outside -min $input_minimum [get_ports {cmd_* evq_send rst_n}]
set_output_delay {*}$outside -max $output_budget [get_ports {res_* crd_* bubble_req evq_nonempty init_done}]
set_output_delay {*}$outside -min 0 [get_ports {res_* crd_* bubble_req evq_nonempty init_done}]
