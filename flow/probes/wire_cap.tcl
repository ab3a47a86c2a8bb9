# wire capacitance of one net at SS as its report gives it, a figure or a range (min-max)
proc wire_cap {net} {
  set file $::env(OUT)/net.rpt
  report_net -corner slow -digits 3 $net > $file
  set channel [open $file]
  set report [read $channel]
  close $channel
  if {![regexp -line {^\s*Wire capacitance:\s*([-\d.]+)} $report -> cap]} {
    error "no wire capacitance in the report of $net"
  }
  return $cap
}
