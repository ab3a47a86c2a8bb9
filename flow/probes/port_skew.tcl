# Probe of the top's port registers' clock arrivals (make probe-port-skew, on
# build/l1d_top/6_final.odb unless DB says otherwise; SPEF_SLOW names a SPEF of the slow corner to
# read in place of the placement estimate). For each clock gate or register tree root above port
# registers it prints their count and their earliest, mean and latest arrival at SS, against the
# mean over all port registers, which the port budgets count from. It changes nothing and judges
# nothing.
source flow/lib/common.tcl
source flow/lib/closure.tcl
read_views
read_db $::env(DB)
set ::clock_tree_built 1
set_wire_parasitics
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(SPEF_SLOW)
} else {
  estimate_parasitics -placement
}
read_constraints func
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# the clock gate, or the first register tree buffer, above a flop, with the path to it
proc group_of {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clkbuf_regs_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return "[$inst getName] ($master)"
    }
    set net [$input getNet]
  }
  return "clk port"
}

# every register clock pin but the macros', as the port budgets' mean counts them
set arrivals {}
set all {}
set ports [port_flops]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set time [expr {[dict get $corners slow] * 1e12}]
  set flop [get_full_name [$pin instance]]
  dict lappend arrivals [group_of [sta::sta_to_db_pin $pin]] [list $time $flop [dict exists $ports $flop]]
  lappend all $time
}
if {![llength $all]} {
  error "no registers found"
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "registers: %d, mean %.1f ps at SS, from %.1f to %.1f" [llength $all] $mean \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
set rows {}
dict for {group items} $arrivals {
  set times [lmap item $items {lindex $item 0}]
  set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [lindex [lsort -real -index 0 $items] 0]
  set over [llength [lmap t $times {if {abs($t - $mean) > 50.0} {set t} else continue}]]
  set port_count [llength [lmap item $items {if {[lindex $item 2]} {set item} else continue}]]
  lappend rows [list $group [llength $times] $port_count [tcl::mathfunc::min {*}$times] $group_mean [tcl::mathfunc::max {*}$times] $over [lindex $early 1]]
}
puts "group, registers (of them next to a port), earliest, mean and latest arrival at SS, offset from the mean, registers over 50 ps from it"
foreach row [lsort -real -index 4 $rows] {
  lassign $row group count port_count low group_mean high over early
  puts [format "%-34s %5d (%4d)  %6.1f %6.1f %6.1f ps  %+6.1f  %4d over  earliest %s" \
    $group $count $port_count $low $group_mean $high [expr {$group_mean - $mean}] $over $early]
}
