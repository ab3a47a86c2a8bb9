#!/usr/bin/env tclsh
# usage: scan_shift.tcl NETLIST CHAIN_RECORD OUT_DIR [PARTITION_NETLIST PARTITION_RECORD ...]
# Shifts a random pattern through every scan chain of a netlist and expects it back after exactly
# the chain length that the flow recorded when it stitched the chains. At a level with hardened
# partitions, each chain's length is its own flops plus the partition chain that it passes, as the
# partition recorded it, and every partition's netlist joins the simulation.
if {[llength $argv] < 3 || [llength $argv] % 2 == 0} {
  puts stderr "usage: scan_shift.tcl NETLIST CHAIN_RECORD OUT_DIR \[PARTITION_NETLIST PARTITION_RECORD ...\]"
  exit 2
}
lassign $argv netlist record out
set partitions [lrange $argv 3 end]
foreach file [concat [list $netlist $record] $partitions] {
  if {![file exists $file]} {
    puts stderr "SCAN FAIL $file is missing"
    exit 1
  }
}
file mkdir $out

# chain lengths of a record, and of a level's own record the flops and partition chain of each
proc read_record {record} {
  set chains {}
  set file [open $record]
  foreach line [split [string trim [read $file]] \n] {
    if {[string match #* $line]} continue
    if {![regexp {^chain (\d+) length (\d+) (.*)$} $line -> chain length rest] || $chain != [llength $chains]} {
      puts stderr "SCAN FAIL unexpected line in $record: $line"
      exit 1
    }
    lappend chains [list $length $rest]
  }
  close $file
  if {![llength $chains]} {
    puts stderr "SCAN FAIL $record lists no chain"
    exit 1
  }
  return $chains
}

set file [open $netlist]
set text [read $file]
close $file
if {![regexp -line {^module (\w+)\s*\(} $text -> top]} {
  puts stderr "SCAN FAIL no module in $netlist"
  exit 1
}

# each partition's chain lengths by its module name
set partition_chains {}
set partition_netlists {}
foreach {partition_netlist partition_record} $partitions {
  set file [open $partition_netlist]
  set partition_text [read $file]
  close $file
  if {![regexp -line {^module (\w+)\s*\(} $partition_text -> module]} {
    puts stderr "SCAN FAIL no module in $partition_netlist"
    exit 1
  }
  dict set partition_chains $module [lmap chain [read_record $partition_record] {lindex $chain 0}]
  lappend partition_netlists $partition_netlist
}

set lengths {}
foreach chain [read_record $record] {
  lassign $chain recorded rest
  if {![llength $partitions]} {
    lappend lengths $recorded
    continue
  }
  if {![regexp {^top (\d+) \+ (\d+) through (\S+) scan_in\[(\d+)\]} $rest -> before after instance index]} {
    puts stderr "SCAN FAIL chain [llength $lengths] names no partition chain: $rest"
    exit 1
  }
  if {![regexp -line "^\\s*(\\w+)\\s+$instance\\s*\\(" $text -> module] || ![dict exists $partition_chains $module]} {
    puts stderr "SCAN FAIL no netlist or record for $instance"
    exit 1
  }
  set partition_length [lindex [dict get $partition_chains $module] $index]
  if {$partition_length eq ""} {
    puts stderr "SCAN FAIL $module records no chain $index"
    exit 1
  }
  set length [expr {$before + $after + $partition_length}]
  if {$length != $recorded} {
    puts "chain [llength $lengths]: recorded $recorded, $before + $after top flops and $partition_length in $instance make $length"
  }
  lappend lengths $length
}

# cell models from the typical Liberty files; the SRAMs stay empty, since no chain passes them
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set script {}
foreach vt {L R SL} {
  foreach name {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
    append script "read_liberty -ignore_miss_func $libraries/asap7sc7p5t_[format $name $vt_name]\n"
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
  append script "read_liberty -lib $libraries/$macro.lib\n"
}
append script "setattr -mod -unset blackbox =A:blackbox\n"
append script "write_verilog -noattr $out/cells.v\n"
set file [open $out/cells.ys w]
puts $file $script
close $file
set ::env(TMPDIR) /tmp
exec yosys -q -s $out/cells.ys >& $out/cells.log

# build and run
exec timeout 1200 verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  -DCHAINS=[llength $lengths] -DDUT=$top --top-module scan_shift_tb -Mdir $out/obj -o Vscan_shift_tb \
  $out/cells.v {*}[glob tb/models/ICGx1_ASAP7_75t_*.v] $netlist {*}$partition_netlists \
  [file dirname [info script]]/scan_shift_tb.sv >& $out/build.log
set arguments {}
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
  lappend arguments +length$chain=[lindex $lengths $chain]
}
catch {exec timeout 600 $out/obj/Vscan_shift_tb {*}$arguments >& $out/run.log}
set file [open $out/run.log]
set log [read $file]
close $file
puts -nonewline $log
if {![regexp -line {^SCAN PASS$} $log]} {
  exit 1
}
