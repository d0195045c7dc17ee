# Kit views at the slow and fast corners

set platform $::env(PLATFORM_DIR)

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) { read_liberty -corner slow $lib }
}
if {[info exists ::env(MACRO_FAST_LIBS)]} {
  foreach lib $::env(MACRO_FAST_LIBS) { read_liberty -corner fast $lib }
}
set_dont_use $::env(DONT_USE_CELLS)

# Wire values of the kit's extraction correlation
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
