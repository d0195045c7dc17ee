# Wire estimate of a placed level as SPEF

read_db $::env(DESIGN_DB)
source $::env(FLOW_DIR)/platform.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "placement-spef: wrote $::env(SPEF)"
