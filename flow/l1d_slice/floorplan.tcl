# macro views
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram_256x64] mask_width mask_height
lassign [master_size fakeram_32x46] tag_width tag_height
set data_macros [find_macros fakeram_256x128]
set mask_macros [find_macros fakeram_256x64]
set tag_macros [find_macros fakeram_32x46]
if {[llength $data_macros] != 4 || [llength $mask_macros] != 1 || [llength $tag_macros] != 4} {
  error "expected 4 data, 1 mask and 4 tag macros, found [llength $data_macros], [llength $mask_macros] and [llength $tag_macros]"
}

# macros go on a grid of 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks)
set grid_x 0.432
set grid_y 2.16

# outline
# the crossbar edge keeps its planned length because the top's channel is laid out around it,
# and the pin band under the data macros takes whatever height the utilization needs
set figures [count_cells]
set macro_area [dict get $figures macro_area]
set width [snap $core_width $grid_x up]
set data_rows [snap $data_height 0.27 up]
set pin_band [snap [expr {([dict get $figures cell_area] + $macro_area) * 100.0 / $utilization / $width - $data_rows}] $grid_y nearest]
set pin_band [expr {max($pin_band, $pin_band_min)}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $width}]
set core_top [expr {$core_bottom + $pin_band + $data_rows}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# data macros in two pairs, each pair facing a shared logic column
# the control region sits between the pairs, so its selects reach every byte lane within half the width
set data_bottom [expr {$core_bottom + $pin_band}]
set data0_x $core_left
set data1_x [snap [expr {$data0_x + $data_width + $column_width}] $grid_x up]
set data3_x [snap [expr {$core_right - $data_width}] $grid_x down]
set data2_x [snap [expr {$data3_x - $column_width - $data_width}] $grid_x down]
set control_left [expr {$data1_x + $data_width}]
set control_right $data2_x
if {$control_right - $control_left < $control_min_width} {
  error "the control region is [format %.1f [expr {$control_right - $control_left}]] um wide, below $control_min_width um"
}
foreach inst $data_macros x [list $data0_x $data1_x $data2_x $data3_x] orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $data_bottom] -orientation $orientation -exact
}

# the mask macro backs onto the second data macro and faces the control region
set mask_x [snap $control_left $grid_x up]
set mask_y [snap [expr {$core_top - $mask_height}] $grid_y down]
place_macro -macro_name [[lindex $mask_macros 0] getName] -location [list $mask_x $mask_y] -orientation MY -exact

# the tag macros stand in two rows against the back of the third data macro, each pair facing
# across its compare logic, so that the way select starts in the middle of the five row-indexed macros.
set tag_gap [expr {$column_width / 5}]
set tag_right_x [snap [expr {$control_right - $tag_width}] $grid_x down]
set tag_left_x [snap [expr {$tag_right_x - $tag_gap - $tag_width}] $grid_x down]
set tag_top_y [snap [expr {$core_top - $tag_height}] $grid_y down]
set tag_low_y [snap [expr {$tag_top_y - $tag_height - 2 * $macro_halo}] $grid_y down]
set tag_places [list $tag_left_x $tag_top_y MY $tag_right_x $tag_top_y R0 $tag_left_x $tag_low_y MY $tag_right_x $tag_low_y R0]
foreach inst $tag_macros {x y orientation} $tag_places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# pins: the bytes of each data macro centred under its pin edge, in byte order, so that the
# crossbar's wires run straight into the slice
set group_width [expr {16 * 18 / 2 * $pin_slot}]
set pin_edges [list [expr {$data0_x + $data_width}] $data1_x [expr {$data2_x + $data_width}] $data3_x]
for {set macro 0} {$macro < 4} {incr macro} {
  set names {}
  for {set byte [expr {16 * $macro}]} {$byte < 16 * ($macro + 1)} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "cmd_data\[[expr {8 * $byte + $bit}]\]"
    }
    lappend names "cmd_be\[$byte\]"
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "res_data\[[expr {8 * $byte + $bit}]\]"
    }
    lappend names "res_mask\[$byte\]"
  }
  place_pin_row $names [expr {[lindex $pin_edges $macro] - $group_width / 2}] 0
}

# the clock enters at the left end of the control region, beside the control pins
place_pin_row clk [expr {$control_left + 2}] 0

# control pins under the control region
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {[regexp {^(cmd_data|cmd_be|res_data|res_mask)\[} $name]} continue
  lappend names $name
}
set names [lsort -dictionary $names]
set control_width [expr {([llength $names] + 1) / 2 * $pin_slot}]
place_pin_row $names [expr {($control_left + $control_right - $control_width) / 2}] 0

# power grid: followpins on M1 and M2, straps on M5 and M6, M6 as the block's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# every SRAM supply strap on M4 is tied to the M5 straps that cross it
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

# A tag macro draws about 3.8 mW on 6 um of width, and the core grid crossed it with one M5 strap
# of each supply and two M5 to M6 vias, which dropped 1.33%. The tag macros get four pairs of M5
# straps of their own, centred on the macro.
define_pdn_grid -name tag -macro -cells fakeram_32x46 -halo $halo
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.72
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
