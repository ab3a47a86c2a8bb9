# The top's delay outside each partition interface on a placed or routed top, for the port budgets.
# Before an input it is the arrival at the partition pin from the launching clock edge, or, on a path
# that starts in another partition, the delay from that partition's pin. After an output it is the
# delay from the partition pin to the capturing flop, setup included. Each is set against what the
# budgets leave the top: the budget itself, or the cycle less what both partitions keep.
source flow/lib/common.tcl

read_views
read_db $::env(DB)
read_constraints func
set_wire_parasitics
estimate_parasitics -placement

# budget outside each interface and what the partition keeps of the cycle, in ps
set interfaces {
  l1d_slice inputs {cmd_* evq_send rst_n} 820 150
  l1d_slice outputs {res_* crd_* bubble_req evq_nonempty init_done} 500 470
  l1d_release inputs {evt_* app_* rtr_* relreq_* slot_ok* force_walk* rst_n} 780 190
  l1d_release outputs {cmd_* mt_* done_* log_count* log_overflow*} 600 370
  l1d_release l2_inputs {l2_req_ready l2_rsp_valid l2_rsp_addr* l2_rsp_data* l2_rsp_mask*} 570 400
  l1d_release l2_outputs {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_req_mask* l2_rsp_ready} 570 400
}
set keeps [dict create l1d_slice 470 l1d_release 370]
set usable [expr {1000 - 30}]
set path_count 4000

set partitions [dict create]
foreach inst [concat [find_macros l1d_slice] [find_macros l1d_release]] {
  dict set partitions [$inst getName] [[$inst getMaster] getName]
}
set top_starts [concat [get_cells -filter "ref_name =~ SDF*" *] [all_inputs -no_clocks]]
set partition_starts [get_cells [dict keys $partitions]]

proc interface_pins {inst patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $inst/$pattern] {
      if {[sta::pin_case_logic_value $pin] eq "X"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc end_arrival {end} {
  return [get_property [lindex [get_property $end points] end] arrival]
}

# worst row of each kind: {top ps, limit ps, pin, far end}
proc keep_worst {rows key delay limit pin far} {
  if {![dict exists $rows $key] || $delay - $limit > [lindex [dict get $rows $key] 0] - [lindex [dict get $rows $key] 1]} {
    dict set rows $key [list $delay $limit $pin $far]
  }
  return $rows
}

set report [open $reports/budgets.rpt w]
puts $report [format "%-10s %-11s %-10s %8s %8s  %-28s %s" instance interface "other end" "top ps" "limit" pin "start or end"]
dict for {name master} $partitions {
  foreach {level interface patterns budget keep} $interfaces {
    if {$level ne $master} continue
    set pins [interface_pins $name $patterns]
    if {![llength $pins]} {
      error "budgets: $name has no $interface pins"
    }
    set rows [dict create]
    if {[string match *inputs $interface]} {
      # each pin's worst path from the top's flops and ports and from the partitions, apart
      set top_ends [find_timing_paths -from $top_starts -to $pins -path_delay max -group_path_count $path_count \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $top_ends {
        set rows [keep_worst $rows top [end_arrival $end] $budget [get_full_name [get_property $end endpoint]] \
          [get_full_name [get_property $end startpoint]]]
      }
      set partition_ends [find_timing_paths -from $partition_starts -to $pins -path_delay max -group_path_count $path_count \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $partition_ends {
        set first [get_property [lindex [get_property $end points] 0] pin]
        set owner [lindex [split [get_full_name $first] /] 0]
        if {![dict exists $partitions $owner]} {
          error "budgets: a path from a partition to $name starts at [get_full_name $first]"
        }
        set source_keep [dict get $keeps [dict get $partitions $owner]]
        set delay [expr {[end_arrival $end] - [get_property [lindex [get_property $end points] 0] arrival]}]
        set rows [keep_worst $rows partitions $delay [expr {$usable - $source_keep - $keep}] \
          [get_full_name [get_property $end endpoint]] [get_full_name $first]]
      }
      set ends [concat $top_ends $partition_ends]
    } else {
      set lookup [dict create]
      foreach pin $pins {
        dict set lookup [get_full_name $pin] 1
      }
      set ends [find_timing_paths -through $pins -path_delay max -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        set leaving ""
        foreach point [get_property $end points] {
          set pin_name [get_full_name [get_property $point pin]]
          if {[dict exists $lookup $pin_name]} {
            set leaving [get_property $point arrival]
            set leaving_pin $pin_name
          }
        }
        if {$leaving eq ""} {
          error "budgets: a path through $name $interface passes none of its pins"
        }
        set target [get_full_name [get_property $end endpoint]]
        if {[dict exists $partitions [lindex [split $target /] 0]]} continue
        set after [expr {[end_arrival $end] - $leaving + [sta::time_sta_ui [sta::PathEnd_margin $end]]}]
        set rows [keep_worst $rows top $after $budget $leaving_pin $target]
      }
    }
    if {![llength $ends]} {
      error "budgets: no timed path at $name $interface"
    }
    dict for {kind row} $rows {
      lassign $row delay limit pin far
      if {$pin eq ""} continue
      puts $report [format "%-10s %-11s %-10s %8.1f %8d  %-28s %s" $name $interface $kind $delay $limit $pin $far]
    }
  }
}
close $report
set file [open $reports/budgets.rpt]
puts [read $file]
close $file
