# Tile clock pins at SS, and the worst slacks
# Needs: stage, out, tile_pin_spread_limit

set tile_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sju_tile"] -filter "name == clk"] {
  set arrival [get_property $pin arrival_max_rise]
  regexp {g_column\[([0-9]+)\]\.g_tile\[([0-9]+)\]} [get_full_name $pin] -> column position
  dict set tile_arrivals $column $position $arrival
}
set channel [open $out/${stage}_tile_clocks.rpt w]
set worst_step 0.0
dict for {column positions} $tile_arrivals {
  set previous ""
  foreach position [lsort -integer [dict keys $positions]] {
    set arrival [dict get $positions $position]
    set step ""
    if {$previous ne ""} {
      set step [expr {abs($arrival - $previous)}]
      set worst_step [expr {max($worst_step, $step)}]
    }
    puts $channel [format "column %d tile %d arrival_ps %.1f step_ps %s" $column $position $arrival \
      [expr {$step eq "" ? "-" : [format %.1f $step]}]]
    set previous $arrival
  }
}
puts $channel [format "worst_adjacent_step_ps %.1f limit %.1f" $worst_step $tile_pin_spread_limit]

# Worst slack over every path group
# The stage summary gives the first group's worst path, which at the top may
# be a crossing between the clocks.
foreach {name corner delay} {setup_slack_slow_ps slow max hold_slack_fast_ps fast min} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
  puts $channel [format "%s %.1f" $name [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]]]
}
close $channel
puts "tile clocks: [read [open $out/${stage}_tile_clocks.rpt]]"
