# regfile view
lassign [master_size fakeregfile_64x64] log_width log_height
set logs [find_macros fakeregfile_64x64]
if {[llength $logs] != 4} {
  error "expected 4 log regfiles, found [llength $logs]"
}

# regfiles go on a grid of 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks)
set grid_x 0.432
set grid_y 2.16

# outline
# the width is set by the top's floorplan, so the height takes whatever the utilization needs
# the height is rounded up, because taps and tie cells come later and add about 0.6 points, and one
# regfile grid step is 1.4 points here
set figures [count_cells]
set width [snap $core_width $grid_x up]
set height [snap [expr {([dict get $figures cell_area] + [dict get $figures macro_area]) * 100.0 / $utilization / $width}] $grid_y up]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $width}]
set core_top [expr {$core_bottom + $height}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# log regfiles in two pairs at the west end, halfway up, each pair facing a shared logic column
# the pairs stand back to back, and both pin edges of the partition stay clear of them
set log_bottom [snap [expr {$core_bottom + ($height - $log_height) / 2}] $grid_y nearest]
set x $core_left
foreach {left right} $logs {
  set right_x [snap [expr {$x + $log_width + $column_width}] $grid_x up]
  place_macro -macro_name [$left getName] -location [list $x $log_bottom] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $right_x $log_bottom] -orientation R0 -exact
  set x [snap [expr {$right_x + $log_width}] $grid_x up]
}

# pins: byte lanes in byte order from west to east with the control pins between the two halves,
# so that the top's buses run straight into the partition
proc byte_lanes {buses first last} {
  set names {}
  for {set byte $first} {$byte < $last} {incr byte} {
    foreach {data mask} $buses {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "$data\[[expr {8 * $byte + $bit}]\]"
      }
      lappend names "$mask\[$byte\]"
    }
  }
  return $names
}

proc other_ports {pattern excluded} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} continue
    if {[regexp $excluded $name]} continue
    lappend names $name
  }
  return [lsort -dictionary $names]
}

proc place_centred {names y} {
  global core_left core_right pin_slot
  set span [expr {([llength $names] + 1) / 2 * $pin_slot}]
  place_pin_row $names [expr {($core_left + $core_right - $span) / 2}] $y
}

# L2 channels on the north edge
set l2_buses {l2_req_data l2_req_mask l2_rsp_data l2_rsp_mask}
set names [byte_lanes $l2_buses 0 32]
lappend names {*}[other_ports l2_* {^l2_(req|rsp)_(data|mask)\[}]
lappend names {*}[byte_lanes $l2_buses 32 64]
place_centred $names $die_top

# ports of the top on the south edge
set top_buses {evt_data evt_mask cmd_data cmd_be}
set names [byte_lanes $top_buses 0 32]
lappend names {*}[other_ports * {^(l2_|evt_data\[|evt_mask\[|cmd_data\[|cmd_be\[)}]
lappend names {*}[byte_lanes $top_buses 32 64]
place_centred $names 0

# input registers of the top's ports in a band along the south edge
# Global placement drew them towards their loads, up to about 30 um from their pins, and that wire
# took the setup room which the hold delay of these inputs needs. The band guides global placement
# only, and holds about three hold stages and a port buffer beside each register.
set band_height 8.64
set block [ord::get_db_block]
set band_flops {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|rst_n|scan_|l2_)} $name] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      dict set band_flops [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set region [odb::dbRegion_create $block south_inputs]
odb::dbBox_create $region [expr {round($core_left * 1000)}] [expr {round($core_bottom * 1000)}] \
  [expr {round($core_right * 1000)}] [expr {round(($core_bottom + $band_height) * 1000)}]
set group [odb::dbGroup_create $region south_inputs]
foreach inst [dict values $band_flops] {
  $group addInst $inst
}
puts "south input band: [dict size $band_flops] registers in [format %.1f $band_height] um"

# tie cells
# synthesis leaves one tie cell for every constant, whose net then ran from the L2 pins to the
# south edge with 3 ns of slew, so each load gets a tie cell of its own that placement puts beside it
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# power grid: followpins on M1 and M2, straps on M5 and M6, M6 as the partition's supply pins.
# The partition is fed over its M6 pins, so the drop lies mostly in the rails between M5 straps:
# with M5 at the M6 pitch of 5.4 um the static drop read 1.0029% of the supply against a share of
# 1.0%, and the M5 straps stand at half that pitch
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# every regfile supply strap on M4 is tied to the M5 straps that cross it
define_pdn_grid -name logs -macro -cells $macros -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid logs -layers {M4 M5}
