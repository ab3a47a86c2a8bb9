# Probe of the parasitics that the repair after global routing times a change with, on a level's
# global route (make probe-grt-estimate-LEVEL). One session writes the global route's parasitics
# as SPEF, as the stage does; a second reads them, with the placement estimate made first
# (ESTIMATE=placement, as flow/lib/grt_timing.tcl does) or not (ESTIMATE=none, as it did before),
# buffers half the loads of one net, and reads the wire capacitance of the new net and of an
# untouched one. PASS needs wire on the new net and the SPEF's figure on the untouched net;
# ESTIMATE=none is the bad input, on which the probe must fail.
source flow/lib/common.tcl
source flow/probes/wire_cap.tcl

read_views
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
set_wire_parasitics
set spef $::env(OUT)/grt
if {$::env(STEP) eq "write"} {
  read_constraints func
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing -spef_file $spef.spef
  exit
}

switch $::env(ESTIMATE) {
  placement {estimate_parasitics -placement}
  none {}
  default {error "ESTIMATE is $::env(ESTIMATE), not placement or none"}
}
read_spef -corner slow ${spef}_slow.spef
read_spef -corner fast ${spef}_fast.spef
read_constraints func
set_propagated_clock [all_clocks]

# the first signal net of 12 to 30 pins is buffered, the first signal net of 3 to 8 pins is left
set target ""
set untouched ""
foreach net [[ord::get_db_block] getNets] {
  set pins [llength [$net getITerms]]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {$target eq "" && $pins > 12 && $pins < 30} { set target $net }
  if {$untouched eq "" && $pins >= 3 && $pins <= 8} { set untouched $net }
}
if {$target eq "" || $untouched eq ""} {
  error "no net to probe"
}
set untouched_name [$untouched getName]
set before [wire_cap $untouched_name]
set loads {}
foreach iterm [$target getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -load_pins [lrange $loads 0 [expr {[llength $loads] / 2}]] -buffer_cell BUFx4_ASAP7_75t_L \
  -net_name probe_net -buffer_name probe_buf
set new [get_full_name [lindex [get_nets probe_net*] 0]]
set new_cap [wire_cap $new]
set after [wire_cap $untouched_name]
puts "new net $new: wire $new_cap fF; untouched net $untouched_name: $before fF before, $after fF after"
if {$new_cap <= 0} {
  puts "GRT ESTIMATE FAIL: the new net $new has no wire"
} elseif {$after != $before} {
  puts "GRT ESTIMATE FAIL: the untouched net $untouched_name lost its SPEF parasitics"
} else {
  puts "GRT ESTIMATE PASS"
}
