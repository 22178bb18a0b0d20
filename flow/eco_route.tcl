# Detailed route of an ECO

source flow/settings.tcl
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

# Free the pins that had no access point
# The router computes access points only for the pins of nets that it has to route, and stops when
# its repair rips up a neighbour whose pin has none, so those nets are routed again as well.
set freed 0
if {[file exists $::env(ECO_ROUTE_PINS)]} {
  set input [open $::env(ECO_ROUTE_PINS)]
  set pins [split [string trim [read $input]] \n]
  close $input
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      error "eco_route: can't read pin $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_route: no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
}
puts "FLOW eco route: wires of $freed nets at pins without access points destroyed"

# Route the changed nets
file mkdir $back_dir/reports
file delete -force $back_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $back_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count 0
if {[file exists $back_dir/reports/eco_route_drc.rpt]} {
  set report [open $back_dir/reports/eco_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr drc_count
    }
  }
  close $report
}
puts "FLOW eco route: $drc_count DRC violations"
check_placement
write_db_complete $::env(ECO_ROUTE_OUT)
