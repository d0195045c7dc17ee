# Floorplan and scan check of a placed level
# Reads CHECK_LEVEL (sju_tile, sju_top or a derivative's level such as
# sju16_top) and CHECK_DEF, holds the layout to the flow's settings, prints
# each check and exits 1 on any miss.

set level_name $::env(CHECK_LEVEL)
set level $level_name
set platform $::env(PLATFORM_DIR)
set flow [file dirname [file dirname [file normalize [info script]]]]/flow
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) $flow }

# Map a derivative's level onto the released scripts with its own settings on top
if {[regexp {^(sju[0-9]+)_(tile|top)$} $level -> derivative kind]} {
  set ::env(FLOW_DERIVATIVE) $derivative
  set level sju_$kind
}
source $flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set misses 0
set checks 0

proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
proc plain {name} { string map {\\ {}} $name }

# Proc for one check and its outcome
proc check {name passed detail} {
  global misses checks
  incr checks
  if {$passed} {
    puts "check: pass  $name: $detail"
  } else {
    puts "check: MISS  $name: $detail"
    incr misses
  }
}

# Proc for a pin's layer and centre
proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      return [list [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
  return {}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
puts [format "check: %s, die %.3f x %.3f um" $level_name $die_width $die_height]

# Utilization
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isFiller] || [$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# At the top the logic belongs in the strip under the columns, so the strip's
# own utilization is held to the target.
set held_area [expr {$core_area - $macro_area}]
set held_cells $cell_area
set where "free core"
if {$level eq "sju_top"} {
  set bottoms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      dict set bottoms [expr {$x}] [expr {[dict exists $bottoms $x] ? min($y, [dict get $bottoms $x]) : $y}]
    }
  }
  set strip_area 0.0
  set strip_cells 0.0
  set edges [lsort -integer [dict keys $bottoms]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    set bottom [dict get $bottoms [lindex $edges 0]]
    foreach edge $edges { if {$x >= $edge - 5000} { set bottom [dict get $bottoms $edge] } }
    if {$y < $bottom} { set strip_cells [expr {$strip_cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] }
  }
  set width [expr {[$core dx] / double($dbu)}]
  set quarter [expr {$width / 4}]
  foreach edge $edges {
    set strip_area [expr {$strip_area + $quarter * ([dict get $bottoms $edge] - [$core yMin]) / double($dbu)}]
  }
  set held_area $strip_area
  set held_cells $strip_cells
  set where "strip under the columns"
  puts [format "check: %.1f%% of the free core in all" $utilization]
}
set held [expr {100.0 * $held_cells / $held_area}]
check utilization [expr {$held >= 100 * $check_utilization_low && $held <= 100 * $check_utilization_high}] \
  [format "%.1f%% of the %s, target %.0f%% to %.0f%%" $held $where [expr {100 * $check_utilization_low}] [expr {100 * $check_utilization_high}]]

# Routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_shape $bterm] layer
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
  }
}
check routing_layers [expr {![llength $high_pins] && $high_wires == 0}] \
  "signal pins and wires up to $max_routing_layer; [llength $high_pins] pins and $high_wires wire segments above it"

# Scan chains
# A chain is traced from its scan-in net through SI and QN of each flop, and
# through the buffers and inverters that repair put on it, to the net of its
# end.
proc next_on_chain {net end} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set further {}
    foreach net $frontier {
      if {$net eq $end} { return end }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend further $output }
        }
      }
    }
    set frontier $further
  }
  return lost
}

