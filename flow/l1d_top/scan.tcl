# Each top chain runs from its scan_in pin through top flops to a partition's scan_in pin, and from
# the partition's scan_out pin through top flops again to its scan_out pin. The top's flops are
# shared out so that whole chains balance, and each flop goes to the leg of a chain whose line
# between its two pins passes nearest. A leg is walked as a serpentine of strips about 10 um long
# along that line, so its first flop stands at its start and its last at its end.
set block [ord::get_db_block]
set strip_length 10.0

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# longest link of a leg from its start through its flops to its end
proc longest_link {from order to} {
  set longest 0.0
  set previous $from
  foreach inst $order {
    set point [box_centre [$inst getBBox]]
    set longest [expr {max($longest, [manhattan $previous $point])}]
    set previous $point
  }
  return [expr {max($longest, [manhattan $previous $to])}]
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc partition_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

# place of a point along the line from a to b: distance along it, signed offset across it, and
# distance from the segment itself
proc leg_place {point from to} {
  lassign $point x y
  lassign $from ax ay
  lassign $to bx by
  set dx [expr {$bx - $ax}]
  set dy [expr {$by - $ay}]
  set length [expr {max(hypot($dx, $dy), 0.001)}]
  set along [expr {(($x - $ax) * $dx + ($y - $ay) * $dy) / $length}]
  set across [expr {(($x - $ax) * $dy - ($y - $ay) * $dx) / $length}]
  set clamped [expr {min(max($along, 0.0), $length)}]
  set distance [expr {hypot($x - $ax - $clamped * $dx / $length, $y - $ay - $clamped * $dy / $length)}]
  return [list $along $across $distance]
}

# top chains and the partition chains they pass through
set routes {}
foreach {name count} $scan_partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan: no partition $name"
  }
  set length [dict get $partition_chain_length [[$inst getMaster] getName]]
  for {set index 0} {$index < $count} {incr index} {
    lappend routes [list $inst $index $length]
  }
}
if {[llength $routes] != $scan_chains} {
  error "scan: [llength $routes] partition chains for $scan_chains top chains"
}

# top flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend flops [list [box_centre [$inst getBBox]] $inst]
}
set flop_count [llength $flops]

# whole chains of equal length, and each chain's top flops shared between its two legs as the
# top's flops lie west and east of the die centre
set total $flop_count
foreach route $routes {
  incr total [lindex $route 2]
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
set west 0
foreach flop $flops {
  if {[lindex $flop 0 0] < $centre_x} {
    incr west
  }
}
set west_share [expr {double($west) / $flop_count}]

set legs {}
set assigned 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $routes $chain] inst index length
  set whole [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
  set share [expr {$whole - $length}]
  if {$chain == $scan_chains - 1} {
    set share [expr {$flop_count - $assigned}]
  }
  if {$share < 0} {
    error "scan: chain $chain through [$inst getName] needs $share top flops"
  }
  incr assigned $share
  set west_count [expr {min(round($share * $west_share), $share - 2)}]
  set start [box_centre [[scan_port "scan_in\[$chain\]"] getBBox]]
  set partition_in [box_centre [[partition_pin $inst "scan_in\[$index\]"] getBBox]]
  set partition_out [box_centre [[partition_pin $inst "scan_out\[$index\]"] getBBox]]
  set end [box_centre [[scan_port "scan_out\[$chain\]"] getBBox]]
  lappend legs [list $start $partition_in $west_count] [list $partition_out $end [expr {$share - $west_count}]]
}

