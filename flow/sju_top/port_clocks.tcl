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

# Scan-in registers near the mean clock arrival
# A chain's first flop is its scan-in port's register, which the port budgets
# count against the mean clock arrival, as they do the other port registers.
# Placement orders each chain by location alone, so its first flop can sit
# on a branch clocked well away from the mean. Where the first flop of a
# chain on clk lies further from the mean than the window, at SS or FF, the
# flop nearest the mean among the next ones in the chain moves to the front:
# three scan inputs change their driving nets, each keeping the hold cells of
# the net it takes. The nets are returned for routing.

# An instance's name as the timer gives it, without the database's escapes
proc flop_name {inst} { string map {\\ {}} [$inst getName] }

# The scan input that a net reaches through buffers and hold cells, as its
# flop and the net at its pin, or {} where the chain leaves for a block pin
proc next_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set found {}
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend found [list $inst $current]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
        }
      }
    }
    if {[llength $found] > 1} { error "scan heads: [$net getName] reaches [llength $found] scan inputs" }
    if {[llength $found]} { return [lindex $found 0] }
    set nets $further
  }
  return {}
}

# The flops of a chain in order, each with the net at its scan input
proc scan_chain {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set chain {}
  set step [next_scan_input [$bterm getNet]]
  while {[llength $step]} {
    lappend chain $step
    set step [next_scan_input [[[lindex $step 0] findITerm QN] getNet]]
    if {[llength $chain] > 100000} { error "scan heads: chain from $port does not end" }
  }
  return $chain
}

proc scan_heads_near_mean {ports window search report} {
  set clock_pins [own_clock_pins]
  set means [clock_means $clock_pins]
  set touched {}
  set moved 0
  set channel [open $report w]
  puts $channel [format "# mean clock arrival %.1f ps at SS, %.1f ps at FF, without derates" {*}$means]
  puts $channel "# port first_flop ss_ps ff_ps new_first_flop position ss_ps ff_ps"
  foreach port $ports {
    set chain [scan_chain $port]
    if {[llength $chain] < 3} { error "scan heads: chain from $port holds [llength $chain] flops" }
    lassign [lindex $chain 0] head head_net
    set head_name [flop_name $head]
    if {![dict exists $clock_pins $head_name]} continue
    set before [cluster_offsets [list [dict get $clock_pins $head_name]] $means]
    if {[cluster_cost $before] <= $window} {
      puts $channel [format "%s %s %+.1f %+.1f - - - -" $port $head_name {*}$before]
      continue
    }
    set position -1
    set best_cost [cluster_cost $before]
    set last [expr {min([llength $chain] - 2, $search)}]
    for {set index 1} {$index <= $last} {incr index} {
      set name [flop_name [lindex $chain $index 0]]
      if {![dict exists $clock_pins $name]} continue
      set cost [cluster_cost [cluster_offsets [list [dict get $clock_pins $name]] $means]]
      if {$cost < $best_cost - 0.5} {
        set best_cost $cost
        set position $index
      }
    }
    if {$position < 0} {
      puts $channel [format "%s %s %+.1f %+.1f - - - -" $port $head_name {*}$before]
      continue
    }
    lassign [lindex $chain $position] free free_net
    lassign [lindex $chain [expr {$position + 1}]] next next_net
    # port, free, head, ..., the flop before free, next
    foreach inst [list $free $head $next] { [$inst findITerm SI] disconnect }
    [$free findITerm SI] connect $head_net
    [$head findITerm SI] connect $next_net
    [$next findITerm SI] connect $free_net
    lappend touched [$head_net getName] [$free_net getName] [$next_net getName]
    incr moved
    set after [cluster_offsets [list [dict get $clock_pins [flop_name $free]]] $means]
    puts $channel [format "%s %s %+.1f %+.1f %s %d %+.1f %+.1f" $port $head_name {*}$before [flop_name $free] $position {*}$after]
  }
  close $channel
  puts "scan heads: [llength $ports] chains, $moved rewired to start nearer the mean clock arrival"
  return $touched
}

# Late port registers onto a nearby leaf
# The flavour step moves a cluster's mean, but a port register whose leaf
# buffer is already the fastest twin and still arrives late can only move to
# another leaf. Where a port register lies further than the window from the
# mean, at SS or FF, its clock pin moves to the leaf net nearest the mean
# among those within the distance whose driver hangs below the same clock
# source (the port, or the same clock gate) and which clock only registers.
# A leaf is judged by its driver's output, and a move is kept only where it
# gains more than 2 ps. The nets are returned for routing.

# The clock source above a net: the port's name, or the first cell that is no
# buffer or inverter
proc clock_source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Leaf nets of the tree: a buffer drives them and they clock only flops
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set flops 0
    set other 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* $master]} { set driver [$iterm getInst] } else { set other 1 }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFFH)} $master]} {
        incr flops
      } else {
        set other 1
      }
    }
    if {$driver ne "" && $flops && !$other} { lappend leaves [list $net $driver] }
  }
  return $leaves
}

proc move_late_port_registers {groups window distance report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_pins [own_clock_pins]
  set means [clock_means $clock_pins]
  lassign $means slow_mean fast_mean
  set leaves [clock_leaves]
  set touched {}
  set moved 0
  set channel [open $report w]
  puts $channel [format "# mean clock arrival %.1f ps at SS, %.1f ps at FF, without derates" {*}$means]
  puts $channel "# register ss_ps ff_ps old_leaf new_leaf distance_um leaf_ss_ps leaf_ff_ps"
  foreach {group inputs outputs} $groups {
    dict for {name pin} [port_registers $inputs $outputs $clock_pins] {
      set before [cluster_offsets [list $pin] $means]
      if {[cluster_cost $before] <= $window} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || $inst eq ""} { error "late port registers: no instance $name" }
      set clock_iterm [$inst findITerm CLK]
      set old [$clock_iterm getNet]
      set source [clock_source_of $old]
      lassign [$inst getLocation] x y
      set best ""
      set best_cost [expr {[cluster_cost $before] - 2.0}]
      foreach leaf $leaves {
        lassign $leaf net driver
        if {$net eq $old} continue
        lassign [$driver getLocation] leaf_x leaf_y
        set gap [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$gap > $distance} continue
        if {[clock_source_of $net] ne $source} continue
        set output [get_pins "[$driver getName]/Y"]
        set offsets [list [expr {[get_property $output arrival_max_rise] / 1.05 - $slow_mean}] \
          [expr {[get_property $output arrival_min_rise] / 0.95 - $fast_mean}]]
        if {[cluster_cost $offsets] < $best_cost} {
          set best_cost [cluster_cost $offsets]
          set best [list $net $gap {*}$offsets]
        }
      }
      if {$best eq ""} {
        puts $channel [format "%s %+.1f %+.1f %s - - - -" $name {*}$before [$old getName]]
        continue
      }
      lassign $best net gap leaf_slow leaf_fast
      $clock_iterm disconnect
      $clock_iterm connect $net
      lappend touched [$old getName] [$net getName]
      incr moved
      puts $channel [format "%s %+.1f %+.1f %s %s %.1f %+.1f %+.1f" $name {*}$before [$old getName] [$net getName] $gap $leaf_slow $leaf_fast]
    }
  }
  close $channel
  puts "late port registers: $moved moved to a nearby leaf"
  return $touched
}
