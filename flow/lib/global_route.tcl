source flow/lib/common.tcl
source flow/lib/closure.tcl

read_views
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set_dont_use $dont_use
set_dont_use *_SL
set_thread_count $::env(FLOW_THREADS)

# global route, with congestion allowed so that an overflow is measured and recorded
proc route_overflow {args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log]
  if {![llength $totals]} {
    error "no overflow total in the global router's report"
  }
  return [lindex $totals end]
}
pin_access
set overflow [route_overflow -allow_congestion -congestion_report_file $reports/5_1_congestion.rpt -verbose]

# repair against the routes, as the level's setup.tcl sets grt_repair: all (the default) repairs
# slew, capacitance, setup and hold; design repairs slew and capacitance only, for a level whose
# timing repair here took hours; 0 leaves the layout of the tree stage as it is
set grt_repair [expr {[info exists ::grt_repair] ? $::grt_repair : "all"}]
if {$grt_repair ni {0 design all}} {
  error "grt_repair is $grt_repair, not 0, design or all"
}
if {$grt_repair eq "0"} {
  puts "no repair after global routing (grt_repair 0)"
} else {
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement
  if {$grt_repair eq "design"} {
    puts "slew and capacitance repair only after global routing (grt_repair design)"
    set overflow [route_overflow -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_repaired.rpt -verbose]
  } else {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    repair_modes $setup_margin $hold_margin
    global_route -start_incremental
    detailed_placement
    set overflow [route_overflow -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_repaired.rpt -verbose]
  }
}
global_connect
check_placement -verbose
check_supplies

# ASAP7's technology LEF has no antenna rules and the library no diode, so this only confirms
# that no rule applies
set antenna_nets [check_antennas -report_file $reports/5_1_antennas.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules after global routing"
}

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

set figures [count_cells]
dict set figures utilization_pct [format %.1f [utilization]]
dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]]
if {[dict get $figures slvt_pct] > $slvt_max_share} {
  error "SLVT cells are [dict get $figures slvt_pct]% of the cells, above $slvt_max_share%"
}
dict set figures overflow $overflow
set figures [dict merge $figures [timing_figures] [clock_figures]]
write_metrics 5_1_grt $figures

write_stage 5_1_grt
