# Named paths of a routed level

set level $::env(PATHS_LEVEL)
set out $::env(PATHS_OUT)
file mkdir $out
file delete $out/named_paths.txt $out/named_paths.rpt

# Load both corners, as the flow's late stages do, and the wires ahead of the
# SDC, which takes the budgets' reference register from the clock arrivals as
# it is read
read_db $::env(PATHS_DB)
source $::env(FLOW_DIR)/corners.tcl
read_spef $::env(PATHS_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
puts "named-paths: $level, [llength [get_cells *]] instances, [file tail $::env(PATHS_SPEF)] read"

# Take the path list from the level's settings
source $::env(FLOW_DIR)/$level/settings.tcl

# Report each path's worst setup slack at the slow corner
# A name whose query finds no object or no path fails the run, since its
# figure would be missing from the documents.
set missing 0
set channel [open $out/named_paths.txt w]
dict for {name words} $report_paths {
  set options {}
  set empty {}
  foreach {option query} $words {
    set objects [eval $query]
    if {![llength $objects]} { lappend empty $query }
    lappend options $option $objects
  }
  if {[llength $empty]} {
    puts "named-paths: FAIL  $name: [join $empty {, }] finds nothing"
    incr missing
    continue
  }
  set paths [find_timing_paths -path_delay max -corner slow {*}$options -group_path_count 1]
  if {![llength $paths]} {
    puts "named-paths: FAIL  $name: no path"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set line [format "%-20s %8.1f ps  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  puts $channel $line
  puts "named-paths: $line"
  report_checks -path_delay max -corner slow {*}$options -format full -digits 1 >> $out/named_paths.rpt
}
close $channel

if {$missing} {
  puts "named-paths: FAIL"
  exit 1
}
puts "named-paths: done, [dict size $report_paths] paths"
