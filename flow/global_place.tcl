# Global placement

source flow/settings.tcl
source flow/load.tcl
read_db $flow_dir/grid.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Trim synthesis buffers
# ABC leaves buffer chains that only the unplaced netlist's timing asks for, so undo and resize them first.
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"

# Place
global_placement -timing_driven -routability_driven -density $place_density
puts "FLOW global: placed at density $place_density"

write_db_complete $flow_dir/global.odb
