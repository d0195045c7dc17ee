# Reports after the clock tree
# Needs: stage, out, and both corners loaded

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

# Worst path at one corner
# The timer returns one path for each path group, the reset bounds first, so
# the worst of them is taken.
proc corner_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
}

set setup_slow [corner_slack slow max]
set hold_fast [corner_slack fast min]
set hold_slow [corner_slack slow min]
set tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -corner slow -group_path_count 20 -format full -fields {slew capacitance fanout} -digits 1 > $out/${stage}_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full -digits 1 > $out/${stage}_hold.rpt

# Tree insertion and skew at SS
# Insertion counts from the clock port to the register clock pins, on the
# rising edge.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < 1e20} { lappend arrivals $arrival }
}
set arrivals [lsort -real $arrivals]
report_clock_latency -corner slow > $out/${stage}_latency.rpt
report_clock_skew -corner slow > $out/${stage}_skew.rpt
report_clock_skew -hold -corner fast >> $out/${stage}_skew.rpt

# Area
set cell_area 0.0
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set channel [open $out/${stage}_summary.rpt w]
puts $channel "stage $stage"
puts $channel [format "setup_slack_slow_ps %.1f" $setup_slow]
puts $channel [format "setup_tns_ps %.1f" $tns]
puts $channel [format "hold_slack_fast_ps %.1f" $hold_fast]
puts $channel [format "hold_slack_slow_ps %.1f" $hold_slow]
puts $channel [format "hold_tns_ps %.1f" $hold_tns]
if {[llength $arrivals]} {
  puts $channel [format "insertion_min_ps %.1f" [lindex $arrivals 0]]
  puts $channel [format "insertion_max_ps %.1f" [lindex $arrivals end]]
  puts $channel [format "arrival_spread_ps %.1f" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
puts $channel "cells $cells"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
close $channel
puts "report: [read [open $out/${stage}_summary.rpt]]"
