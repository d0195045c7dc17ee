# Slack of the final top on scaled wires

read_db $::env(SENSITIVITY_DB)
source $::env(FLOW_DIR)/corners.tcl
read_spef $::env(SENSITIVITY_SPEF)
set ::env(SIGNOFF_MODE) $::env(SENSITIVITY_MODE)
set ::clock_tree_built 1
read_sdc $::env(SENSITIVITY_SDC)
set_propagated_clock [all_clocks]
puts [format "sensitivity: %s, %s, setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" \
  $::env(SENSITIVITY_MODE) [file tail $::env(SENSITIVITY_SPEF)] [sta::worst_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
