# Clock insertion and skew check

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set parasitics $::env(CHECK_PARASITICS)
set tag ${corner}_$mode
set failures {}
file mkdir $out
file delete $out/clocks_$tag.txt

proc verdict {item ok text} {
  global failures
  if {$ok} {
    puts "check-clocks: pass  $item: $text"
  } else {
    puts "check-clocks: FAIL  $item: $text"
    lappend failures $item
  }
}

proc report {item text} { puts "check-clocks: info  $item: $text" }

proc give_up {item text} {
  puts "check-clocks: FAIL  $item: $text"
  puts "check-clocks: FAIL $item"
  exit 1
}

proc ps {value} { format %.1f $value }
proc some {names} { expr {[llength $names] ? " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])" : ""} }

# Read the limits, then those of a test case
source [file dirname [file normalize [info script]]]/check_limits.tcl
if {[info exists ::env(CHECK_LIMITS)]} { source $::env(CHECK_LIMITS) }

# Check the inputs
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file exists $file]} { give_up inputs "no file $file" }
}
if {$parasitics ne "placement" && ![file exists $parasitics]} {
  give_up parasitics "no parasitics file $parasitics"
}
switch $corner {
  SS { set libraries $::env(LIB_FILES) }
  FF { set libraries $::env(FAST_LIB_FILES) }
  default { give_up inputs "unknown corner $corner" }
}
if {$level eq "sju_top"} {
  set tile_view [expr {[info exists ::env(CHECK_MACRO_LIB)] ? $::env(CHECK_MACRO_LIB) : ""}]
  if {![file exists $tile_view]} { give_up inputs "no timing view of sju_tile at $corner ('$tile_view')" }
  lappend libraries $tile_view
}

# Read the design and the views of one corner
read_db $::env(CHECK_DB)
foreach library $libraries { read_liberty $library }

# Load the parasitics
# A driver without parasitics is allowed only on an output that drives
# nothing, such as an adder's unused carry.
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_parasitics -placement
  report parasitics "estimated from placement, so these are trial figures and not those of a routed layout"
} else {
  if {[catch {read_spef $parasitics} message]} { give_up parasitics "[file tail $parasitics] not read: $message" }
  report_parasitic_annotation -report_unannotated > $out/annotation_$tag.rpt
  set channel [open $out/annotation_$tag.rpt]
  set lines [split [read $channel] \n]
  close $channel
  if {[llength [lsearch -all $lines {Found *}]] != 2} { give_up parasitics "annotation report of [file tail $parasitics] not read" }
  set loaded {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {$net eq "NULL"} { set net "" }
    if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
      lappend loaded $name
    }
  }
  verdict parasitics [expr {![llength $loaded]}] \
    "[file tail $parasitics], [llength $loaded] loaded drivers without parasitics[some $loaded]"
}

# Apply the constraints of the mode
# They are read after the parasitics, as in sign-off, because the SDC takes
# the reference register of its port budgets from the arrivals it sees then.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Test cases change the design or its constraints here
if {[info exists ::env(CHECK_HOOK)]} { source $::env(CHECK_HOOK) }

# Find the tiles at the top
set tiles {}
set tile_names {}
if {$level eq "sju_top"} {
  foreach cell [get_cells -quiet -filter "ref_name == sju_tile" *] {
    set name [get_full_name $cell]
    if {![regexp {g_column\[([0-9]+)\]\.g_tile\[([0-9]+)\]} $name -> column position]} {
      give_up tiles "tile instance $name is not named by column and position"
    }
    dict set tiles $column $position $cell
    dict set tile_names $name 1
  }
  if {![dict size $tiles]} { give_up tiles "no sju_tile instance in [file tail $::env(CHECK_DB)]" }
}

