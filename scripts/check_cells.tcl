# Threshold voltage mix and utilization check

set level $::env(CHECK_LEVEL)
set out $::env(CHECK_OUT)
set failures {}
file mkdir $out
file delete $out/cells.txt

proc verdict {item ok text} {
  global failures
  if {$ok} {
    puts "check-cells: pass  $item: $text"
  } else {
    puts "check-cells: FAIL  $item: $text"
    lappend failures $item
  }
}

proc report {item text} { puts "check-cells: info  $item: $text" }

proc give_up {item text} {
  puts "check-cells: FAIL  $item: $text"
  puts "check-cells: FAIL $item"
  exit 1
}

# Read the limits, then those of a test case
source [file dirname [file normalize [info script]]]/check_limits.tcl
if {[info exists ::env(CHECK_LIMITS)]} { source $::env(CHECK_LIMITS) }

if {![file exists $::env(CHECK_DB)]} { give_up inputs "no file $::env(CHECK_DB)" }
read_db $::env(CHECK_DB)

# Test cases change the design here
if {[info exists ::env(CHECK_HOOK)]} { source $::env(CHECK_HOOK) }

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count the cells by threshold voltage
# Fill, decap and tap cells carry no logic and are left out of the mix and of
# the utilization alike. Tie cells are counted. Hardened blocks are counted
# at their own level.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set flavours {SL SLVT L LVT R RVT}
set counts {SLVT 0 LVT 0 RVT 0}
set areas {SLVT 0.0 LVT 0.0 RVT 0.0}
set left_out 0
set blocks 0
set block_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr blocks
    set block_area [expr {$block_area + $area}]
    continue
  }
  if {[$master getType] in $physical} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    lappend unknown [$master getName]
    continue
  }
  set flavour [dict get $flavours $suffix]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
set tiles [expr {$blocks ? ", $blocks hardened blocks counted at their own level" : ""}]
puts "check-cells: $level, [file tail $::env(CHECK_DB)], $cells cells ($left_out fill, decap and tap cells left out$tiles)"
if {!$cells} { give_up cells "no cell to count" }
set masters [lsort -unique $unknown]
verdict names [expr {![llength $unknown]}] \
  "[llength $unknown] cells whose master names no threshold voltage[expr {[llength $masters] ? " ([join [lrange $masters 0 4] {, }])" : ""}]"

set shares {}
foreach flavour {RVT LVT SLVT} {
  lappend shares [format "%s %d (%.1f%% of cells, %.1f%% of area)" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}] [expr {100.0 * [dict get $areas $flavour] / $cell_area}]]
}
report vt_mix [join $shares ", "]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
verdict slvt_share [expr {$slvt_share <= $slvt_share_max}] [format "%.1f%% of cells are SLVT, at most %s%%" $slvt_share $slvt_share_max]

# Report the utilization of the core less hardened blocks
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $block_area}]
if {$free_area <= 0} { give_up utilization "no free core area" }
set utilization [expr {100.0 * $cell_area / $free_area}]
report utilization [format "%.1f%%, %.1f um2 of cells in %.1f um2 of free core" $utilization $cell_area $free_area]

# Count the hold cells
# Every hold repair of the flow names its buffers hold<N>.
set hold_count 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr hold_masters [regsub {_ASAP7_75t_.*$} [$master getName] {}]
}
set mix [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] { format "%s %d" $name $count }]
set hold_text [format "%d hold cells, %.1f um2 (%s)" $hold_count $hold_area [join [lrange $mix 0 5] {, }]]
set name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : $level}]
if {[info exists hold_cells_max($name)]} {
  verdict hold_cells [expr {$hold_count <= $hold_cells_max($name)}] "$hold_text, at most $hold_cells_max($name)"
} else {
  report hold_cells $hold_text
}

# Report what fills the strip under the columns
# The strip is the core below each column's lowest tile, as the floorplan
# check takes it, and its fill counts every cell but fill and blocks.
set strip_pct ""
if {$blocks} {
  set bottoms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      dict set bottoms $x [expr {[dict exists $bottoms $x] ? min($y, [dict get $bottoms $x]) : $y}]
    }
  }
  set edges [lsort -integer [dict keys $bottoms]]
  set core [$block getCoreArea]
  set quarter [expr {[$core dx] / double($dbu) / 4}]
  set strip_area 0.0
  foreach edge $edges {
    set strip_area [expr {$strip_area + $quarter * ([dict get $bottoms $edge] - [$core yMin]) / double($dbu)}]
  }
  set kinds {hold 0.0 clock 0.0 register 0.0 tap 0.0 decap 0.0 logic 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    set bottom [dict get $bottoms [lindex $edges 0]]
    foreach edge $edges { if {$x >= $edge - 5000} { set bottom [dict get $bottoms $edge] } }
    if {$y >= $bottom} continue
    set name [$inst getName]
    set cell [$master getName]
    if {[string match hold* $name]} {
      set kind hold
    } elseif {[string match ICG* $cell] || [string match clkbuf* $name] || [string match tile_clock* $name] || [string match clkload* $name]} {
      set kind clock
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {[string match DECAP* $cell]} {
      set kind decap
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      set kind logic
    }
    dict set kinds $kind [expr {[dict get $kinds $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set strip_cells [tcl::mathop::+ {*}[dict values $kinds]]
  set strip_pct [format %.1f [expr {100.0 * $strip_cells / $strip_area}]]
  set parts [lmap {kind area} [lsort -stride 2 -index 1 -real -decreasing $kinds] {
    format "%s %.1f%%" $kind [expr {100.0 * $area / $strip_area}]
  }]
  report strip [format "%s%% of %.1f um2 filled: %s" $strip_pct $strip_area [join $parts {, }]]
}

# Keep the figures
set channel [open $out/cells.txt w]
puts $channel "level $level"
puts $channel "database [file normalize $::env(CHECK_DB)]"
puts $channel "cells $cells"
foreach flavour {RVT LVT SLVT} { puts $channel "[string tolower $flavour]_cells [dict get $counts $flavour]" }
puts $channel [format "slvt_share_pct %.1f" $slvt_share]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "utilization_pct %.1f" $utilization]
puts $channel "hold_cells $hold_count"
puts $channel [format "hold_cell_area_um2 %.1f" $hold_area]
if {$strip_pct ne ""} { puts $channel "strip_fill_pct $strip_pct" }
close $channel

if {[llength $failures]} {
  puts "check-cells: FAIL [join $failures {, }]"
  exit 1
}
puts "check-cells: PASS"
