# Hand-off constraints read back

source flow/settings.tcl
set netlist $::env(HANDOFF_NETLIST)
set sdc_file $::env(HANDOFF_SDC)
set corner SS

# Read the netlist with Liberty alone
# OpenROAD links a netlist only onto a technology LEF, so this runs in OpenSTA, which has no
# suppress_message: the kit's Liberty warning STA-1212 is suppressed here by its number.
suppress_msg 1212
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design kirkbean_scm
puts "PROGRESS netlist linked"

# Read the constraints
read_sdc $sdc_file
puts "PROGRESS [llength [all_clocks]] clocks, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs constrained from $sdc_file"
