# Stage gate

set level $::env(GATE_LEVEL)
set stage $::env(GATE_STAGE)
set mode $::env(GATE_MODE)
set failures {}

proc verdict {check ok text} {
  global failures
  if {$ok} {
    puts "gate: pass  $check: $text"
  } else {
    puts "gate: FAIL  $check: $text"
    lappend failures $check
  }
}

# Count names that match nothing
# Every object query is wrapped while the SDC is read, so a pattern that finds
# nothing is counted even where the SDC passes it on without an error.
set unmatched {}
proc wrap_query {command} {
  rename ::$command ::gate_$command
  proc ::$command {args} [string map [list @CMD@ $command] {
    set quiet [expr {"-quiet" in $args}]
    set options {}
    set patterns {}
    set value 0
    foreach word $args {
      if {$value} {
        lappend options $word
        set value 0
      } elseif {$word in {-of_objects -filter -hsc}} {
        lappend options $word
        set value 1
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns $word
      }
    }
    set result [uplevel 1 [list ::gate_@CMD@ {*}$args]]
    if {!$quiet && "-of_objects" ni $options} {
      foreach pattern [concat {*}$patterns] {
        if {![llength [uplevel 1 [list ::gate_@CMD@ -quiet {*}$options $pattern]]]} {
          lappend ::unmatched "@CMD@ $pattern"
        }
      }
    }
    return $result
  }]
}

# Load the corners and wires as the flow's stages do
# The SDC takes the port budgets' reference register from the clock arrivals
# that the session holds as it is read. Sign-off reads it after the extracted
# wires, and so do the stages: the routed ones after their SPEF, the others
# after their estimate, with the clock wires on M5 once the tree is built.
read_db $::env(GATE_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::env(SIGNOFF_MODE) $mode
set spef [file rootname $::env(GATE_DB)].spef
if {[info exists ::env(GATE_SPEF)]} {
  set spef $::env(GATE_SPEF)
  if {![file exists $spef]} { error "gate: no parasitics file $spef" }
}
set wired [expr {$stage in {route eco} && [file exists $spef]}]

# A level whose clock tree and route stages estimate their wires from the
# kit's extraction rules (clock_estimate_from_rules in its clock tree
# settings) is judged on the same estimate after its tree is built.
set from_rules 0
if {[info exists ::env(GATE_SETTINGS)]} {
  foreach settings $::env(GATE_SETTINGS) { source $settings }
  if {[info exists clock_estimate_from_rules]} { set from_rules $clock_estimate_from_rules }
}
if {$wired} {
  read_spef $spef
} else {
  if {$stage ne "place"} { set_wire_rc -clock -layer M5 }
  if {$stage ne "place" && $from_rules} {
    source $::env(LAYOUT_HOOKS)
    estimate_like_extraction $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "gate: info  estimate: wires estimated from the extraction rules, as the stage did"
  }
  estimate_parasitics -placement
}
if {$stage ne "place"} { set ::clock_tree_built 1 }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} { wrap_query $command }
read_sdc $::env(GATE_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::gate_$command ::$command
}
if {$stage ne "place"} { set_propagated_clock [all_clocks] }

# Test cases change the design or its constraints here
if {[info exists ::env(GATE_HOOK)]} { source $::env(GATE_HOOK) }
puts "gate: $level $stage, mode $mode, [llength [get_cells *]] cells"

set block [ord::get_db_block]

# Constraints
# check_setup prints nothing when every endpoint is timed and every register
# clock pin has a clock.
# The timer's own progress messages ([INFO ...]) are no findings.
proc setup_warnings {option file} {
  check_setup -verbose $option > $file
  set channel [open $file]
  set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
  close $channel
  return [lsearch -all -inline -not -regexp $lines {^\[INFO [A-Z]+-[0-9]+\]}]
}
set unconstrained [setup_warnings -unconstrained_endpoints $::env(GATE_OUT)/unconstrained_$mode.rpt]
set unclocked [setup_warnings -no_clock $::env(GATE_OUT)/unclocked_$mode.rpt]
verdict unconstrained [expr {![llength $unconstrained]}] \
  "check_setup -unconstrained_endpoints: [llength $unconstrained] lines [lrange $unconstrained 0 3]"
verdict unclocked [expr {![llength $unclocked]}] \
  "check_setup -no_clock: [llength $unclocked] lines [lrange $unclocked 0 3]"
verdict sdc_names [expr {![llength $unmatched]}] \
  "[llength $unmatched] queries in the SDC that match nothing [lrange $unmatched 0 4]"

