# Placement padding

# Logic cells in the fan-in of the D pins of the registers that match the
# patterns, back to the first register, clock gate or port. Buffers are left
# out, because repairs add and remove them all through the flow.
proc register_fan_in {patterns} {
  set front {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [$inst findITerm D] ne "NULL"} { lappend front [$inst findITerm D] }
    }
  }
  set seen [dict create]
  set cells {}
  while {[llength $front]} {
    set net [[lindex $front end] getNet]
    set front [lrange $front 0 end-1]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]]} continue
      set cell [get_lib_cells -quiet [$master getName]]
      if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} { lappend cells $inst }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend front $input }
      }
    }
  }
  return $cells
}

# Keep free sites on both sides of the logic in front of these registers
proc pad_fan_in {patterns sites} {
  set cells [register_fan_in $patterns]
  set names [lmap inst $cells { $inst getName }]
  set_placement_padding -instances [get_cells $names] -left $sites -right $sites
  puts "padding: $sites sites on each side of [llength $cells] cells in front of $patterns"
}
