# Port register clock branches

# Registers that the budgeted ports reach first, or that drive them
proc port_registers {inputs outputs clock_pins} {
  set cells {}
  if {[llength $inputs]} { lappend cells {*}[get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] }
  if {[llength $outputs]} { lappend cells {*}[get_fanin -to [get_ports $outputs] -startpoints_only -only_cells] }
  set registers {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name]} { dict set registers $name [dict get $clock_pins $name] }
  }
  return $registers
}

# Clock pins of the top's own registers on clk, by register
proc own_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "sju_tile"} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    dict set pins [get_full_name $cell] $pin
  }
  return $pins
}

# Mean clock arrival of the top's own registers, slow and fast
# With derates of 1.05 late and 0.95 early on every cell and net, the late
# arrival is the slow corner's and the early one the fast corner's, each
# scaled by its derate.
proc clock_means {clock_pins} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin [dict values $clock_pins] {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    incr count
  }
  list [expr {$slow / $count / 1.05}] [expr {$fast / $count / 0.95}]
}

# Offsets of a cluster's registers from the means, the larger at either corner
proc cluster_offsets {pins means} {
  lassign $means slow_mean fast_mean
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise] / 1.05 - $slow_mean}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise] / 0.95 - $fast_mean}]
  }
  list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]
}

proc cluster_cost {offsets} {
  lassign $offsets slow fast
  expr {max(abs($slow), abs($fast))}
}

# Match each port register branch to the mean at both corners
# Branches of the same depth scale differently from FF to SS with their mix
# of cell flavours and wire, so a register clocked with the mean at SS can
# be early or late at FF. The cell that drives each cluster of port registers
# takes the flavour that brings the cluster nearest the mean at both corners.
# Flavour twins share footprint and pins, so routed wires stay as they are,
# and the chosen cells are kept from later repairs.
proc track_port_clock_branches {groups flavours report} {
  set block [ord::get_db_block]
  set clock_pins [own_clock_pins]
  set clusters {}
  foreach {group inputs outputs} $groups {
    dict for {name pin} [port_registers $inputs $outputs $clock_pins] {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      dict lappend clusters [get_full_name [get_cells -of_objects $driver]] $pin
    }
  }
  set means [clock_means $clock_pins]
  set channel [open $report w]
  puts $channel [format "# mean clock arrival %.1f ps at SS, %.1f ps at FF, without derates" {*}$means]
  puts $channel "# driver registers before_ss_ps before_ff_ps after_ss_ps after_ff_ps master"
  set swapped 0
  set worst_before 0.0
  set worst_after 0.0
  dict for {name pins} $clusters {
    set inst [$block findInst $name]
    set before [cluster_offsets $pins $means]
    set best_cost [cluster_cost $before]
    set worst_before [expr {max($worst_before, $best_cost)}]
    set original [$inst getMaster]
    set best $original
    set base [regsub {_(SL|L|R)$} [$original getName] {}]
    foreach flavour $flavours {
      set twin [[ord::get_db] findMaster ${base}_$flavour]
      if {$twin eq "NULL" || $twin eq $original} continue
      $inst swapMaster $twin
      set cost [cluster_cost [cluster_offsets $pins $means]]
      if {$cost < $best_cost - 0.5} {
        set best_cost $cost
        set best $twin
      }
    }
    $inst swapMaster $best
    if {$best ne $original} {
      incr swapped
      $inst setDoNotTouch 1
    }
    set after [cluster_offsets $pins $means]
    set worst_after [expr {max($worst_after, [cluster_cost $after])}]
    puts $channel [format "%s %d %+.1f %+.1f %+.1f %+.1f %s" $name [llength $pins] {*}$before {*}$after [$best getName]]
  }
  close $channel
  puts [format "port clocks: %d clusters, %d drivers changed flavour, worst cluster %.1f ps from the mean before, %.1f ps after" \
    [dict size $clusters] $swapped $worst_before $worst_after]
}
