# The top's delay outside each partition interface on a placed or routed top, for the port budgets:
# before an input, the arrival at the partition pin from the launching clock edge; after an
# output, the delay from the partition pin to the capturing flop, its setup time included.
source flow/lib/common.tcl

read_views
read_db $::env(DB)
read_constraints func
set_wire_parasitics
estimate_parasitics -placement

set interfaces {
  l1d_slice inputs {cmd_* evq_send rst_n} 820
  l1d_slice outputs {res_* crd_* bubble_req evq_nonempty init_done} 500
  l1d_release inputs {evt_* app_* rtr_* relreq_* slot_ok* force_walk* rst_n} 780
  l1d_release outputs {cmd_* mt_credit done_* log_count* log_overflow*} 600
  l1d_release l2_inputs {l2_req_ready l2_rsp_valid l2_rsp_addr* l2_rsp_data* l2_rsp_mask*} 570
  l1d_release l2_outputs {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_req_mask* l2_rsp_ready} 570
}
set path_count 4000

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

set report [open $reports/budgets.rpt w]
puts $report [format "%-10s %-11s %8s %8s  %-28s %s" instance interface "top ps" "budget" pin "start or end"]
foreach inst [concat [find_macros l1d_slice] [find_macros l1d_release]] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {level interface patterns budget} $interfaces {
    if {$level ne $master} continue
    set pins [interface_pins $name $patterns]
    if {![llength $pins]} {
      error "budgets: $name has no $interface pins"
    }
    set worst -1.0
    set worst_pin ""
    set worst_far ""
    if {[string match *inputs $interface]} {
      set ends [find_timing_paths -to $pins -path_delay max -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        if {$arrival > $worst} {
          set worst $arrival
          set worst_pin [get_full_name [get_property $end endpoint]]
          set worst_far [get_full_name [get_property $end startpoint]]
        }
      }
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
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set after [expr {$arrival - $leaving + [sta::time_sta_ui [sta::PathEnd_margin $end]]}]
        if {$after > $worst} {
          set worst $after
          set worst_pin $leaving_pin
          set worst_far [get_full_name [get_property $end endpoint]]
        }
      }
    }
    if {![llength $ends]} {
      error "budgets: no timed path at $name $interface"
    }
    puts $report [format "%-10s %-11s %8.1f %8d  %-28s %s" $name $interface $worst $budget $worst_pin $worst_far]
  }
}
close $report
set file [open $reports/budgets.rpt]
puts [read $file]
close $file
