# usage: LEVEL=l1d_top MODE=func CORNER=slow OUT=DIR [LEVELS_DIR=build] [CASE=FILE] sta -exit scripts/flat_timing.tcl
proc fail {message} {
  global mode corner
  puts "FLAT FAIL $mode $corner: $message"
  exit 1
}

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner"
}
file mkdir $out
set ::env(BUILD_DIR) $out
source flow/lib/common.tcl
set levels_dir [expr {[info exists ::env(LEVELS_DIR)] ? $::env(LEVELS_DIR) : "build"}]

# libraries of every level, as their setup files name them
set vts $flow_vts
set all_macros $macros
foreach module $hard_modules {
  set setup [interp create]
  $setup eval [list source flow/$module/setup.tcl]
  lappend vts {*}[$setup eval set flow_vts]
  lappend all_macros {*}[$setup eval set macros]
  interp delete $setup
}
foreach file [liberty_files [dict get {slow SS fast FF} $corner] [lsort -unique $vts]] {
  read_liberty $file
}
foreach macro [lsort -unique $all_macros] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
set netlists {}
foreach module [concat $hard_modules $top] {
  lappend netlists $levels_dir/$module/6_final.v
}
foreach file $netlists {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  read_verilog $file
}
link_design $top

# every partition instance gets its own level's parasitics, after the top's: a partition's SPEF
# read after the top's joins each net that crosses its edge at the partition's pin, while the top's
# read last would replace the partition's part of those nets
set parasitics [list [list "" $levels_dir/$top/6_final.spef]]
foreach module $hard_modules {
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if {![llength $instances]} {
    fail "$top has no instance of $module"
  }
  foreach inst $instances {
    lappend parasitics [list [get_full_name $inst] $levels_dir/$module/6_final.spef]
  }
}

proc read_parasitics {} {
  global parasitics top
  foreach entry $parasitics {
    lassign $entry path file
    if {![file exists $file]} {
      fail "$file is missing"
    }
    set command [concat read_spef [expr {$path eq "" ? "" : "-path $path"}] $file]
    sta::redirect_string_begin
    set failed [catch {eval $command} message]
    set log [sta::redirect_string_end]
    if {$failed} {
      fail "$command: $message"
    }
    set warnings [regexp -all -inline -line {^Warning(?: \d+)?: .*$} $log]
    if {[llength $warnings]} {
      fail "$command:\n[join [lrange $warnings 0 9] \n]"
    }
    puts "parasitics of [expr {$path eq "" ? $top : $path}] from $file"
  }
}

# parasitics, then the constraints, whose port budgets count from the mean clock arrival at the
# registers; the parasitics are read again afterwards, because the loads that the constraints set
# on the ports are timed wrongly until they are
read_parasitics

set ::clock_tree_built 1
set sdc constraints/$top.$mode.sdc
if {![file exists $sdc]} {
  fail "$sdc is missing"
}
read_sdc $sdc
# the partitions' macros have typical views only, which their own constraints derate by 10%; the
# top's constraints cannot name them, so the derate is repeated here
foreach macro [lsort -unique $all_macros] {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift mode the
# constant moves from scan_en to the SE pins of every scan flop in the hierarchy. The gates' SE stays
# free, and their clocks reach the flops behind them.
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
  if {![llength $scan_flops]} {
    fail "$top has no scan flops"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# a bad input from tests/cases, which may change what is read below
if {[info exists ::env(CASE)]} {
  puts "case $::env(CASE)"
  source $::env(CASE)
}

read_parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> \
    count pins partial_count partial_pins]} {
  fail "unreadable annotation report:\n$annotation"
}
# the clock tree's dummy loads, a few buffers left by repair and unread input ports drive no load,
# so they are left out
set missing {}
set unloaded 0
foreach pin [concat $pins $partial_pins] {
  set driver [get_pins -quiet $pin]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $pin]]} {
    # a port's net carries the port's name
    set net [get_nets -quiet $pin]
  } else {
    lappend missing $pin
    continue
  }
  if {$net in {"" NULL} || ![llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    incr unloaded
    continue
  }
  lappend missing $pin
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets lack parasitics, such as\n[join [lrange $missing 0 9] \n]"
}
puts "parasitics on every loaded net ($unloaded outputs without a load left out)"

# every chain link timed for setup and hold
if {$mode eq "shift"} {
  set untimed {}
  foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"] {
    foreach side {slack_max slack_min} {
      set slack [get_property $pin $side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend untimed [get_full_name $pin]
        break
      }
    }
  }
  if {[llength $untimed]} {
    fail "[llength $untimed] of [llength $scan_flops] scan inputs have no timed setup or hold path, such as\n[join [lrange $untimed 0 9] \n]"
  }
  puts "setup and hold timed into all [llength $scan_flops] scan inputs"
}

# setup and hold
set name ${top}_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/${name}_hold.rpt
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach slack [list $setup $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no path timed (worst slacks $setup and $hold)"
  }
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $verdict $mode $corner $setup $hold]
if {$verdict ne "PASS"} {
  exit 1
}
