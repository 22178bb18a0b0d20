# Taps and row keep-outs

source flow/settings.tcl
source flow/load.tcl
read_db $flow_dir/pins.odb

# Insert taps
# Cut the rows back by the macro halo to keep cells out of every macro's keep-out.
set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
puts "FLOW taps: $taps tap and end cells"

write_db_complete $flow_dir/taps.odb
