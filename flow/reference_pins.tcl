# Port budget references of a routed level

read_db $::env(DESIGN_DB)
set mode $::env(SIGNOFF_MODE)
set corner $::env(REFERENCE_CORNER)

# Read the kit and the macros at this corner alone
# The register nearest the mean clock arrival can differ from corner to
# corner, and sign-off times each corner in a session of its own.
foreach lib $::env(REFERENCE_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(REFERENCE_MACRO_LIB_FILES)]} {
  foreach lib $::env(REFERENCE_MACRO_LIB_FILES) {
    read_liberty $lib
  }
}

# Read the wires ahead of the constraints
# The SDC takes its reference register from the clock arrivals as it is read.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report the slack, which the hand-off SDC must give again
set_propagated_clock [all_clocks]
puts [format "reference: slack %s %s setup %.2f hold %.2f" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
if {![info exists ::env(REFERENCE_OUT)]} { exit 0 }

# Write the reference pin of each clock
set channel [open $::env(REFERENCE_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lindex $words 2] ne "-reference_pin" || [llength $words] != 4} {
    error "reference: clock $name has no reference register ($words)"
  }
  set pin [get_full_name [lindex $words 3]]
  puts $channel [list $mode $corner $name $pin]
  puts "reference: $mode $corner $name $pin"
}
close $channel
