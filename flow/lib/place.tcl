source flow/lib/common.tcl

read_views
read_db $build/2_floorplan.odb
read_constraints func
set_wire_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $dont_use
set slvt [expr {"SLVT" in $flow_vts}]
if {$slvt} {
  set_dont_use *_SL
}
set_thread_count $::env(FLOW_THREADS)

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# a floorplan's regions guide global placement only, because the detailed placer keeps every
# other cell out of them, port and repair buffers included
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# scan chains, stitched before the port buffers so that scan_in and scan_out get theirs
source flow/lib/scan.tcl

# port buffers and electrical repair
# both leave a net under case analysis alone, so scan_en is released while they run, or its
# 8,650 scan-flop loads would stay on one unbuffered net
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair, the only step of placement that may bring in SLVT cells
if {$slvt} {
  unset_dont_use *_SL
}
repair_timing -setup -setup_margin 0
if {$slvt} {
  set_dont_use *_SL
}
global_connect

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_constrained func

# timing at the slow corner for setup and the fast corner for hold
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_place_hold.rpt
report_tns -digits 1 > $reports/3_place_tns.rpt
report_wns -digits 1 > $reports/3_place_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

set figures [count_cells]
dict set figures utilization_pct [format %.1f [utilization]]
dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]]
if {[dict get $figures slvt_pct] > $slvt_max_share} {
  error "SLVT cells are [dict get $figures slvt_pct]% of the cells, above $slvt_max_share%"
}
dict set figures wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set figures tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set figures hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_metrics 3_place $figures

write_stage 3_place
