# Synthesis script for gatesyn
# Run as: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS [BLACKBOX..]
# The sources come from OUT_DIR/sources.f, the libraries from OUT_DIR/libs.f.

lassign $argv top out sdc threads
set blackboxes [lrange $argv 4 end]

proc read_list {file} {
  set words {}
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend words $line }
  }
  close $channel
  return $words
}

set_thread_count $threads

# Libraries at SS, every threshold voltage
# Scan flops are barred too: every register maps to DFFHQN, whose scan twin
# SDFH takes its place after the floorplan.
read_liberty {*}[read_list $out/libs.f]
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]

# Sources
# Registers keep their names and stay even where constant or equal, so that
# the netlist pairs with the RTL register by register, and each stores the
# value of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set options [list -top $top]
foreach box $blackboxes { lappend options -blackbox $box }
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { lappend options -define $define }
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
}
read_rtl {*}$options {*}[read_list $out/sources.f]
link_design $top

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Clock gates of the RTL stay as placed, also where their enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept"

# Build
file mkdir $out/stages
synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
write_reference -findings $out/reference.found $out/reference.v
