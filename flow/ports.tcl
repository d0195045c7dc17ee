# Port buffers and held ports

# Whether a cell is a buffer or an inverter, by its Liberty function
proc plain_stage {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {$cell eq ""} { return 0 }
  expr {[get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter]}
}

# Signal ports that switch: neither a clock source nor held by case analysis
proc switching_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set port [get_ports [string map {[ \\[ ] \\]} $name]]
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend ports $bterm
  }
  return $ports
}

# Put a buffer at every switching port whose net meets logic, in the core
# next to its pin: an input that drives anything but buffers and inverters, or
# an output driven by anything else. The net between each such port and its
# buffer is kept as it is, so that later repairs neither remove the buffer nor
# join logic to the port. The other port nets stay free, because hold repair
# pads the feedthroughs on their input nets.
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ports [switching_ports]
  set count 0
  foreach bterm $ports {
    set net [$bterm getNet]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $output && ![plain_stage [$iterm getInst]]} { set bare 1 }
    }
    if {!$bare} continue

    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $port] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_nets -of_objects $port]
    incr count

    # Join the group of a region that holds the pin's side of the core, such
    # as the column stop band, which other cells may not enter
    set inst [$block findInst [get_full_name $buffer]]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
  }
  puts "ports: $count of [llength $ports] switching ports buffered"
  return $count
}

# Ports held by case analysis, each with its value
proc held_ports {} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
    set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} { lappend held [list $port $value] }
  }
  return $held
}

# Give the driver of each net over its slew limit the next faster threshold
# voltage of its size, in up to three rounds. The flavours share footprint and
# pins, so a routed layout keeps its wires. Case analysis of the held ports is
# lifted meanwhile, because it hides the slews of the scan enable and test
# mode trees from the timer, while sign-off judges them.
proc speed_up_slow_drivers {flavours report} {
  set block [ord::get_db_block]
  set held [held_ports]
  foreach item $held { unset_case_analysis [lindex $item 0] }
  set before [sta::max_slew_violation_count]
  set swapped 0
  for {set round 0} {$round < 3 && [sta::max_slew_violation_count] > 0} {incr round} {
    report_check_types -max_slew -violators > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set drivers {}
    set misses 0
    foreach line $lines {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} continue
      incr misses
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {$misses == 0} { error "ports: [sta::max_slew_violation_count] slew misses, none read from $report" }
    set swapped_before $swapped
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      foreach slower [lrange $flavours 0 end-1] faster [lrange $flavours 1 end] {
        if {[string match *_$slower $master]} {
          set twin [[ord::get_db] findMaster [string range $master 0 end-[string length $slower]]$faster]
          if {$twin ne "NULL"} { $inst swapMaster $twin; incr swapped }
          break
        }
      }
    }
    if {$swapped == $swapped_before} break
  }
  set after [sta::max_slew_violation_count]
  foreach item $held { set_case_analysis [lindex $item 1] [lindex $item 0] }
  puts "ports: $before slew misses with held ports switching, $swapped drivers made faster, $after left"
}
