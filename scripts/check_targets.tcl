# usage: [LEVELS_DIR=build] [SIGNOFF_DIR=build/signoff] openroad -exit -no_init scripts/check_targets.tcl
package require json

set levels_dir [expr {[info exists ::env(LEVELS_DIR)] ? $::env(LEVELS_DIR) : "build"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set levels {l1d_slice l1d_release l1d_top}
set failures 0

proc result {level item passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $level $item: $text"
}

proc open_block {file} {
  if {![file exists $file]} {
    return NULL
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc close_block {block} {
  odb::dbDatabase_destroy [[$block getChip] getDb]
}

proc microns {value} {
  return [format %.1f [expr {$value / 1000.0}]]
}

# targets of the specification
set target_utilization {l1d_slice 54 l1d_release 55}
set slvt_limit 32.0
set channel_limit 12.0
set aspect_target 1.5
set aspect_tolerance 0.05
set ir_limit 3.0

foreach level $levels {
  # utilization at the floorplan, within the level's own tolerance
  if {[dict exists $target_utilization $level]} {
    set setup [interp create]
    $setup eval [list source flow/$level/setup.tcl]
    set tolerance [$setup eval set utilization_tolerance]
    interp delete $setup
    set target [dict get $target_utilization $level]
    set file $levels_dir/$level/2_floorplan.odb
    set block [open_block $file]
    if {$block eq "NULL"} {
      result $level utilization 0 "$file is missing"
    } else {
      set core [$block getCoreArea]
      set used 0.0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
      set measured [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
      result $level utilization [expr {abs($measured - $target) <= $tolerance}] \
        "[format %.1f $measured]% at the floorplan (target $target% within $tolerance)"
      close_block $block
    }
  }

  set file $levels_dir/$level/6_final.odb
  set block [open_block $file]
  if {$block eq "NULL"} {
    result $level final_database 0 "$file is missing"
    continue
  }

  # SLVT share of the level's own cells
  set cells 0
  set slvt 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    result $level slvt 0 "no cells in $file"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    result $level slvt [expr {$share <= $slvt_limit}] "[format %.1f $share]% of $cells cells (at most $slvt_limit%)"
  }

  # plain channels: a gap between two macros, or two partitions, that no other one enters and
  # that no signal pin faces
  set sides {}
  foreach inst $macros {
    set box [$inst getBBox]
    set faces {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set distances [list [expr {[$pin xMin] - [$box xMin]}] left [expr {[$box xMax] - [$pin xMax]}] right \
        [expr {[$pin yMin] - [$box yMin]}] bottom [expr {[$box yMax] - [$pin yMax]}] top]
      dict set faces [lindex [lsort -integer -stride 2 -index 0 $distances] 1] 1
    }
    dict set sides $inst $faces
  }
  set widest 0
  set widest_text "no plain channel"
  set problems {}
  foreach first $macros {
    foreach second $macros {
      set a [$first getBBox]
      set b [$second getBBox]
      foreach {axis low high across_low across_high near far} {
        x xMin xMax yMin yMax right left
        y yMin yMax xMin xMax top bottom
      } {
        if {[$a $high] > [$b $low]} continue
        set from [expr {max([$a $across_low], [$b $across_low])}]
        set to [expr {min([$a $across_high], [$b $across_high])}]
        if {$from >= $to} continue
        set entered 0
        foreach other $macros {
          if {$other eq $first || $other eq $second} continue
          set c [$other getBBox]
          if {[$c $low] < [$b $low] && [$c $high] > [$a $high] && [$c $across_low] < $to && [$c $across_high] > $from} {
            set entered 1
          }
        }
        if {$entered} continue
        if {[dict exists $sides $first $near] || [dict exists $sides $second $far]} continue
        set gap [expr {[$b $low] - [$a $high]}]
        set text "[microns $gap] um between [$first getName] and [$second getName]"
        if {$gap > $widest || $widest_text eq "no plain channel"} {
          set widest $gap
          set widest_text "widest [microns $gap] um, between [$first getName] and [$second getName]"
        }
        if {$gap > $channel_limit * 1000} {
          lappend problems $text
        }
      }
    }
  }
  if {[llength $macros] < 2} {
    result $level channels 0 "fewer than two macros in $file"
  } elseif {[llength $problems]} {
    result $level channels 0 "plain channels over $channel_limit um: [join $problems {, }]"
  } else {
    result $level channels 1 "$widest_text (at most $channel_limit um)"
  }

  # outline of the top
  if {$level eq "l1d_top"} {
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result $level aspect [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}] \
      "[microns [$die dx]] um west to east, [microns [$die dy]] um south to north, [format %.3f $aspect] (target $aspect_target within [expr {round($aspect_tolerance * 100)}]%)"
  }
  close_block $block
}

# static IR drop: the sign-off run of each level gives its own drop, and the drop seen by a cell
# in a partition is the top's plus that partition's
set drops {}
foreach level $levels {
  set file $signoff_dir/${level}_full/report.json
  if {![file exists $file]} {
    result $level ir 0 "$file is missing"
    continue
  }
  set handle [open $file]
  set failed [catch {::json::json2dict [read $handle]} report]
  close $handle
  if {$failed} {
    result $level ir 0 "$file does not parse: $report"
  } elseif {![dict exists $report checks ir]} {
    result $level ir 0 "$file has no ir section"
  } elseif {![dict exists $report checks ir figures ir_drop_pct value]} {
    result $level ir 0 "$file gives no ir_drop_pct ([dict get $report checks ir status])"
  } else {
    set drop [dict get $report checks ir figures ir_drop_pct value]
    if {![string is double -strict $drop]} {
      result $level ir 0 "$file gives ir_drop_pct $drop"
    } else {
      dict set drops $level $drop
      puts "NOTE $level ir: [format %.2f $drop]% in its own grid"
    }
  }
}
if {[dict size $drops] == [llength $levels]} {
  set top [dict get $drops l1d_top]
  set worst [expr {max([dict get $drops l1d_slice], [dict get $drops l1d_release])}]
  set total [expr {$top + $worst}]
  result all ir_total [expr {$total <= $ir_limit}] \
    "[format %.2f $total]% from the top's [format %.2f $top]% and the worst partition's [format %.2f $worst]% (at most $ir_limit%)"
}

if {$failures} {
  puts "TARGETS FAIL $failures items"
  exit 1
}
puts "TARGETS PASS"
