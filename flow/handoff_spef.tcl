# Hand-off parasitics

set platform $::env(PLATFORM_DIR)

# Read the routed level
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
read_def $::env(SPEF_DEF)

# Set the via resistances of the kit's correlation file
# The technology LEF gives every cut layer zero ohms and the rules hold none,
# so without this each via is a short. The file states kilohms.
set tech [ord::get_db_tech]
set stream [open $platform/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $stream
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} { puts "handoff-spef: [$layer getName] [format %.1f [$layer getResistance]] ohm" }
}

# Extract with the kit's rules at one corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "handoff-spef: wrote $::env(SPEF_OUT)"
