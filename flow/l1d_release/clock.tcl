# clock nets are estimated as M5 wires, where the tree is routed, instead of the platform's
# average of all layers
set_wire_rc -clock -layer M5

# regfile clock pins off the tree
# The tree builder would put the four log regfiles on a macro tree of their own with a different
# insertion delay, so both clock pins of each are taken off the clock and hung on the register tree
# once it is built.
set regfile_clocks {}
foreach inst [block_macros] {
  lappend regfile_clocks $inst
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# tree
# About 10,300 SDFHx1 clock pins, most of them behind 20 clock gates. Leaves are BUFx8 driving at
# most 20 pins within 30 um, which kept the slice's leaf delay nearly independent of the cluster's
# load. BUFx12 drives the levels above and the root.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30

# regfiles on the register tree
# Each regfile gets a BUFx12 of its own for its two clock pins (25 fF each), driven from the net
# that feeds the leaf buffer nearest to them, so that it is clocked at the flops' depth.
set regfile_clock_buffer BUFx12_ASAP7_75t_L

# leaves of the free register tree, found from the clock port through buffers and never through a
# clock gate, so that no regfile takes a gated clock; the tree's dummy loads drive nothing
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
if {![llength $leaves]} {
  error "no leaf of the free register tree found"
}

foreach inst $regfile_clocks {
  lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
  set nearest NULL
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $feed
  }
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  insert_buffer -buffer_cell $regfile_clock_buffer -net [$feed getName] \
    -load_pins [list [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
    -buffer_name clkbuf_log_$name -net_name clk_log_$name
  puts "[$inst getName] clocked from [$feed getName] beside [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um away"
}

# gated branches balanced against the rest
# The tree builder balances the clock gates as if they were macros, so the flops behind a gate can
# come out ahead of the free tree. Each pass puts one more BUFx12 after every gate whose flops are
# early against the free tree by more than half of such a buffer at SS, until none is.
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

# hold delay at the inputs from the top
# The input budget leaves these paths about 90 ps of setup at SS. With the minimum input delay of
# 30 ps the derates leave them about 6 ps of hold at FF, and 24 ps short with none. The resizer's
# hold cell (HB4xp67, 108 ps at SS) fits in none of them, so it leaves them failing. Each such input
# gets BUFx2 stages behind its port buffer instead, which are 2.2 times slower at SS than at FF
# against 2.6 for the HB cells, until hold at FF has 15 ps or setup at SS has less than 20 ps, and
# the scan inputs whatever their setup, since the first hop of chain 0 was the last hold miss at
# global route (-2.0 ps). Hold goes first, because detailed routing waits for hold and lets setup in
# within 50 ps. The stages are kept from later setup repair, which at global route took 33 of them
# out again and left these inputs 7.5 ps short of hold.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set input_loads {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set port_buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} continue
  set loads {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  dict set input_loads [$bterm getName] $loads
}
set hold_target 15
set setup_floor 20
for {set pass 0} {$pass < 5} {incr pass} {
  estimate_parasitics -placement
  set added 0
  set index 0
  dict for {port loads} $input_loads {
    incr index
    set hold [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
    set setup [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
    if {$hold >= $hold_target || ($setup < $setup_floor && ![string match scan_in* $port])} continue
    set net [get_nets -of_objects [lindex $loads 0]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins $loads \
      -buffer_name hold_input_${pass}_$index -net_name hold_input_${pass}_$index
    incr added
  }
  puts "input hold pass $pass: $added inputs delayed by one more BUFx2"
  if {!$added} break
}

# supplies first, because global_connect passes over cells that are dont_touch
global_connect
set_dont_touch [get_cells hold_input_*]
