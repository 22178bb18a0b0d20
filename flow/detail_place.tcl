# Repair and detailed placement

source flow/settings.tcl
source flow/load.tcl
read_db $flow_dir/global.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
puts "FLOW placed: legal"

write_db_complete $flow_dir/placed.odb

# Report at SS
estimate_parasitics -placement
source flow/report.tcl
