source flow/lib/common.tcl
source flow/lib/closure.tcl

read_views
read_db $build/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
global_connect
check_supplies

# database, DEF and netlist, all written before extraction drops the router's patches
write_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat [fill_masters] TAPCELL_ASAP7_75t_R] $build/6_final.v

# GDS
# KLayout resolves the LEF paths of a technology file from the DEF's folder, and a DEF read
# without the via definitions streams without its vias, so the paths are written out in full
# and any warning of the reader fails the stage.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $flow_vts {
  lappend lef_files $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $macros {
  lappend lef_files $platform/lef/$macro.lef
}
# a hardened partition is read from its abstract and drawn from its own final GDS, in which it is
# the top cell, so that the level's GDS holds every partition's layout
foreach module $hard_modules {
  lappend lef_files $views_dir/$module.lef
}
set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
set entries [join [lmap lef $lef_files {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*</lef-files>} $technology $entries technology
set file [open $build/6_final.lyt w]
puts -nonewline $file $technology
close $file

set gds_files {}
foreach vt $flow_vts {
  lappend gds_files $platform/gds/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_220121a.gds
}
foreach module $hard_modules {
  set partition_gds [file normalize [file join [file dirname $build] $module 6_final.gds]]
  if {![file exists $partition_gds]} {
    error "$partition_gds is missing"
  }
  lappend gds_files $partition_gds
}
# the SRAMs have no GDS and stay empty cells, which the sign-off run takes as black boxes
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set stream [exec klayout -zz \
  -rd design_name=$top \
  -rd in_def=$build/6_final.def \
  -rd in_files=$gds_files \
  -rd layer_map= \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
set file [open $reports/6_final_stream.log w]
puts $file $stream
close $file
set warnings [lsearch -all -inline -regexp [split $stream \n] {(?i)warning|error}]
set warnings [lsearch -all -inline -not -regexp $warnings {LEF Cell 'fake[^']*' ignored\. Matches GDS_ALLOW_EMPTY}]
# the DEF is in nm and the ASAP7 layout in quarter nm, which the reader scales and reports
set warnings [lsearch -all -inline -not -regexp $warnings {DEF UNITS does not match reader DBU \(DEF UNITS is 1000 .* reader DBU is set to 0\.00025\)}]
# routing blockages (the top's, over the partitions' open edges) are DEF obstructions of purpose
# BLK, which the layout has no layer for and which belong in no mask
set warnings [lsearch -all -inline -not -regexp $warnings {No mapping for layer 'M[1-9]', purpose 'BLK' - layer is ignored}]
if {[llength $warnings]} {
  error "GDS stream:\n[join $warnings \n]"
}

# timing on extracted parasitics at both corners
extract_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
read_constraints func
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

set figures [count_cells]
dict set figures utilization_pct [format %.1f [utilization]]
dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]]
set figures [dict merge $figures [timing_figures] [clock_figures]]
write_metrics 6_final $figures
