# Kit views at the slow corner

set platform $::env(PLATFORM_DIR)

# Technology, cells and blocks, unless a database brought them
set fresh [expr {[ord::get_db_tech] eq "NULL"}]
if {$fresh} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

if {$fresh && [info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
}

# Wire values of the kit's extraction correlation
source $platform/setRC.tcl

# The kit's rules leave M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
