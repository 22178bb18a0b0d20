# Hand-off views: abstract and timing model

source flow/settings.tcl
set sdc_file constraints/model.sdc
set corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS fast FF} $corner]

# Read one corner
# With several corners loaded, a timing model takes the slow clock-to-output at the fast corner too.
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $back_dir/6_final.odb
read_spef $back_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Drop the port drivers
# A driving cell would be counted into every arc of the model, on top of the driver at the top level.
set_drive 0 [all_inputs]

file mkdir $back_dir/views
# The model keeps a temporary name until the session's last view is written, because make takes it
# as the session's end.
write_timing_model -library_name kirkbean_scm_$corner $back_dir/views/kirkbean_scm_$corner.lib.partial
puts "FLOW views: timing model for $corner written"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $back_dir/views/kirkbean_scm.lef
  file copy -force $back_dir/6_final.v $back_dir/views/kirkbean_scm.v
  file copy -force $back_dir/6_final.spef $back_dir/views/kirkbean_scm.spef
  file copy -force $back_dir/6_final.sdc $back_dir/views/kirkbean_scm.sdc
  file copy -force $back_dir/6_final.gds $back_dir/views/kirkbean_scm.gds
  puts "FLOW views: abstract, netlist, SPEF, SDC and GDS copied"
}
file rename -force $back_dir/views/kirkbean_scm_$corner.lib.partial $back_dir/views/kirkbean_scm_$corner.lib