# each chain's first flop is the free one nearest its scan_in pin and its last flop the free one
# nearest its scan_out pin, never the first stage of a synchronizer
set taken [lrepeat $flop_count 0]
set room [lmap leg $legs {lindex $leg 2}]
proc nearest_free {point excluded} {
  global flops taken
  set best -1
  set best_distance 1e12
  set number 0
  foreach flop $flops {
    set distance [manhattan $point [lindex $flop 0]]
    if {![lindex $taken $number] && $distance < $best_distance} {
      set allowed 1
      foreach pattern $excluded {
        if {[string match $pattern [[lindex $flop 1] getName]]} {
          set allowed 0
        }
      }
      if {$allowed} {
        set best $number
        set best_distance $distance
      }
    }
    incr number
  }
  lset taken $best 1
  return $best
}
set firsts {}
set lasts {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $legs [expr {2 * $chain}]] start partition_in west_count
  lassign [lindex $legs [expr {2 * $chain + 1}]] partition_out end east_count
  lappend lasts [nearest_free $end $scan_last_excluded]
  lset room [expr {2 * $chain + 1}] [expr {$east_count - 1}]
  if {$west_count > 0} {
    lappend firsts [nearest_free $start {}]
    lset room [expr {2 * $chain}] [expr {$west_count - 1}]
  } else {
    lappend firsts -1
  }
}

# each remaining flop to the nearest leg that still has room
set candidates {}
set number 0
foreach flop $flops {
  set leg_number 0
  foreach leg $legs {
    lassign $leg from to
    lappend candidates [list [lindex [leg_place [lindex $flop 0] $from $to] 2] $number $leg_number]
    incr leg_number
  }
  incr number
}
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance number leg_number
  if {[lindex $taken $number] || [lindex $room $leg_number] == 0} continue
  lset taken $number 1
  lset room $leg_number [expr {[lindex $room $leg_number] - 1}]
  lappend members($leg_number) $number
}
unset candidates

# serpentine along each leg: forwards across the line in even strips, backwards in odd ones
set orders {}
for {set leg_number 0} {$leg_number < [llength $legs]} {incr leg_number} {
  lassign [lindex $legs $leg_number] from to
  set keyed {}
  if {![info exists members($leg_number)]} {
    set members($leg_number) {}
  }
  foreach number $members($leg_number) {
    lassign [lindex $flops $number] point inst
    lassign [leg_place $point $from $to] along across
    set strip [expr {int(floor($along / $strip_length))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$across : $across}] $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lappend orders [lmap item $keyed {lindex $item 2}]
}

# the reserved ends of each chain
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [lindex $firsts $chain]
  if {$first >= 0} {
    lset orders [expr {2 * $chain}] [linsert [lindex $orders [expr {2 * $chain}]] 0 [lindex $flops $first 1]]
  }
  lset orders [expr {2 * $chain + 1}] [concat [lindex $orders [expr {2 * $chain + 1}]] [list [lindex $flops [lindex $lasts $chain] 1]]]
}

# stitching: each SI takes the net before it, and the partition pins and the scan_out buffer
# move to the end of the leg before them
proc stitch {previous order} {
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

set report [open $reports/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $routes $chain] inst index length
  set west_order [lindex $orders [expr {2 * $chain}]]
  set east_order [lindex $orders [expr {2 * $chain + 1}]]

  set previous [stitch [[scan_port "scan_in\[$chain\]"] getNet] $west_order]
  set partition_in [partition_pin $inst "scan_in\[$index\]"]
  $partition_in disconnect
  $partition_in connect $previous

  set partition_out [partition_pin $inst "scan_out\[$index\]"]
  set net [$partition_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$index"]
    $partition_out connect $net
  }
  set previous [stitch $net $east_order]

  set output [[scan_port "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not driven by a buffer"
  }
  set driver_input [$driver findITerm A]
  $driver_input disconnect
  $driver_input connect $previous

  set whole [expr {[llength $west_order] + $length + [llength $east_order]}]
  lappend lengths $whole
  lassign [lindex $legs [expr {2 * $chain}]] start partition_in
  lassign [lindex $legs [expr {2 * $chain + 1}]] partition_out end
  puts $report [format "chain %d length %d top %d + %d through %s scan_in\[%d\] longest link %.0f + %.0f um first %s last %s" \
    $chain $whole [llength $west_order] [llength $east_order] [$inst getName] $index \
    [longest_link $start $west_order $partition_in] [longest_link $partition_out $east_order $end] \
    [[lindex [concat $west_order $east_order] 0] getName] [[lindex $east_order end] getName]]
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  error "scan: chains of $lengths flops differ by more than 10%"
}
puts "scan: $scan_chains chains of $lengths flops, [format %.2f $west_share] of the top's flops before the partitions"