proc trace_chain {net end} {
  set flops {}
  while {1} {
    set step [next_on_chain $net $end]
    if {$step eq "end"} { return [list $flops 1] }
    if {$step eq "lost"} { return [list $flops 0] }
    set inst [lindex $step 1]
    if {$inst in $flops} { return [list $flops 0] }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return [list $flops 0] }
  }
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set net "NULL"
    foreach name {CLK A} {
      set input [$driver findITerm $name]
      if {$input ne "NULL"} { set net [$input getNet]; break }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set chain_count 0

if {$level eq "sju_tile"} {
  # Abutment pins
  set unmatched {}
  set wrong_side {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
    lassign [pin_shape $bterm] layer x y
    set edge [expr {$y < $die_height / 2 ? "s" : "n"}]
    if {[string index $name 0] ne $edge || ($edge eq "s" && $y > $pin_length) || ($edge eq "n" && $y < $die_height - $pin_length)} {
      lappend wrong_side $name
    }
    if {$edge ne "s"} continue
    set partner [string map {s_scan_in n_scan_out s_scan_ret_out n_scan_ret_in} $name]
    if {$partner eq $name} { set partner n_[string range $name 2 end] }
    set other [$block findBTerm $partner]
    if {$other eq "NULL"} { lappend unmatched "$name (no $partner)"; continue }
    lassign [pin_shape $other] other_layer other_x
    if {$other_layer ne $layer || abs($other_x - $x) > 0.0005} { lappend unmatched "$name $layer $x / $partner $other_layer $other_x" }
  }
  check pin_sides [expr {![llength $wrong_side]}] "s_ pins on the south edge, n_ pins on the north edge; misplaced: [lrange $wrong_side 0 5]"
  check abutment [expr {![llength $unmatched]}] "every south pin at the x and layer of its north partner; [llength $unmatched] apart: [lrange $unmatched 0 3]"

  # Pin layers by bus
  set layer_misses {}
  foreach {pattern layer} {*chunk* M5 *job* M5 *credit* M5 *fetch_hold* M5 *tile_id* M5 *_reset M5 *result* M3 *refill* M3 *scan* M3 *test_mode* M3} {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      if {[lindex [pin_shape $bterm] 0] ne $layer} { lappend layer_misses [$bterm getName] }
    }
  }
  lassign [pin_shape [$block findBTerm clk]] clock_layer clock_x clock_y
  check pin_layers [expr {![llength $layer_misses] && $clock_layer eq $clock_pin_layer}] \
    "column buses, job, credits, fetch hold, position and reset on M5, result, refill and test on M3, clk on $clock_layer at [format {%.2f %.2f} $clock_x $clock_y]; off: [lrange $layer_misses 0 5]"

  # Outline steps
  set width_steps [expr {$die_width / 0.432}]
  check outline [expr {abs($width_steps - round($width_steps)) < 1e-6 && abs($die_width - $tile_width) < 1e-6}] \
    [format "width %.3f um = %d steps of 0.432 um" $die_width [expr {round($width_steps)}]]

  # Chains south to north
  set order_misses {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set source [[$block findBTerm "s_scan_in\[$chain\]"] getNet]
    set end [[$block findBTerm "n_scan_out\[$chain\]"] getNet]
    lassign [trace_chain $source $end] flops ended
    incr chain_count
    incr chained [llength $flops]
    if {!$ended} { lappend order_misses "chain $chain does not end at n_scan_out\[$chain\]" }
    set drops 0
    set previous -1e9
    foreach inst $flops {
      set y [um [lindex [$inst getLocation] 1]]
      if {$y < $previous - 5.0} { incr drops }
      set previous $y
    }
    set first [um [lindex [[lindex $flops 0] getLocation] 1]]
    set last [um [lindex [[lindex $flops end] getLocation] 1]]
    if {$first > 0.25 * $die_height || $last < 0.75 * $die_height || $drops > 0.01 * [llength $flops]} {
      lappend order_misses [format "chain %d from y %.1f to %.1f with %d steps south" $chain $first $last $drops]
    }
    puts [format "check: chain %d: %d flops, y %.1f to %.1f um, %d steps south" $chain [llength $flops] $first $last $drops]
  }
  check scan_chains [expr {$chain_count == $scan_chains && $chained == $scan_flops}] \
    "$chain_count chains hold $chained of $scan_flops scan flops"
  check scan_order [expr {![llength $order_misses]}] "each chain runs from s_scan_in to n_scan_out, south to north; [join $order_misses {; }]"
} else {
  # Tiles abutted in columns
  set tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {g_column\[([0-9]+)\]\.g_tile\[([0-9]+)\]} [plain [$inst getName]] -> column position
    dict set tiles $column $position $inst
  }
  set tile_master [[dict get $tiles 0 0] getMaster]
  set tile_height [um [$tile_master getHeight]]
  set tile_width [um [$tile_master getWidth]]
  set abut_misses {}
  set column_left {}
  dict for {column positions} $tiles {
    set base [dict get $positions 0]
    lassign [$base getLocation] x0 y0
    dict set column_left $column [um $x0]
    dict for {position inst} $positions {
      lassign [$inst getLocation] x y
      if {$x != $x0 || abs([um $y] - [um $y0] - $position * $tile_height) > 0.0005 || [$inst getOrient] ne "R0"} {
        lappend abut_misses "[plain [$inst getName]]"
      }
    }
  }
  set tiles_per_column [dict size [dict get $tiles 0]]
  check columns [expr {![llength $abut_misses] && [dict size $tiles] == 4}] \
    [format "4 columns of %d abutted tiles, left edges at %s um; off: %s" $tiles_per_column \
      [join [lmap c {0 1 2 3} {format %.1f [dict get $column_left $c]}] ", "] [lrange $abut_misses 0 3]]
  set planned {5 109 213 317}
  set near 1
  foreach column {0 1 2 3} {
    if {abs([dict get $column_left $column] - [lindex $planned $column] - $column * ($tile_width - 94.0)) > 2.0} { set near 0 }
  }
  set y3 [um [lindex [[dict get $tiles 3 0] getLocation] 1]]
  set y0 [um [lindex [[dict get $tiles 0 0] getLocation] 1]]
  set level_columns 1
  foreach column {1 2} {
    if {[um [lindex [[dict get $tiles $column 0] getLocation] 1]] != $y0} { set level_columns 0 }
  }
  check column_places [expr {$near && $level_columns && abs($y0 - $y3 - $column3_drop) < 0.01}] \
    [format "columns near x = 5, 109, 213, 317 um (for 94 um tiles); strip %.2f um under columns 0 to 2, %.2f um under column 3" $y0 $y3]

  # Keep-out
  set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
  lassign $keepout kx0 ky0 kx1 ky1
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $kx0 + 0.001 && [um [$box yMax]] > $ky0 + 0.001} { lappend inside [plain [$inst getName]] }
  }
  set low_supply 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= 8} continue
        if {[um [$box xMax]] > $kx0 + 0.001 && [um [$box yMax]] > $ky0 + 0.001} { incr low_supply }
      }
    }
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $kx0 + 0.001 && [um [$box yMin]] <= $ky0 + 0.001 && [um [$box xMax]] >= $kx1 - 0.001 && [um [$box yMax]] >= $ky1 - 0.001} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $kx0 + 0.001 && [um [$box yMin]] <= $ky0 + 0.001 && ![$blockage isSoft]} { set blocked 1 }
  }
  set uncovered [lmap layer $keepout_layers { expr {$layer in $covered ? [continue] : $layer} }]
  check keepout [expr {![llength $inside] && $low_supply == 0 && ![llength $uncovered] && $blocked}] \
    [format "%.1f x %.1f um at the northeast corner: %d cells, %d supply shapes below M8, blocked for placement %s and for routing on %s; unblocked: %s" \
      $keepout_width $keepout_height [llength $inside] $low_supply [expr {$blocked ? "yes" : "no"}] [lsort -unique $covered] $uncovered]

  # Mesh against the column edges
  # An M8 strap along the outer edge of a column's tile grid takes both the
  # strip's clipped stacks and the tiles' feed vias, and their V7 cuts then
  # break the cut spacing (80 faults on the derivative's first route). Each
  # edge that runs along the straps must keep 0.5 um clear of every strap.
  # Edges that the straps cross at right angles are not judged.
  set mesh_edge_clearance 0.5
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        lappend straps [list [$net getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }

  # Collect each column's grid outline
  set grids {}
  dict for {column positions} $tiles {
    set boxes [lmap inst [dict values $positions] {$inst getBBox}]
    dict set grids $column [list \
      [um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
      [um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
  }

  # Measure each edge against the straps that run along it
  set near_pairs {}
  set closest {}
  set judged 0
  dict for {column grid} $grids {
    lassign $grid left bottom right top
    set column_report {}
    foreach {edge axis position} [list bottom y $bottom top y $top left x $left right x $right] {
      set nearest {}
      foreach strap $straps {
        lassign $strap net x0 y0 x1 y1
        if {$axis eq "y"} {
          if {$x1 - $x0 < $y1 - $y0 || $x1 <= $left || $x0 >= $right} continue
          set low $y0
          set high $y1
        } else {
          if {$y1 - $y0 < $x1 - $x0 || $y1 <= $bottom || $y0 >= $top} continue
          set low $x0
          set high $x1
        }
        set distance [expr {max(0.0, $low - $position, $position - $high)}]
        set pair [list $column $edge $axis $position $net $low $high $distance]
        if {$distance < $mesh_edge_clearance && $pair ni $near_pairs} { lappend near_pairs $pair }
        if {![llength $nearest] || $distance < [lindex $nearest end]} { set nearest $pair }
      }
      if {![llength $nearest]} continue
      incr judged
      lassign $nearest - - - - net low high distance
      lappend column_report [format "%s %s = %.2f um, %.2f um from %s (%.2f to %.2f)" $edge $axis $position $distance $net $low $high]
      if {![llength $closest] || $distance < [lindex $closest end]} { set closest $nearest }
    }
    puts "check: column $column edges: [join $column_report {; }]"
  }
  set closest_text "no strap runs along a column edge"
  if {[llength $closest]} {
    lassign $closest column edge axis position net low high distance
    set closest_text [format "closest column %s %s edge at %s = %.2f um, %.2f um from %s" $column $edge $axis $position $distance $net]
  }
  set near_text [lmap pair [lrange $near_pairs 0 5] {
    lassign $pair column edge axis position net low high distance
    format "column %s %s %.2f um from %s" $column $edge $distance $net
  }]
  set mesh_detail [format "%d column edges against %d M8 straps, %d pairs within %.1f um; %s; near: %s" \
    $judged [llength $straps] [llength $near_pairs] $mesh_edge_clearance $closest_text [join $near_text ", "]]

  # Judge the derivative's mesh only
  # The released mesh was frozen with release 1.1 and leaves VSS straps 0.22
  # and 0.48 um outside columns 0 to 2, which its DRC passed, so its distances
  # are reported and not judged.
  if {[info exists ::env(FLOW_DERIVATIVE)]} {
    check mesh_edges [expr {[llength $straps] && $judged && ![llength $near_pairs]}] $mesh_detail
  } else {
    puts "check: not judged  mesh_edges (released mesh): $mesh_detail"
  }

  # Pins by interface and edge
  set pin_misses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_shape $bterm] layer x y
    set index -1
    regexp {\[([0-9]+)\]} $name -> index
    if {[regexp {^(rsp_valid|fetch_valid|fetch_ready|out_valid|out_ready)} $name]} {
      set column [expr {$index / 2}]
    } elseif {[string match rsp_data* $name]} {
      set column [expr {$index / 404}]
    } elseif {[string match fetch_data* $name]} {
      set column [expr {$index / 96}]
    } elseif {[string match out_data* $name]} {
      set column [expr {$index / 418}]
    } elseif {[regexp {^scan_(in|out)\[} $name] && $index < 16} {
      set column [expr {$index / 4}]
    } else {
      set column ""
    }
    if {$column ne ""} {
      set left [dict get $column_left $column]
      set layer_ok [expr {[string match rsp* $name] || [string match scan* $name] ? $layer eq "M5" : $layer eq "M7"}]
      if {$y > $pin_length || $x < $left || $x > $left + $tile_width || !$layer_ok} { lappend pin_misses "$name $layer [format {%.1f %.1f} $x $y]" }
    } elseif {[regexp {^(ring_|scan_in\[16|scan_out\[16)} $name]} {
      if {$x > $pin_length || $y < [lindex $ring_span 0] || $y > [lindex $ring_span 1] || $layer ne $ring_layer} { lappend pin_misses "$name $layer [format {%.1f %.1f} $x $y]" }
    } else {
      set centre_left [expr {[dict get $column_left 1] + $tile_width}]
      set centre_right [dict get $column_left 2]
      if {$y > $pin_length || $x < $centre_left || $x > $centre_right || $layer ne $centre_layer} { lappend pin_misses "$name $layer [format {%.1f %.1f} $x $y]" }
    }
  }
  lassign [pin_shape [$block findBTerm clk]] clock_layer clock_x
  check pin_sides [expr {![llength $pin_misses] && abs($clock_x - $die_width / 2) < 1.0}] \
    [format "column lanes and chains south under their column (responses and chains on M5, outputs and fetches on M7), job port and clk in the channel between columns 1 and 2 (clk at x = %.2f), ring pins west on %s; off: %s" $clock_x $ring_layer [lrange $pin_misses 0 4]]

  # Chains: four a column in front of the bottom tile, chain 16 on ring_clk
  set order_misses {}
  for {set index 0} {$index < 17} {incr index} {
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$index < 16} {
      set column [expr {$index / 4}]
      set chain [expr {$index % 4}]
      set end [[[dict get $tiles $column 0] findITerm "s_scan_in\[$chain\]"] getNet]
    } else {
      set end [[$block findBTerm "scan_out\[16\]"] getNet]
    }
    lassign [trace_chain $source $end] flops ended
    incr chain_count
    incr chained [llength $flops]
    set clock [expr {$index < 16 ? "clk" : "ring_clk"}]
    set foreign 0
    foreach inst $flops { if {[clock_source $inst] ne $clock} { incr foreign } }
    if {!$ended || $foreign} {
      lappend order_misses "chain $index ($foreign flops off $clock)"
    }
    puts "check: chain $index: [llength $flops] flops of the top on $clock"
  }
  check scan_chains [expr {$chain_count == 17 && $chained == $scan_flops}] "$chain_count chains hold $chained of $scan_flops scan flops of the top"
  check scan_order [expr {![llength $order_misses]}] "chains 0 to 15 end at the bottom tile of their column, chain 16 at scan_out\[16\], each on one clock; [join $order_misses {; }]"
}

puts "check: $checks checks, $misses missed"
exit [expr {$misses ? 1 : 0}]
