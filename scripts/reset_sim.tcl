#!/usr/bin/env tclsh
# usage: [LEVELS_DIR=build] [RESET_STAGE=1_synth | RESET_NETLISTS="FILE ..."] reset_sim.tcl LEVEL OUT_DIR
if {[llength $argv] != 2} {
  puts stderr "usage: reset_sim.tcl LEVEL OUT_DIR"
  exit 2
}
lassign $argv level out

proc fail {message} {
  puts "RESET FAIL $message"
  exit 1
}

# control outputs of each level
set controls {
  l1d_top {req0_ready req1_ready ret0_valid ret1_valid l2_req_valid l2_rsp_ready}
  l1d_slice {init_done res_valid crd_missq crd_smb crd_tagwb bubble_req evq_nonempty}
  l1d_release {cmd_valid cmd_clean_valid cmd_smb_request cmd_slot_request mt_credit mt_no_way done_valid l2_req_valid l2_rsp_ready}
}
if {![dict exists $controls $level]} {
  fail "unknown level $level"
}

# netlists
set stage 6_final
if {[info exists ::env(RESET_STAGE)]} {
  set stage $::env(RESET_STAGE)
}
# netlists named outright, the top module last
if {[info exists ::env(RESET_NETLISTS)]} {
  set netlists $::env(RESET_NETLISTS)
  puts "netlists named by RESET_NETLISTS: $netlists"
} else {
  set levels_dir [expr {[info exists ::env(LEVELS_DIR)] ? $::env(LEVELS_DIR) : "build"}]
  set netlists {}
  if {$level eq "l1d_top"} {
    lappend netlists $levels_dir/l1d_slice/$stage.v $levels_dir/l1d_release/$stage.v
  }
  lappend netlists $levels_dir/$level/$stage.v
  if {$stage ne "6_final"} {
    puts "NOTE the $stage netlists are simulated, not the final ones"
  }
}
foreach file $netlists {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $out

# ports of the level's own module
set file [open [lindex $netlists end]]
set text [read $file]
close $file
if {![regexp -indices -line "^module $level\\s*\\(" $text start]} {
  fail "no module $level in [lindex $netlists end]"
}
set body [string range $text [lindex $start 0] [string first endmodule $text [lindex $start 0]]]
set ports {}
foreach {match direction msb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;} $body] {
  set width [expr {$msb eq "" ? 1 : $msb + 1}]
  dict set ports $name [list $direction $width]
}
foreach name [dict get $controls $level] {
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 0] ne "output"} {
    fail "$level has no output $name"
  }
}

# cell models from the typical Liberty files; the clock gate and the macros come from tb/models
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set script {}
foreach vt {LVT RVT SLVT} {
  foreach name {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    append script "read_liberty -ignore_miss_func $libraries/asap7sc7p5t_[format $name $vt]\n"
  }
}
append script "write_verilog -noattr $out/cells.v\n"
set file [open $out/cells.ys w]
puts $file $script
close $file
set ::env(TMPDIR) /tmp
if {[catch {exec yosys -q -s $out/cells.ys >& $out/cells.log}]} {
  fail "cell models could not be written, see $out/cells.log"
}

# testbench
# every valid input is held low and L2 is always ready, while the other inputs take random
# values every cycle, so that an output that follows them shows up as well
set reset_cycles 8
set run_cycles 120
set tb "`timescale 1ns/1ps\nmodule reset_sim_tb;\n  logic clk = 1'b0;\n"
set connections {}
set drive {}
dict for {name port} $ports {
  lassign $port direction width
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$name eq "clk"} {
    lappend connections ".clk(clk)"
    continue
  }
  if {$direction eq "output"} {
    append tb "  wire $range$name;\n"
  } else {
    append tb "  logic $range$name;\n"
    if {$name eq "rst_n"} {
      append drive "      rst_n = cycle >= 0;\n"
    } elseif {[string match *_valid $name] || $name in {evq_send slot_ok slot_ok_smb force_walk scan_en}} {
      append drive "      $name = '0;\n"
    } elseif {$name eq "l2_req_ready"} {
      append drive "      $name = '1;\n"
    } else {
      set words [lrepeat [expr {($width + 31) / 32}] {$urandom}]
      append drive "      $name = {[join $words {, }]};\n"
    }
  }
  lappend connections ".$name\($name\)"
}
append tb "  $level dut ([join $connections {, }]);\n"
append tb "  always #0.5 clk = ~clk;\n"
set controls [dict get $controls $level]
append tb "  integer errors = 0;\n"
foreach name $controls {
  append tb "  integer unknown_$name = 0;\n  integer first_$name = 0;\n"
}
append tb "  initial begin\n"
append tb "    for (int cycle = -$reset_cycles; cycle < $run_cycles; cycle++) begin\n"
append tb $drive
append tb "      @(posedge clk);\n      @(negedge clk);\n"
foreach name $controls {
  append tb "      if (cycle >= 0 && \$isunknown($name)) begin\n"
  append tb "        if (!unknown_$name) first_$name = cycle;\n"
  append tb "        unknown_$name++;\n        errors++;\n"
  append tb "        if (errors <= 20) \$display(\"edge %0d: $name = %b\", cycle, $name);\n"
  append tb "      end\n"
}
append tb "    end\n"
foreach name $controls {
  append tb "    if (unknown_$name) \$display(\"RESET FAIL $name unknown at %0d edges from edge %0d\", unknown_$name, first_$name);\n"
}
append tb "    if (!errors) \$display(\"RESET PASS [llength $controls] control outputs known at every edge from 0 to [expr {$run_cycles - 1}]\");\n"
append tb "    \$finish;\n  end\nendmodule\n"
set file [open $out/reset_sim_tb.sv w]
puts -nonewline $file $tb
close $file

# build and run
set models [glob tb/models/*.v]
if {[catch {exec timeout 1800 iverilog -g2012 -s reset_sim_tb -o $out/reset_sim.vvp $out/cells.v {*}$models \
    {*}$netlists $out/reset_sim_tb.sv >& $out/build.log}]} {
  fail "the simulation does not build, see $out/build.log"
}
catch {exec timeout 1800 vvp -n $out/reset_sim.vvp >& $out/run.log}
set file [open $out/run.log]
set log [read $file]
close $file
puts -nonewline $log
if {![regexp -line {^RESET PASS} $log]} {
  if {![regexp -line {^RESET FAIL} $log]} {
    fail "the simulation ended without a verdict, see $out/run.log"
  }
  exit 1
}