# Placement
set core [$block getCoreArea]
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || ![$inst isPlaced]} {
    lappend outside [$inst getName]
  }
}
verdict macros [expr {![llength $outside]}] "[llength $outside] macros outside the core or unplaced [lrange $outside 0 4]"
set legal [expr {![catch {check_placement -verbose -report_file_name $::env(GATE_OUT)/check_placement_$mode.rpt} message]}]
verdict placement $legal [expr {$legal ? "check_placement found no overlap, off-site or unplaced cell" : $message}]

# Supplies
set open_supply {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {$supply_pins > 0 && ![llength $open_supply]}] \
  "$supply_pins supply pins, [llength $open_supply] not on VDD or VSS [lrange $open_supply 0 4]"

# Routing
if {$stage in {route eco}} {
  # A net between two abutted blocks needs no wire when their pins touch.
  proc abutted {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} { return 0 }
    lassign [lmap iterm [$net getITerms] { $iterm getBBox }] first second
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} { return 0 }
    }
    expr {[$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax] &&
      [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax]}
  }
  set unrouted {}
  set abutted_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} continue
    if {[abutted $net]} {
      incr abutted_nets
    } else {
      lappend unrouted [$net getName]
    }
  }
  verdict routed [expr {![llength $unrouted]}] \
    "[llength $unrouted] signal nets without wires [lrange $unrouted 0 4], $abutted_nets joined by abutted block pins"

  # Blocks join only by abutment, so every net between pins of two blocks
  # must have them touching, wires or not. A block's own loop-back (the top
  # tile's scan return) is routed.
  set apart {}
  set block_pairs 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set blocks 1
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} { set blocks 0 }
    }
    lassign [lmap iterm [$net getITerms] { $iterm getInst }] first_inst second_inst
    if {!$blocks || $first_inst eq $second_inst} continue
    incr block_pairs
    lassign [lmap iterm [$net getITerms] { $iterm getBBox }] first second
    if {!([$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax] &&
          [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax])} {
      lappend apart [$net getName]
    }
  }
  verdict abutment [expr {![llength $apart]}] \
    "[llength $apart] of $block_pairs nets between pins of two blocks have the pins apart [lrange $apart 0 4]"
  set drc_file $::env(GATE_DRC)
  if {![file exists $drc_file]} {
    verdict drc 0 "no router DRC report at $drc_file"
  } else {
    set channel [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    verdict drc [expr {$violations == 0}] "$violations violations in [file tail $drc_file]"
  }
}

# Setup slack at SS against the open items
# A row LEVEL:slack or LEVEL:slack:setup/MODE/CORNER (with *) lets a miss stand.
set slack [sta::worst_slack -max -corner slow]
set item "$level:slack:setup/$mode/SS"
set listed {}
if {[file exists $::env(GATE_PENDING)]} {
  set channel [open $::env(GATE_PENDING)]
  foreach line [split [read $channel] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key eq "" || [string match #* $key]} continue
    if {[string match $key $item] || [string match $key "$level:slack"]} { set listed $key }
  }
  close $channel
}
# A stage followed by an ECO on its routed database (GATE_DEFER names it) may
# leave it up to GATE_DEFER_PS of setup; that stage's own gate holds zero.
set defer_stage [expr {[info exists ::env(GATE_DEFER)] ? $::env(GATE_DEFER) : ""}]
set defer_ps [expr {[info exists ::env(GATE_DEFER_PS)] ? $::env(GATE_DEFER_PS) : 0}]
if {$slack >= 0} {
  verdict setup 1 [format "worst setup slack %.1f ps at SS" $slack]
} elseif {$defer_stage ne "" && $slack >= -$defer_ps} {
  verdict setup 1 [format "worst setup slack %.1f ps at SS, left to the %s stage (at most %.1f ps), whose gate holds it to zero" \
    $slack $defer_stage $defer_ps]
} elseif {$listed ne ""} {
  verdict setup 1 [format "worst setup slack %.1f ps at SS, listed as %s in signoff/pending" $slack $listed]
} else {
  verdict setup 0 [format "worst setup slack %.1f ps at SS, not in signoff/pending (%s)" $slack $item]
}

puts [format "gate: info  hold: worst hold slack %.1f ps at FF, %.1f ps at SS, on %s" \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow] [expr {$wired ? [file tail $spef] : "estimated wires"}]]

if {[llength $failures]} {
  puts "gate: $level $stage $mode FAILED: [join $failures {, }]"
  exit 1
}
puts "gate: $level $stage $mode passed"
