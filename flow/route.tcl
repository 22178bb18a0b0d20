# Global and detailed routing

source flow/settings.tcl
set sdc_file constraints/func.sdc

# Read both corners
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach {corner lib_corner} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # Take the oldest view, as the platform does, where the fast corner has two.
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
read_db $back_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
# Time the shift paths too
# The functional SDC holds scan_en at 0, which hides the short flop-to-flop scan links from hold repair.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Route layers
# M1 holds only cell pins and rails, so signals route from M2 as on the stock platform,
# and clocks from M4, which keeps the trunk and arms on M5 and M6.
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer

# Reserve pin access room
# The lower layers lose more capacity, because pin access and the rails crowd them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$signal_top_layer 0.15

# Route globally
file mkdir $back_dir/reports
global_route -congestion_iterations 50 \
  -congestion_report_file $back_dir/reports/congestion.rpt \
  -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "FLOW route: global route, %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair against the global routes
# Slew and capacitance are repaired with a margin, because the detailed wires come out longer:
# an INVx1 on four loads met the 320 ps limit at placement and reached 321 ps once extracted.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $back_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "FLOW route: after repair, %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Stop ahead of a detailed route that can't close
# Setup improves by a few tens of ps from global to detailed routing, so a larger miss goes back to the tree stage.
set setup_limit -50.0
if {[worst_slack -max -corner slow] < $setup_limit} {
  error "route: setup misses by more than [expr {-$setup_limit}] ps at global route"
}

# Keep the global routes
# A detailed route that stalls can then be diagnosed and restarted from here.
write_db_complete $back_dir/route_global.odb

# Route in detail
# The violation report is rewritten after every pass, so it can be read while the router runs.
detailed_route -output_drc $back_dir/reports/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 64 \
  -verbose 1
set drc_count 0
if {[file exists $back_dir/reports/route_drc.rpt]} {
  set report [open $back_dir/reports/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr drc_count
    }
  }
  close $report
}
puts "FLOW route: detailed route, $drc_count DRC violations"

# Leave antennas to sign-off
# The ASAP7 technology LEF has no antenna rules, and check_antennas ran for over 40 minutes on
# one thread here without finishing, so the stage writes its database without it.
write_db_complete $back_dir/route.odb
