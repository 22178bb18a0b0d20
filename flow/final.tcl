# Fill, extraction and hand-off files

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
read_db $back_dir/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the rows
# Decap cells placed after routing can break spacing to wires, so only fillers go in.
set fill_cells {}
foreach vt $vt_flavours {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# Write the hand-off files
# Extraction drops the router's patches, so the database and DEF are written ahead of it. The
# database keeps a temporary name until the GDS is streamed, because make takes it as the stage's end.
write_db $back_dir/6_final.odb.partial
write_def $back_dir/6_final.def
write_verilog $back_dir/6_final.v

# Extract
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $back_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $back_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc $back_dir/6_final.sdc

# Report slack by corner
file mkdir $back_dir/reports
foreach corner {slow fast} {
  puts [format "FLOW final: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 > $back_dir/reports/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 > $back_dir/reports/final_hold_$corner.txt
}

# Stream the GDS
# The platform's KLayout tech is filled in with absolute LEF paths, so the DEF can be read from here.
# The fakeregfile and fakeram have no layout, so their cells are allowed to stay empty.
set tech_lef $back_dir/klayout_tech.lef
file copy -force $platform_dir/lef/asap7_tech_1x_201209.lef $tech_lef
set lefs [list $tech_lef]
foreach vt $vt_flavours {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform_dir/lef/$macro.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $back_dir/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $back_dir
set gds_files [lmap vt $vt_flavours {set path $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=kirkbean_scm \
  -rd in_def=$back_dir/6_final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$back_dir/6_final.gds \
  -rd tech_file=$back_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $back_dir/logs/gds.log 2>@1
puts "FLOW final: GDS written, [file size $back_dir/6_final.gds] bytes"
file rename -force $back_dir/6_final.odb.partial $back_dir/6_final.odb
puts "FLOW final: database written"
