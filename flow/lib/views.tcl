source flow/lib/common.tcl

set view $::env(VIEW)
set output $::env(OUT)
file mkdir [file dirname $output]

read_views 0
if {$view ne "lef"} {
  if {![dict exists {slow SS typical TT fast FF} $view]} {
    error "unknown view $view"
  }
  set kit [dict get {slow SS typical TT fast FF} $view]
  foreach file [liberty_files $kit $flow_vts] {
    read_liberty $file
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach module $hard_modules {
    read_liberty $views_dir/${module}_$view.lib
  }
}
read_db $::env(DB)

# a routed database is timed on the extracted SPEF that its stage wrote beside it, or on the one
# named by SPEF; ASAP7 has one set of extraction rules, so that file serves every corner
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $::env(DB)].spef"}]
set routed [file exists $spef]
if {[info exists ::env(SPEF)] && !$routed} {
  error "$spef is missing"
}
set block [ord::get_db_block]

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

if {$view eq "lef"} {
  # abstract: every layer that holds a shape is blocked whole, apart from the pins
  write_abstract_lef -bloat_occupied_layers $output.tmp
  set file [open $output.tmp]
  set text [read $file]
  close $file

  set problems {}
  set pins [regexp -all -inline -line {^\s*PIN (\S+)} $text]
  set pin_names [lmap {match name} $pins {set name}]
  foreach name $signal_ports {
    if {$name ni $pin_names} {
      lappend problems "no pin $name"
    }
  }
  foreach net {VDD VSS} {
    if {$net ni $pin_names} {
      lappend problems "no supply pin $net"
    }
  }
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
    lappend problems "no obstructions"
    set obstructions ""
  }
  set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    if {![regexp "LAYER [$layer getName] ;" $obstructions]} {
      lappend problems "no obstruction on [$layer getName]"
    }
  }
  if {[llength $problems]} {
    error "abstract of $top:\n[join [lrange $problems 0 20] \n]"
  }
  file rename -force $output.tmp $output
  puts "abstract of $top: [llength $pin_names] pins, obstructions up to $max_layer"
} else {
  # timing model, one corner to a session
  # the SDC is read without set_driving_cell, since write_timing_model would add that driver's
  # delay to every arc and the top then counts it twice
  set sdc constraints/$top.func.sdc
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  set view_sdc [file rootname $output].sdc
  set file [open $view_sdc w]
  puts $file [join $kept \n]
  close $file
  # a stage from the tree on is timed with the tree's own delays, on its extracted SPEF where the
  # stage wrote one and on placement estimates otherwise; an ideal clock would leave the tree path
  # out of every arc (the slice's res_kind[0] read 174 ps from its clock pin at the global route,
  # against 445 ps once extracted)
  set tree [expr {$routed || ([info exists ::env(TREE_PATH)] && $::env(TREE_PATH) eq "kept")}]
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc $view_sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }

  if {$routed} {
    read_spef $spef
    puts "parasitics from $spef"
  } else {
    set_wire_parasitics
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$view -cell_name $top $output.tmp

  set file [open $output.tmp]
  set text [read $file]
  close $file

  # a level placed without its tree still has the delay of its bare clock net (1.4 to 2.0 ns at SS)
  # as the model's tree path, which the top's ideal clock would take off every output arrival
  if {[info exists ::env(TREE_PATH)] && $::env(TREE_PATH) eq "zero"} {
    set start [string first "timing_type : max_clock_tree_path;" $text]
    if {$start < 0} {
      error "timing model of $top at $view has no clock tree path to set to zero"
    }
    foreach edge {cell_rise cell_fall} {
      set pattern [format {%s\(scalar\) \{\s*values\("([0-9.]+)"} $edge]
      if {![regexp -start $start -indices $pattern $text -> value]} {
        error "timing model of $top at $view: no $edge value in the clock tree path"
      }
      set text [string replace $text {*}$value 0.00000]
    }
  }

  set problems {}
  foreach name $signal_ports {
    if {[string first "pin(\"$name\")" $text] < 0} {
      lappend problems "no pin $name"
    }
  }
  if {![regexp {timing_type\s*:\s*"?setup_rising} $text]} {
    lappend problems "no setup arcs"
  }
  if {![regexp {timing_type\s*:\s*"?rising_edge} $text]} {
    lappend problems "no clock-to-output arcs"
  }
  if {[llength $problems]} {
    error "timing model of $top at $view:\n[join [lrange $problems 0 20] \n]"
  }
  set file [open $output w]
  puts -nonewline $file $text
  close $file
  file delete $output.tmp
  puts "timing model of $top at $view written"
}
