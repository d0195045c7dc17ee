# Stage reports
# Needs: stage (name), out (folder), report_paths (dict of name to report_checks words)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

# Slack
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format full -fields {slew capacitance fanout} -digits 1 > $out/${stage}_paths.rpt

# Worst endpoint of each unit
# A unit is the first level of an endpoint's hierarchical name; ports form
# their own unit.
set worst {}
set macro_inputs {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro == 1"] -filter "direction == input"] {
  if {![get_property $pin is_clock]} { lappend macro_inputs $pin }
}
foreach pin [concat [all_registers -data_pins] $macro_inputs] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  set name [get_full_name $pin]
  set unit [lindex [split $name .] 0]
  if {[string first . $name] < 0} { set unit (top) }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  if {![dict exists $worst (ports)] || $slack < [lindex [dict get $worst (ports)] 0]} {
    dict set worst (ports) [list $slack [get_full_name $port]]
  }
}
set units [lsort -real -index 1 [lmap {unit entry} $worst { list $unit [lindex $entry 0] [lindex $entry 1] }]]
set channel [open $out/${stage}_units.rpt w]
puts $channel [format "%-28s %10s  %s" unit slack_ps endpoint]
foreach entry $units {
  lassign $entry unit slack endpoint
  puts $channel [format "%-28s %10.1f  %s" $unit $slack $endpoint]
}
close $channel
file delete $out/${stage}_unit_paths.rpt
foreach entry [lrange $units 0 11] {
  lassign $entry unit slack endpoint
  set target [get_pins -quiet $endpoint]
  if {![llength $target]} { set target [get_ports $endpoint] }
  report_checks -path_delay max -to $target -format full -digits 1 >> $out/${stage}_unit_paths.rpt
}

# Named paths
# Each entry gives report options, each with the query that finds its objects.
proc path_options {words} {
  set options {}
  foreach {option query} $words { lappend options $option [uplevel #0 $query] }
  return $options
}
set channel [open $out/${stage}_named.rpt w]
set found {}
dict for {name words} $report_paths {
  if {[catch {find_timing_paths -path_delay max {*}[path_options $words] -group_path_count 1} paths] || ![llength $paths]} {
    puts $channel [format "%-28s %10s" $name "no path"]
    continue
  }
  dict set found $name $words
  set path [lindex $paths 0]
  puts $channel [format "%-28s %10.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $channel
dict for {name words} $found {
  report_checks -path_delay max {*}[path_options $words] -format full -digits 1 >> $out/${stage}_named.rpt
}

# Area and utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
}

# Congestion estimate from a trial global route
source $::env(LAYOUT_HOOKS)
set routable [estimate_congestion $out/${stage}_congestion.rpt]

set channel [open $out/${stage}_summary.rpt w]
puts $channel "stage $stage"
puts $channel [format "wns_ps %.1f" [expr {min(0.0, $wns)}]]
puts $channel [format "worst_slack_ps %.1f" $wns]
puts $channel [format "tns_ps %.1f" $tns]
puts $channel "cells $cells"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {flavor count} $flavors {
  puts $channel [format "cells_%svt_pct %.1f" [string tolower $flavor] [expr {100.0 * $count / max(1, $cells)}]]
}
puts $channel "routable $routable"
close $channel
puts "report: [read [open $out/${stage}_summary.rpt]]"
puts "report: [read [open $out/${stage}_units.rpt]]"
