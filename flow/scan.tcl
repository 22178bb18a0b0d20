# Scan flop swap

source flow/settings.tcl
source flow/load.tcl

# Read netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog build/flow/orfs/results/asap7/kirkbean_scm/base/1_2_yosys.v
link_design kirkbean_scm

# Swap flops
# Rebuild each DFFHQNxN as SDFHxN with the same name and nets, because ASAP7 has no scan_replace.
# SE goes to the scan enable port and SI stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Count flops
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    incr plain
  } elseif {[string match SDF* $master_name]} {
    incr scan
  }
}
puts "FLOW scan: $swapped flops swapped, $scan scan flops, $plain plain flops left"
if {$plain > 0} {
  error "plain flops remain after the swap"
}

write_db_complete build/flow/scan.odb
