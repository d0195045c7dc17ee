# Block views for the level above

read_db $::env(DESIGN_DB)
source $::env(LAYOUT_HOOKS)
set out $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set design [[ord::get_db_block] getName]

# Read the kit at this corner alone, then the macros at the same corner
# With several corners loaded, every view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(VIEW_MACRO_LIB_FILES)]} {
  foreach lib $::env(VIEW_MACRO_LIB_FILES) {
    read_liberty $lib
  }
}

# Read the extracted wires
# The kit has one set of extraction rules, so the routed SPEF serves every corner.
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated

# Constrain without port drivers, on the extracted wires as sign-off does
# A model counts a driver on the clock port into every arc of the clock pin.
if {![info exists ::env(SDC_NO_DRIVERS)] || $::env(SDC_NO_DRIVERS) != 1} {
  error "views: SDC_NO_DRIVERS must be 1, or the driving cell enters every arc"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Time by the tables alone
# A gate whose inputs switch together is slowed or hastened by the layout
# timer, which the view cannot carry where those inputs come from outside, and
# which sign-off's timer does not count. With it, 20 tile pins of the column
# bus differed from flat timing by up to 13.4 ps at SS.
time_by_tables

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib, setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"

# Write the abstract once
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
