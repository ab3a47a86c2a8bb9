# expect: scan inputs have no timed setup or hold path
# the shift constant goes back on the scan_en port, where it stops the clock at every clock gate
set_case_analysis 1 [get_ports scan_en]
