# end points under a slack target, of setup (max) or hold (min); ports are left to the repairs
# before the ECO
proc endpoints_under {delay target} {
  set pins {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $target] {
    set name [get_full_name [get_property $path endpoint]]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "ECO: $name is a port, left as it is"
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Cells of each path under the setup target are swapped to SLVT, slowest first, as long as hold
# at FF keeps the floor, at the path's endpoint and at every other endpoint that has it. A flavour
# swap keeps the cell's footprint and pins, so the routed wires stay as they are.
proc swap_to_slvt {setup_target hold_floor} {
  set endpoints [endpoints_under max $setup_target]
  puts "ECO: [llength $endpoints] endpoints under $setup_target ps of setup"

  set swaps 0
  foreach pin $endpoints {
    set endpoint [get_full_name $pin]
    set setup_before [get_property $pin slack_max]
    set hold_before [get_property $pin slack_min]

    # cells of the worst path, by their delay on it
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    set cells {}
    set arrival 0.0
    foreach point [get_property $path points] {
      set time [get_property $point arrival]
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(.*)/[A-Z]+$} $name -> inst] && [get_cells -quiet $inst] ne ""} {
        set master [get_property [get_cells $inst] ref_name]
        if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
            && [get_property [get_pins $name] direction] eq "output"} {
          lappend cells [list $inst $master ${base}_ASAP7_75t_SL [expr {$time - $arrival}]]
        }
      }
      set arrival $time
    }
    set cells [lsort -real -decreasing -index 3 $cells]

    # the capturing flop last, whose SLVT flavour needs about 7 ps less setup
    regexp {^(.*)/[A-Z]+$} $endpoint -> flop
    set master [get_property [get_cells $flop] ref_name]
    if {[regexp {^(SDF.*)_ASAP7_75t_[LR]$} $master -> base]} {
      lappend cells [list $flop $master ${base}_ASAP7_75t_SL 0.0]
    }

    set swapped {}
    foreach cell $cells {
      if {[get_property $pin slack_max] >= $setup_target} break
      lassign $cell inst master flavour
      set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      replace_cell $inst $flavour
      if {[get_property $pin slack_min] < $hold_floor
          || [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($worst_hold, $hold_floor)} {
        replace_cell $inst $master
        continue
      }
      lappend swapped "$inst $master -> $flavour"
      incr swaps
    }
    puts [format "ECO: %s setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %s" $endpoint $setup_before \
      [get_property $pin slack_max] $hold_before [get_property $pin slack_min] [join $swapped ", "]]
  }
  puts "ECO: $swaps cells swapped to SLVT"
  return $swaps
}

# Cells of each path under the hold target at FF are swapped from LVT to RVT, whose slower delay
# lengthens the path, launching flop first, as long as every path through the cell keeps the setup
# target. These are scan links, where QN drives the next SI over a short wire, and port inputs
# behind their hold buffers, where no delay cell can go in without routing again.
proc swap_for_hold {hold_target setup_target} {
  set endpoints [endpoints_under min $hold_target]
  puts "ECO: [llength $endpoints] endpoints under $hold_target ps of hold"

  set swaps 0
  foreach pin $endpoints {
    set endpoint [get_full_name $pin]
    set hold_before [get_property $pin slack_min]
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    set cells {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {![regexp {^(.*)/[A-Z0-9]+$} $name -> inst] || [get_cells -quiet $inst] eq ""
          || [get_property [get_pins $name] direction] ne "output"} continue
      set master [get_property [get_cells $inst] ref_name]
      if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base] && ![regexp {^(DFF|DHL|DLL|ICG)} $master]
          && [lsearch -exact -index 0 $cells $inst] < 0} {
        lappend cells [list $inst $master ${base}_ASAP7_75t_R $name]
      }
    }

    set swapped {}
    foreach cell $cells {
      if {[get_property $pin slack_min] >= $hold_target} break
      lassign $cell inst master flavour output
      set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      replace_cell $inst $flavour
      if {[get_property [get_pins $output] slack_max] < $setup_target
          || [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($worst_hold, $hold_target)} {
        replace_cell $inst $master
        continue
      }
      lappend swapped "$inst $master -> $flavour"
      incr swaps
    }
    puts [format "ECO: %s hold %.1f -> %.1f ps, %s" $endpoint $hold_before [get_property $pin slack_min] \
      [join $swapped ", "]]
  }
  puts "ECO: $swaps cells swapped to RVT for hold"
  return $swaps
}