# Measure the register clock pins
# Figures are the late arrivals on the rising edge, with the constraints'
# derates, counted from the arrival at the clk port. Every register must be
# a rising-edge flop with a clock, or the figures would leave it out.
proc own_cells {cells} {
  global tile_names
  lmap cell $cells { expr {[dict exists $tile_names [get_full_name $cell]] ? [continue] : $cell} }
}
set source [get_property [get_ports clk] arrival_max_rise]
set latches [own_cells [all_registers -level_sensitive -cells]]
set falling [own_cells [all_registers -fall_clock [all_clocks] -cells]]
set late {}
set early {}
set unclocked {}
set unmeasured {}
set other_clocks 0
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $tile_names [get_full_name $cell]]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  dict set clock_pins [get_full_name $cell] [list $pin $clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {"clk" ni $clocks} {
    incr other_clocks
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set first [get_property $pin arrival_min_rise]
  if {$arrival eq "" || $first eq "" || abs($arrival) > 1e20 || abs($first) > 1e20} {
    lappend unmeasured [get_full_name $pin]
    continue
  }
  lappend late [list [expr {$arrival - $source}] [get_full_name $pin]]
  lappend early [expr {$first - $source}]
}
set late [lsort -real -index 0 $late]
set early [lsort -real $early]
set registers [llength $late]
set ring [expr {$other_clocks ? ", $other_clocks on other clocks left out" : ""}]
puts "check-clocks: $level $corner $mode, [file tail $::env(CHECK_DB)], $registers registers on clk$ring"
set counted "$registers measured, [llength $unclocked] unclocked[some $unclocked], [llength $unmeasured] without an arrival[some $unmeasured], [llength $latches] latches and [llength $falling] falling-edge registers"
if {!$registers || [llength $latches] || [llength $falling] || [llength $unclocked] || [llength $unmeasured]} {
  give_up registers $counted
}
verdict registers 1 $counted

# List the earliest and latest registers
set channel [open $out/clocks_$tag.rpt w]
puts $channel "$level $corner $mode, late arrival from clk (ps)"
foreach entry [concat [lrange $late 0 19] [lrange $late end-19 end]] {
  puts $channel [format "%8.1f  %s" {*}$entry]
}
close $channel

set low [lindex $late 0 0]
set high [lindex $late end 0]
set spread [expr {$high - $low}]

if {$level eq "sju_tile"} {
  # Judge tile insertion and skew
  set window "[ps $low] to [ps $high] ps from clk to $registers register clock pins (early arrivals [ps [lindex $early 0]] to [ps [lindex $early end]] ps)"
  if {$corner eq "SS" && $mode eq "func"} {
    verdict insertion [expr {$low >= $tile_insertion_low && $high <= $tile_insertion_high}] \
      "$window, target $tile_insertion_low to $tile_insertion_high ps"
  } else {
    report insertion "$window, the window is judged at SS in func"
  }
  verdict skew [expr {$spread <= $tile_skew_max}] "[ps $spread] ps between the earliest and latest register, at most $tile_skew_max ps"

  # Keep the figures for the top
  set channel [open $out/clocks_$tag.txt w]
  puts $channel "level $level"
  puts $channel "corner $corner"
  puts $channel "mode $mode"
  puts $channel "database [file normalize $::env(CHECK_DB)]"
  puts $channel "parasitics $parasitics"
  puts $channel "registers $registers"
  puts $channel "insertion_min_ps [ps $low]"
  puts $channel "insertion_max_ps [ps $high]"
  puts $channel "skew_ps [ps $spread]"
  close $channel
} else {
  # Read the tile's figures at the same corner and mode
  # They were measured behind the tile constraints' driver on clk, so a slower
  # edge at a tile pin of the top lengthens the tile's insertion unseen here.
  set figures_file [expr {[info exists ::env(CHECK_TILE_FIGURES)] ? $::env(CHECK_TILE_FIGURES) : ""}]
  if {![file exists $figures_file]} { give_up tile_figures "no clock figures of sju_tile at $corner $mode ('$figures_file')" }
  set channel [open $figures_file]
  set figures {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
  }
  close $channel
  set matched [expr {[dict exists $figures level] && [dict get $figures level] eq "sju_tile"
    && [dict exists $figures corner] && [dict get $figures corner] eq $corner
    && [dict exists $figures mode] && [dict get $figures mode] eq $mode}]
  foreach key {insertion_min_ps insertion_max_ps} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} { set matched 0 }
  }
  if {!$matched} { give_up tile_figures "[file tail $figures_file] holds no sju_tile insertion at $corner $mode" }
  set tile_low [dict get $figures insertion_min_ps]
  set tile_high [dict get $figures insertion_max_ps]
  verdict tile_figures 1 "sju_tile inside its clk pin: $tile_low to $tile_high ps at $corner $mode ([file tail $figures_file])"

  # Measure the tile clock pins
  set pins {}
  set missing {}
  dict for {column positions} $tiles {
    dict for {position cell} $positions {
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
      set arrival [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : ""}]
      if {$arrival eq "" || abs($arrival) > 1e20} {
        lappend missing [get_full_name $cell]
        continue
      }
      dict set pins $column $position [expr {$arrival - $source}]
    }
  }
  if {[llength $missing]} { give_up tile_pins "[llength $missing] tile clk pins without an arrival[some $missing]" }
  set channel [open $out/tile_pins_$tag.rpt w]
  set pin_arrivals {}
  dict for {column positions} $pins {
    dict for {position arrival} $positions {
      puts $channel [format "column %d tile %d  %8.1f ps" $column $position $arrival]
      lappend pin_arrivals $arrival
    }
  }
  close $channel
  set pin_arrivals [lsort -real $pin_arrivals]
  set pin_low [lindex $pin_arrivals 0]
  set pin_high [lindex $pin_arrivals end]
  report tile_pins "[llength $pin_arrivals] tile clk pins at [ps $pin_low] to [ps $pin_high] ps, the top's own registers at [ps $low] to [ps $high] ps"

  # Judge block insertion and skew, tile registers included
  set block_low [expr {min($low, $pin_low + $tile_low)}]
  set block_high [expr {max($high, $pin_high + $tile_high)}]
  verdict block_insertion [expr {$block_high <= $block_insertion_max}] \
    "[ps $block_high] ps from clk to the latest register, at most $block_insertion_max ps"
  verdict block_skew [expr {$block_high - $block_low <= $block_skew_max}] \
    "[ps [expr {$block_high - $block_low}]] ps between the earliest ([ps $block_low]) and latest register of the block, at most $block_skew_max ps"

  # Compare the clock pins of abutted tiles
  set worst 0
  set worst_pair ""
  dict for {column positions} $pins {
    foreach position [lsort -integer [dict keys $positions]] {
      if {![dict exists $positions [expr {$position + 1}]]} continue
      set difference [expr {abs([dict get $positions [expr {$position + 1}]] - [dict get $positions $position])}]
      if {$difference >= $worst} {
        set worst $difference
        set worst_pair "column $column, tiles $position and [expr {$position + 1}]"
      }
    }
  }
  verdict adjacent_pins [expr {$worst <= $adjacent_pin_max}] \
    "[ps $worst] ps between the clk pins of abutted tiles ($worst_pair), at most $adjacent_pin_max ps"

  # Read the reference register of each clock's port budgets
  set references {}
  foreach {clock variable} {clk clk_outside ring_clk ring_outside} {
    if {![info exists ::$variable]} { give_up port_groups "[file tail $::env(CHECK_SDC)] sets no $variable" }
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0 || $at + 1 >= [llength $words]} { give_up port_groups "$variable holds no -reference_pin ('$words')" }
    set pin [lindex $words [expr {$at + 1}]]
    if {[catch {get_full_name $pin} name]} {
      set pin [get_pins -quiet $pin]
      if {[llength $pin] != 1} { give_up port_groups "the reference pin in $variable is no pin ('$words')" }
      set name [get_full_name $pin]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} { give_up port_groups "reference pin $name of $clock has no arrival" }
    dict set references $clock [list $name [expr {$arrival - [get_property [get_ports $clock] arrival_max_rise]}]]
  }

  # Find the port registers of each group
  # An input's registers are the ends of its paths, an output's the starts.
  # Tiles and registers of the other clock on these paths are counted apart,
  # and clock gates are left out.
  set scan_in {}
  set scan_out {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  set groups [list \
    responses clk {rsp_valid* rsp_data*} {} 1 \
    jobs clk {job_valid job_data*} job_ready 0 \
    fetch clk fetch_ready* {fetch_valid* fetch_data*} 1 \
    results clk out_ready* {out_valid* out_data*} 1 \
    scan clk $scan_in $scan_out 0 \
    ring ring_clk {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*} 0]
  set members {}
  set left_out {}
  foreach {group clock inputs outputs by_lane} $groups {
    foreach pattern [concat $inputs $outputs] {
      if {![llength [get_ports -quiet $pattern]]} { give_up port_groups "no port $pattern of group $group" }
    }
    set cells {}
    if {[llength $inputs]} { lappend cells {*}[get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] }
    if {[llength $outputs]} { lappend cells {*}[get_fanin -to [get_ports $outputs] -startpoints_only -only_cells] }
    set port_arrival [get_property [get_ports $clock] arrival_max_rise]
    set found {}
    set tiles_reached 0
    set other_clock 0
    set unmeasured {}
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $found $name]} continue
      if {[dict exists $tile_names $name]} {
        incr tiles_reached
        continue
      }
      if {![dict exists $clock_pins $name]} continue
      lassign [dict get $clock_pins $name] pin clocks
      if {$clock ni $clocks} {
        incr other_clock
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e20} {
        lappend unmeasured $name
        continue
      }
      dict set found $name [expr {$arrival - $port_arrival}]
    }
    if {[llength $unmeasured]} { give_up port_groups "[llength $unmeasured] port registers of $group without an arrival[some $unmeasured]" }
    if {![dict size $found]} { give_up port_groups "the ports of $group reach no register on $clock" }
    dict set members $group [list $clock $by_lane $found]
    dict set left_out $group [list $tiles_reached $other_clock]
  }

  # Sum up a set of port registers against the reference
  proc arrival_row {found reference} {
    set sorted [lsort -real -stride 2 -index 1 $found]
    set low [lindex $sorted 1]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}[dict values $found]] / [dict size $found]}]
    set furthest [lindex $sorted 0]
    if {abs($high - $reference) > abs($low - $reference)} { set furthest [lindex $sorted end-1] }
    list [dict size $found] $low $mean $high [expr {$low - $reference}] [expr {$mean - $reference}] [expr {$high - $reference}] $furthest
  }

  # List the groups, and each column and lane of the wide ones
  set channel [open $out/port_groups_$tag.rpt w]
  puts $channel "$level $corner $mode, late arrival from the clock port (ps), with offsets from the reference register"
  dict for {clock reference} $references {
    puts $channel "reference on $clock: [lindex $reference 0] at [ps [lindex $reference 1]] ps"
  }
  puts $channel ""
  set row_format "%-10s %-16s %9s %8s %8s %8s %8s %8s %8s  %s"
  puts $channel [format $row_format group part registers earliest mean latest offset offset offset "furthest from the reference"]
  puts $channel [format $row_format "" "" "" "" "" "" earliest mean latest ""]
  set ranges {}
  dict for {group entry} $members {
    lassign $entry clock by_lane found
    set reference [lindex [dict get $references $clock] 1]
    set parts [list all $found]
    if {$by_lane} {
      set split {}
      dict for {name arrival} $found {
        if {[regexp {g_column\[([0-9]+)\]\..*g_lane\[([0-9]+)\]} $name -> column lane]} {
          dict set split "column $column lane $lane" $name $arrival
        } elseif {[regexp {g_column\[([0-9]+)\]} $name -> column]} {
          dict set split "column $column" $name $arrival
        } else {
          dict set split other $name $arrival
        }
      }
      foreach part [lsort -dictionary [dict keys $split]] { lappend parts $part [dict get $split $part] }
    }
    foreach {part subset} $parts {
      lassign [arrival_row $subset $reference] count low mean high low_offset mean_offset high_offset furthest
      puts $channel [format "%-10s %-16s %9d %8.1f %8.1f %8.1f %+8.1f %+8.1f %+8.1f  %s" \
        $group $part $count $low $mean $high $low_offset $mean_offset $high_offset $furthest]
      if {$part eq "all"} { dict set ranges $group [list $low_offset $high_offset $furthest $clock] }
    }
  }
  puts $channel ""
  dict for {group counts} $left_out {
    lassign $counts tiles_reached other_clock
    if {$tiles_reached || $other_clock} {
      puts $channel "$group: $tiles_reached tiles and $other_clock registers on other clocks on its paths, left out"
    }
  }
  close $channel

  # Judge every group against the window
  set outside {}
  set furthest_offset 0
  set furthest_text ""
  set summary {}
  dict for {group range} $ranges {
    lassign $range low_offset high_offset furthest clock
    lappend summary [format "%s %+.1f to %+.1f" $group $low_offset $high_offset]
    set far [expr {max(-$low_offset, $high_offset)}]
    if {$far > $port_group_window_ps} { lappend outside [format "%s (%+.1f to %+.1f ps)" $group $low_offset $high_offset] }
    if {$far >= $furthest_offset} {
      set furthest_offset $far
      set furthest_text "$group, $furthest"
    }
  }
  report port_groups "[join $summary {, }] ps from the reference of their clock (port_groups_$tag.rpt)"
  if {[llength $outside]} {
    verdict port_groups 0 "[join $outside {, }] outside $port_group_window_ps ps of the reference, furthest [ps $furthest_offset] ps ($furthest_text)"
  } else {
    verdict port_groups 1 "[dict size $ranges] groups, furthest [ps $furthest_offset] ps from the reference ($furthest_text), at most $port_group_window_ps ps"
  }

  set channel [open $out/clocks_$tag.txt w]
  puts $channel "level $level"
  puts $channel "corner $corner"
  puts $channel "mode $mode"
  puts $channel "database [file normalize $::env(CHECK_DB)]"
  puts $channel "parasitics $parasitics"
  puts $channel "registers $registers"
  puts $channel "tile_pin_min_ps [ps $pin_low]"
  puts $channel "tile_pin_max_ps [ps $pin_high]"
  puts $channel "block_insertion_min_ps [ps $block_low]"
  puts $channel "block_insertion_max_ps [ps $block_high]"
  puts $channel "block_skew_ps [ps [expr {$block_high - $block_low}]]"
  puts $channel "adjacent_pin_max_ps [ps $worst]"
  dict for {group range} $ranges {
    puts $channel "port_group_${group}_offset_min_ps [ps [lindex $range 0]]"
    puts $channel "port_group_${group}_offset_max_ps [ps [lindex $range 1]]"
  }
  close $channel
}

if {[llength $failures]} {
  puts "check-clocks: FAIL [join $failures {, }]"
  exit 1
}
puts "check-clocks: PASS"
