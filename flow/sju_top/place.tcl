# Join unit placement

read_db $::env(FLOORPLAN_DB)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/sju_top/settings.tcl
source $::env(FLOW_DIR)/scan.tcl
set out $::env(STAGE_DIR)
set stage place

read_sdc $::env(SDC)
if {[info exists ::env(STAGE_HOOK)]} { source $::env(STAGE_HOOK) }
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# First placement, for the scan order
global_placement -timing_driven -density $place_density

# Ties of the top tiles' north inputs, one beside each pin in the column top
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master -> level]} {
    dict set ties $master [expr {$level eq "LO" ? "L" : "H"}]
  }
}
dict for {master pin} $ties { repair_tie_fanout $master/$pin }

# Proc for the clock that reaches a flop, traced back through gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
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

# Scan chains by location
# The core clock's flops go to the column whose x range holds them, four
# chains a column split by x, and each chain runs from its scan-in pin to the
# bottom tile's scan-in pin. The ring clock's flops form chain 16 alone.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_column\[([0-9]+)\]\.g_tile\[0\]} [plain_name $inst] -> column]} {
    dict set tiles $column $inst
  }
}
set borders {}
foreach column {1 2 3} {
  set left [lindex [[dict get $tiles [expr {$column - 1}]] getLocation] 0]
  set right [lindex [[dict get $tiles $column] getLocation] 0]
  set width [[[dict get $tiles 0] getMaster] getWidth]
  lappend borders [expr {($left + $width + $right) / 2}]
}
set columns {0 {} 1 {} 2 {} 3 {}}
set ring_flops {}
foreach inst [scan_flops] {
  set clock [clock_source $inst]
  if {$clock eq "ring_clk"} {
    lappend ring_flops $inst
  } elseif {$clock eq "clk"} {
    set x [lindex [$inst getLocation] 0]
    set column 0
    foreach border $borders { if {$x > $border} { incr column } }
    dict lappend columns $column $inst
  } else {
    error "scan: flop [$inst getName] has no known clock"
  }
}
dict for {column flops} $columns {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set per_chain [expr {int(ceil([llength $by_x] / double($clk_chains_per_column)))}]
  for {set chain 0} {$chain < $clk_chains_per_column} {incr chain} {
    set part [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set part [keep_off_end [serpentine $part 2.16] $scan_last_avoid]
    set index [expr {4 * $column + $chain}]
    set tile [dict get $tiles $column]
    stitch_chain scan$index [[$block findBTerm "scan_in\[$index\]"] getNet] $part pin [$tile findITerm "s_scan_in\[$chain\]"]
  }
}
set ring_flops [keep_off_end [serpentine $ring_flops 2.16] $scan_last_avoid]
stitch_chain scan16 [[$block findBTerm "scan_in\[16\]"] getNet] $ring_flops port [$block findBTerm "scan_out\[16\]"]

# Connect the supplies of the chains' port buffers
global_connect

# Timing-driven placement with the chains in
global_placement -incremental -timing_driven -density $place_density

# Repairs
# The scan enable is held by case analysis, so its net is only buffered when
# repair is told to take such nets too.
estimate_parasitics -placement
set_max_fanout $scan_enable_fanout [current_design]
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/report.tcl

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
