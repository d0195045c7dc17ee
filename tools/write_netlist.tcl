# Netlist of a layout database for the simulator
# Fill, decap and tap cells have no function and no simulation model, so they
# are left out.
read_db $::env(DESIGN_DB)
set physical {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  set name [$master getName]
  if {[$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} { lappend physical $name }
}
foreach lib [lrange [[ord::get_db] getLibs] 1 end] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} { lappend physical $name }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: [llength $physical] fill, decap and tap cells left out"
