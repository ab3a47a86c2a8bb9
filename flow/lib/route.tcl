source flow/lib/common.tcl
source flow/lib/closure.tcl

# detailed routing starts only from a global route without overflow or electrical violations, and
# near its setup and hold targets
set grt [dict create]
set file [open $reports/5_1_grt.metrics]
foreach line [split [string trim [read $file]] \n] {
  dict set grt {*}$line
}
close $file
foreach key {overflow wns_ps hold_ps shift_hold_ps electrical_violations} {
  if {![dict exists $grt $key]} {
    error "$reports/5_1_grt.metrics has no $key"
  }
}
set misses {}
if {[dict get $grt overflow] > 0} {
  lappend misses "the global route overflows by [dict get $grt overflow]"
}
if {[dict get $grt electrical_violations] > 0} {
  lappend misses "[dict get $grt electrical_violations] slew, capacitance or fanout limits are broken at global route"
}
if {[dict get $grt hold_ps] < $route_hold_floor || [dict get $grt shift_hold_ps] < $route_hold_floor} {
  lappend misses "hold misses at global route, by [dict get $grt hold_ps] ps in func and [dict get $grt shift_hold_ps] ps in shift"
}
if {[dict get $grt wns_ps] < $route_wns_floor} {
  lappend misses "setup misses by [dict get $grt wns_ps] ps at global route, beyond $route_wns_floor ps"
}

# a level whose setup.tcl sets route_gate to 0 is routed with misses that are known and recorded,
# so that a sign-off run can measure everything else; the misses are still printed
if {[llength $misses]} {
  if {[info exists ::route_gate] && $::route_gate == 0} {
    foreach miss $misses {
      puts "routed despite the gate: $miss"
    }
  } else {
    error [join $misses \n]
  }
}

read_views
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_thread_count $::env(FLOW_THREADS)
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set antenna_nets [check_antennas -report_file $reports/5_2_antennas.rpt]

set figures [count_cells]
dict set figures router_violations $violations
dict set figures antenna_nets $antenna_nets
write_metrics 5_2_route $figures

write_stage 5_2_route

