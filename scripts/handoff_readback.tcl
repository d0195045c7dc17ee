# Hand-off set read-back

# This session runs in OpenSTA, the timer of sign-off, and not in the layout
# timer. On the same set the layout timer took the budgets' reference register
# early for setup (347.7 ps) and late for hold, with 18.7 ps of reconvergence
# credit, where OpenSTA takes it late for setup (407.0 ps) and early for hold.
# Every port item then lay 30 to 48 ps off sign-off's (output_setup/func/SS
# +57.84 against +102.78 ps, output_hold/func/SS +56.25 against +104.21 ps).
set handoff $::env(READBACK_SET)
set tile $::env(READBACK_TILE)
set top $::env(READBACK_TOP)
set view_corner $::env(READBACK_CORNER)
set view_mode $::env(SIGNOFF_MODE)
if {$view_corner ni {ss ff} || $view_mode ni {func shift}} {
  error "handoff-readback: unknown corner $view_corner or mode $view_mode"
}
set label $view_mode/[string toupper $view_corner]
puts "handoff-readback: $label session on $handoff"

# Read the kit at this corner, then the tile's view of the same corner
# The clock gates come from a copy of the kit's SEQ files that times a gate
# held open by scan_en, as sign-off does (scripts/open_clock_gate_liberty.py).
foreach lib $::env(READBACK_LIB_FILES) {
  read_liberty $lib
}
read_liberty $handoff/${tile}_$view_corner.lib

# Link the block with the tiles as macros
read_verilog $handoff/$top.v
link_design $top
set tiles [get_cells -filter "ref_name == $tile" *]
if {[llength $tiles] != $::env(READBACK_TILE_COUNT)} {
  error "handoff-readback: [llength $tiles] $tile instances, expected $::env(READBACK_TILE_COUNT)"
}

# Only physical cells may stay without a timing model
set empty {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr empty $master
  }
}
if {[dict size $empty]} {
  error "handoff-readback: cells without a timing model: $empty"
}

# Read the wires ahead of the constraints
# The SDC takes the budgets' reference register from the clock arrivals as it
# is read, and its table holds the registers of the corner in SDC_CORNER.
read_spef $handoff/$top.spef
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $handoff/$top.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Find the worst path end of each kind
# Ends at the block's ports are kept apart from the others, as sign-off
# reports them.
proc worst_ends {side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set kind [expr {[[$end pin] is_top_level_port] ? "port" : "internal"}]
    set slack [$end slack]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  return $worst
}

# Write the worst slack of each item in ps
set channel [open $::env(READBACK_OUT) w]
foreach {side check} {max setup min hold} {
  set worst [worst_ends $side]
  foreach {kind prefix} {internal "" port output_} {
    set item $prefix$check/$label
    if {![dict exists $worst $kind]} {
      puts "handoff-readback: $item has no timed path"
      continue
    }
    lassign [dict get $worst $kind] slack from to
    set slack [format %.3f [expr {$slack * 1e12}]]
    puts $channel [join [list $item $slack $from $to] \t]
    puts "handoff-readback: $item $slack ps, $from to $to"
  }
}
close $channel
puts "handoff-readback: worst setup [sta::worst_slack -max] ps, worst hold [sta::worst_slack -min] ps"
