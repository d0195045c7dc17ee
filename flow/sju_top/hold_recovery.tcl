# Hold cells taken back on extracted wires

# Delay of a buffer at the fast corner, the larger of its two edges
proc buffer_fast_delay {inst_name} {
  set pattern [string map {[ \\[ ] \\]} $inst_name]
  set input [get_pins $pattern/A]
  set output [get_pins $pattern/Y]
  expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}
}

proc hold_slack_at {inst_name} {
  get_property [get_pins [string map {[ \\[ ] \\]} $inst_name]/Y] slack_min
}

# Remove or downsize the hold cells that the extracted wires do not need
# Hold is judged with the test controls switching, so that the paths of both
# modes are timed at once: the modes share every input and output delay of
# the min checks and differ only in the case analysis of scan_en and
# test_mode. A removed cell's merged net reads no wire until it is extracted
# again, which makes its paths read faster, so the count errs toward keeping
# cells. The nets whose pins changed are returned for routing.
proc recover_hold_cells {margin smaller_cells report} {
  set block [ord::get_db_block]
  set held [held_ports]
  foreach item $held { unset_case_analysis [lindex $item 0] }

  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [$inst isDoNotTouch] || ![plain_stage $inst]} continue
    if {[get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_inverter]} continue
    lappend candidates [list $name [buffer_fast_delay $name]]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]

  set removed 0
  set downsized 0
  set kept 0
  set touched {}
  set channel [open $report w]
  puts $channel "# cell master delay_fast_ps hold_slack_ps action"
  foreach candidate $candidates {
    lassign $candidate name delay
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set slack [hold_slack_at $name]
    set net_names [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]

    # Take the cell out where its whole delay can go
    # The resizer removes no buffer in front of a cell that is kept from
    # repairs, such as a clock gate whose flavour the port clock step chose,
    # so such a hold cell can only be downsized.
    set fixed_load 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst && [[$iterm getInst] isDoNotTouch]} { set fixed_load 1 }
    }
    if {!$fixed_load && $slack - $delay >= $margin} {
      set load [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm getInst] eq $inst ? [continue] : [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]}
      }] 0]
      remove_buffers [list [get_cells [string map {[ \\[ ] \\]} $name]]]
      if {[$block findInst $name] ne "NULL"} { error "hold recovery: $name was not removed" }
      if {[llength $load]} {
        lappend touched [[[[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet] getName]
      }
      foreach net_name $net_names { if {[$block findNet $net_name] ne "NULL"} { lappend touched $net_name } }
      puts $channel [format "%s %s %.1f %.1f removed" $name $master $delay $slack]
      incr removed
      continue
    }

    # Else step down through the smaller hold cells while the margin holds
    set action kept
    set position [lsearch -exact $smaller_cells [regsub {_ASAP7_75t_.*$} $master {}]]
    set suffix [regsub {^.*(_ASAP7_75t_.*)$} $master {\1}]
    for {set index [expr {$position - 1}]} {$position > 0 && $index >= 0} {incr index -1} {
      set smaller [[ord::get_db] findMaster [lindex $smaller_cells $index]$suffix]
      if {$smaller eq "NULL"} break
      set previous [$inst getMaster]
      $inst swapMaster $smaller
      if {[hold_slack_at $name] < $margin} {
        $inst swapMaster $previous
        break
      }
      set action "downsized to [$smaller getName]"
    }
    if {$action eq "kept"} {
      incr kept
    } else {
      incr downsized
      lappend touched {*}$net_names
    }
    puts $channel [format "%s %s %.1f %.1f %s" $name $master $delay $slack $action]
  }
  close $channel

  foreach item $held { set_case_analysis [lindex $item 1] [lindex $item 0] }
  puts "hold recovery: [llength $candidates] hold cells, $removed removed, $downsized downsized, $kept kept, margin $margin ps"
  return [lsort -unique $touched]
}
