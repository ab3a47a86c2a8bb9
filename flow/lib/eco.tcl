source flow/lib/common.tcl
source flow/lib/closure.tcl

read_views
read_db $build/5_3_fill.odb
set ::clock_tree_built 1
set_thread_count $::env(FLOW_THREADS)

# extracted parasitics of this layout, one file for each corner
lassign $::env(SPEF_FILES) slow_spef fast_spef
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# the port budgets count from the register nearest the mean clock arrival, which the SDC picks as
# it is read; read before the parasitics it picked one about 20 ps early in the slice
read_constraints func
set_propagated_clock [all_clocks]
# without a fanout report first, the fanout count of timing_figures crashes OpenSTA here
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_4_eco_electrical_before.rpt
set before [timing_figures]
puts "before the ECO: $before"

# the ECO may only swap cells to another flavour of the same size, which keeps every pin and
# wire in place; an earlier ECO that moved and resized cells needed every net routed again, and
# the incremental global route drops the wires of any net on a changed cell
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "" size
  return [list $size [$inst getLocation]]
}
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [footprint $inst]
}

# the level's swaps, which set swaps to their count
source flow/lib/swap.tcl
source flow/$level/eco.tcl

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [footprint $inst]} {
    lappend moved $name
  }
  dict unset placed $name
}
if {[llength $moved] || [dict size $placed]} {
  error "the ECO added, removed, moved or resized [expr {[llength $moved] + [dict size $placed]}] cells"
}
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
global_connect
check_supplies

set figures [count_cells]
dict set figures utilization_pct [format %.1f [utilization]]
dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]]
dict set figures cells_swapped $swaps
set figures [dict merge $figures [timing_figures]]
dict for {key value} $before {
  dict set figures before_$key $value
}
write_metrics 5_4_eco $figures

write_stage 5_4_eco
