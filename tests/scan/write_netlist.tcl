# ----------------------------------------------------------------------------
# write_netlist.tcl : gate netlist for the scan shift simulation
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  read_lef $platform/lef/$ram.lef
}
read_db $::env(SCAN_ODB)

# Physical-only cells
# Taps, fillers and decaps carry supply pins alone and have no model.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { dict set physical $name 1 }
}
puts "netlist: leaving out [join [lsort [dict keys $physical]]]"

write_verilog -remove_cells [dict keys $physical] $::env(SCAN_NETLIST)
