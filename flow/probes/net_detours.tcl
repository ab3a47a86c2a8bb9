# Probe of the routes that a level's global route gives its worst setup paths (make
# probe-net-detours-LEVEL): the worst 40 end points at SS, each with its slack on the global
# route's parasitics and on the placement estimate of the same database, and the wire capacitance
# of each net that the paths' cells drive, routed and as a Steiner tree. A net whose routed wire
# is several times its Steiner tree's has been routed round something.
source flow/lib/common.tcl
source flow/probes/wire_cap.tcl

# the larger figure of a range
proc wire_cap_ff {net} {
  set figures [split [wire_cap $net] -]
  return [tcl::mathfunc::max {*}$figures]
}

# slack in the SDC's ps
proc slack_ps {path} {
  return [format %.1f [get_property $path slack]]
}

read_views
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
set_wire_parasitics
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set ends {}
set nets {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [slack_ps $path]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net]} {
      dict set nets $net [wire_cap_ff $net]
    }
  }
}
if {![llength $ends]} {
  error "no setup path to probe"
}

estimate_parasitics -placement
foreach end $ends {
  lassign $end name routed
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner slow] 0]
  puts "END $name routed_ps $routed estimate_ps [slack_ps $path]"
}
dict for {net routed} $nets {
  set steiner [wire_cap_ff $net]
  puts "NET $net routed_fF $routed steiner_fF $steiner ratio [format %.2f [expr {$routed / max($steiner, 0.001)}]]"
}
