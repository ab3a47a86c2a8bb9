# Probe of the top's setup misses on a database after the tree (make probe-top-paths, on
# build/l1d_top/4_cts.odb unless DB says otherwise): the violating end points by kind, the
# partition input buses with their worst slack and launching registers, the launching registers of
# the clock gate enable misses with their clock arrival and the slack at their own D input, and
# the worst path with its clock paths expanded. It changes nothing and judges nothing.
source flow/lib/common.tcl
source flow/lib/closure.tcl
read_views
read_db $::env(DB)
set ::clock_tree_built 1
set_wire_parasitics
# clock wires as the top's tree stage estimates them (flow/l1d_top/clock.tcl)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set kinds {}
set buses {}
set bus_starts {}
set launchers {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set end [$path pin]
  set ref [get_property [get_cells -of_objects $end] ref_name]
  set slack [expr {[$path slack] * 1e12}]
  set start [get_full_name [get_property $path startpoint]]
  if {[string match ICG* $ref]} {
    dict incr kinds clock_gate_enable
    dict lappend launchers $start $slack
  } elseif {[string match l1d_* $ref]} {
    dict incr kinds partition_input
    regsub {\[\d+\]$} [get_full_name $end] {} bus
    if {![dict exists $buses $bus] || [dict get $buses $bus] > $slack} {
      dict set buses $bus $slack
    }
    regsub {^_\d+_/} $start {(register)/} start
    dict lappend bus_starts $bus $start
  } elseif {[string match SDF* $ref]} {
    dict incr kinds register
  } else {
    dict incr kinds other
  }
}
puts "violating end points by kind: $kinds"
foreach {bus slack} [lsort -stride 2 -index 1 -real $buses] {
  set starts [lsort -unique [dict get $bus_starts $bus]]
  puts [format "%-28s worst %7.1f ps, %4d end points, from %s" $bus $slack [llength [dict get $bus_starts $bus]] [lrange $starts 0 3]]
}
foreach {start slacks} $launchers {
  set inst [file dirname $start]
  set input_slack "none"
  set dpins [get_pins -quiet $inst/D]
  if {[llength $dpins]} {
    set paths [find_timing_paths -to $dpins -path_delay max -corner slow]
    if {[llength $paths]} {
      set input_slack [format "%.1f ps" [expr {[[lindex $paths 0] slack] * 1e12}]]
    }
  }
  set arrival "none"
  set clock_pins [get_pins -quiet $inst/CLK]
  if {[llength $clock_pins]} {
    set arrival [format "%.1f ps" [expr {[dict get [::clock_arrival::at_vertex [lindex [[lindex $clock_pins 0] vertices] 0] rise] clk slow] * 1e12}]]
  }
  puts [format "clock gate enables from %s: %d misses, worst %.1f ps; clocked at %s at SS; slack at its D %s" \
    $start [llength $slacks] [tcl::mathfunc::min {*}$slacks] $arrival $input_slack]
}
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {cap slew fanout} -digits 1 -to [$worst pin]
