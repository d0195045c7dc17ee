# Hand-off SDC with resolved budget references

set source_sdc $::env(SDC)
set target $::env(HANDOFF_SDC)

# Collect the reference pins by mode, corner and clock
set pins {}
foreach file $::env(REFERENCE_FILES) {
  set channel [open $file]
  foreach line [split [read -nonewline $channel] \n] {
    lassign $line mode corner clock pin
    dict set pins $mode,$corner,$clock $pin
  }
  close $channel
}
if {![dict size $pins]} { error "handoff-sdc: no reference pins read" }

# Replace the sign-off environment's procedure by a table
# The source SDC picks the reference register as it is read, with a procedure
# that the sign-off environment provides. The table gives the same pins
# without it.
set channel [open $source_sdc]
set lines [split [read -nonewline $channel] \n]
close $channel
set table {}
dict for {key pin} $pins { append table "  $key [list $pin]\n" }
set replaced 0
set sourced 0
set output {}
foreach line $lines {
  if {[string trim $line] eq "source /opt/signoff/sdc.tcl"} {
    incr sourced
    lappend output "# The pins below are the registers nearest the mean clock arrival on the"
    lappend output "# final layout, by mode, corner and clock, as signoff's at_mean_arrival"
    lappend output "# picks them (written by flow/handoff_sdc.tcl). Set SDC_CORNER to ss, tt or"
    lappend output "# ff, the corner whose libraries are loaded; ss is taken if it is unset."
    lappend output "set sdc_corner ss"
    lappend output "if {\[info exists ::env(SDC_CORNER)\]} { set sdc_corner \$::env(SDC_CORNER) }"
    lappend output "set reference_pins {"
    lappend output [string trimright $table \n]
    lappend output "}"
    lappend output "proc at_reference {clock} {"
    lappend output "  if {!\[info exists ::clock_tree_built\] || !\$::clock_tree_built} { return \[list -clock \$clock\] }"
    lappend output "  set key \$::mode,\$::sdc_corner,\$clock"
    lappend output "  if {!\[dict exists \$::reference_pins \$key\]} { error \"sdc: no reference pin for \$key\" }"
    lappend output "  list -clock \$clock -reference_pin \[get_pins \[dict get \$::reference_pins \$key\]\]"
    lappend output "}"
    continue
  }
  if {[regsub {\[at_mean_arrival ([a-z_]+)\]} $line {[at_reference \1]} changed]} {
    incr replaced
    lappend output $changed
    continue
  }
  lappend output $line
}
if {$sourced != 1 || !$replaced} {
  error "handoff-sdc: $source_sdc has $sourced source lines and $replaced references, expected one and at least one"
}
set channel [open $target w]
puts $channel [join $output \n]
close $channel
puts "handoff-sdc: wrote [file tail $target], [dict size $pins] reference pins, $replaced references replaced"
