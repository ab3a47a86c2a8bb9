# The final layout misses setup at SS by up to 13 ps on the L2 request address, through the miss
# table's slice compare, and sign-off can read a few ps worse than the flow's own extraction, so
# every path keeps 12 ps. Hold keeps the 5 ps that flat timing of the top can read worse inside a
# block.
# The input hold stages are kept from removal by dont_touch, which also stops a flavour swap, so
# it is lifted for the swaps alone.
set hold_stages [get_cells -quiet hold_input_*]
unset_dont_touch $hold_stages
set swaps [swap_to_slvt 12.0 5.0]

# scan links and port inputs that the route left under hold at FF
incr swaps [swap_for_hold 2.0 12.0]
set_dont_touch $hold_stages

# drivers of nets over the slew limit
# The route leaves a few nets of the write-back buffer's second row over the 320 ps limit by up to
# 13 ps; the driver's SLVT flavour, on the same footprint, drives them faster.
set file $reports/5_4_eco_slew.rpt
report_check_types -max_slew -violators > $file
set channel [open $file]
set report [read $channel]
close $channel
set drivers {}
foreach {match name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "ECO: slew violator $name is no pin"
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {$inst ni $drivers} {
    lappend drivers $inst
  }
}
foreach inst $drivers {
  set master [get_property [get_cells $inst] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} continue
  replace_cell $inst ${base}_ASAP7_75t_SL
  incr swaps
  puts "ECO: slew driver $inst $master -> ${base}_ASAP7_75t_SL"
}
