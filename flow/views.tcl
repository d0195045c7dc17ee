# Block views for the level above

read_db $::env(DESIGN_DB)
source $::env(FLOW_DIR)/platform.tcl
set out $::env(STAGE_DIR)
set design [[ord::get_db_block] getName]

# Timing at the slow corner, without the port drivers of the constraints
read_sdc $::env(SDC)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $out/${design}_ss.lib
