#!/usr/bin/env tclsh
# usage: scan_shift.tcl NETLIST CHAIN_RECORD OUT_DIR
# Shifts a random pattern through every scan chain of a netlist and expects it back after exactly
# the chain length that the flow recorded when it stitched the chains.
if {[llength $argv] != 3} {
  puts stderr "usage: scan_shift.tcl NETLIST CHAIN_RECORD OUT_DIR"
  exit 2
}
lassign $argv netlist record out
foreach file [list $netlist $record] {
  if {![file exists $file]} {
    puts stderr "SCAN FAIL $file is missing"
    exit 1
  }
}
file mkdir $out

# chain lengths
set lengths {}
set file [open $record]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^chain (\d+) length (\d+) } $line -> chain length] || $chain != [llength $lengths]} {
    puts stderr "SCAN FAIL unexpected line in $record: $line"
    exit 1
  }
  lappend lengths $length
}
close $file
if {![llength $lengths]} {
  puts stderr "SCAN FAIL $record lists no chain"
  exit 1
}

set file [open $netlist]
set text [read $file]
close $file
if {![regexp -line {^module (\w+)\s*\(} $text -> top]} {
  puts stderr "SCAN FAIL no module in $netlist"
  exit 1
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
  $out/cells.v $netlist [file dirname [info script]]/scan_shift_tb.sv >& $out/build.log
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
