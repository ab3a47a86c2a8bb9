# clock nets are estimated as M5 wires, where the tree is routed, instead of the platform's
# average of all layers, which puts 51 ohm/um on them against 19 on M5
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the nine SRAMs a macro tree of their own with a different insertion
# delay, so they are taken off the clock and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [block_macros] {
  lappend sram_clocks $inst
  [$inst findITerm clk] disconnect
}

# tree
# 8,100 SDFHx1 clock pins of 0.49 fF, two thirds of them behind 14 clock gates. Leaves are BUFx8
# driving at most 20 pins within 30 um, about 10 fF of pins and 10 fF of wire, so their delay
# hardly depends on the cluster's load. On this placement that gave 39 ps of skew at FF, against
# 41 ps with BUFx4 leaves, 66 ps with clusters of 12 and 77 ps with clusters of 30. BUFx12 drives
# the levels above and the root, since the clock pin sits on the pin edge, far from the tag macros.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30

# stray sinks
# The tree builder can leave a flop on a net that also feeds leaf buffers, or in a cluster whose
# leaf buffer is far away (one flop of r3_data 111 um from its leaf). Each such flop moves to the
# nearest leaf net that has the same clock source, since its wire breaks the clock slew limit.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set leaf_nets {}
set stray {}
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver NULL
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* $master]} {
      lappend flops $iterm
    } elseif {[string match BUF* $master] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
      incr buffers
    }
  }
  if {$driver eq "NULL" || ![llength $flops]} continue
  lassign [$driver getLocation] driver_x driver_y
  set kept 0
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    if {$buffers > 1 || abs($x - $driver_x) + abs($y - $driver_y) > 40000} {
      lappend stray $iterm
    } else {
      incr kept
    }
  }
  if {$kept && $buffers <= 1} {
    dict lappend leaf_nets [[clock_source $net] getName] [list $net $driver_x $driver_y]
  }
}
# the candidate nearest to a point, and its distance, from a list of {item x y}
proc nearest {x y candidates} {
  set nearest NULL
  set best 1e12
  foreach candidate $candidates {
    lassign $candidate item item_x item_y
    set distance [expr {abs($x - $item_x) + abs($y - $item_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $item
    }
  }
  return [list $nearest $best]
}

foreach iterm $stray {
  set source [[clock_source [$iterm getNet]] getName]
  if {![dict exists $leaf_nets $source]} {
    error "no leaf net of $source for [[$iterm getInst] getName]"
  }
  lassign [[$iterm getInst] getLocation] x y
  lassign [nearest $x $y [dict get $leaf_nets $source]] nearest best
  puts "[[$iterm getInst] getName] moved from [[$iterm getNet] getName] to [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um away"
  $iterm disconnect
  $iterm connect $nearest
}

# SRAMs on the register tree
# Each SRAM gets a buffer of its own, driven from the net that feeds the leaf buffer nearest its
# clock pin, so that it is clocked at the flops' depth of the tree. The clock pin takes 25 fF, so
# its buffer is a BUFx12, which puts the SRAM a little ahead of the flops rather than behind them.
set sram_clock_buffer BUFx12_ASAP7_75t_L

# leaves of the free register tree, found from the clock port through buffers and never through a
# clock gate, so that no SRAM takes a gated clock; the tree's dummy loads drive nothing
set leaves {}
set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set driver NULL
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDF* $master]} {
        incr flops
      } elseif {[string match BUF* $master] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$driver ne "NULL" && $flops} {
      lappend leaves $driver
    }
  }
  set nets $next
}
foreach inst $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [nearest $pin_x $pin_y [lmap leaf $leaves {list $leaf {*}[$leaf getLocation]}]] nearest best
  if {$nearest eq "NULL"} {
    error "no leaf of the register tree for [$inst getName]"
  }
  set feed [[$nearest findITerm A] getNet]
  $pin connect $feed
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  insert_buffer -buffer_cell $sram_clock_buffer -net [$feed getName] \
    -load_pins [list [get_pins [$inst getName]/clk]] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
    -buffer_name clkbuf_sram_$name -net_name clk_sram_$name
  puts "[$inst getName] clocked from [$feed getName] beside [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um away"
}

# gated branches balanced against the rest
# The tree builder balances the clock gates as if they were macros, so the flops behind a gate can
# come out 30 ps ahead of the free tree. Each pass puts one more BUFx12 after every gate whose
# flops are early against the free tree by more than half of such a buffer at SS, until none is.
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set domains {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getNet]
    set gate free
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate [$driver getName]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend domains $gate [dict get $corners slow]
  }
  set means {}
  dict for {gate times} $domains {
    dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set early {}
  dict for {gate mean} $means {
    if {$gate ne "free" && [dict get $means free] - $mean > 12e-12} {
      lappend early $gate
    }
  }
  puts "balance pass $pass: [llength $early] early gates, means [dict map {gate mean} $means {format %.1f [expr {$mean * 1e12}]}]"
  if {![llength $early]} break
  foreach gate $early {
    set net [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    # the names are given, because the resizer crashes when it has to make them up here
    regsub -all {[^A-Za-z0-9]+} $gate _ name
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins $loads \
      -buffer_name clkbuf_balance_${pass}_$name -net_name clk_balance_${pass}_$name
  }
  detailed_placement
}

