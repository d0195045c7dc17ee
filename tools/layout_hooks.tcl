# Placer and router commands beyond OpenROAD's

# Estimate congestion by a trial global route, and give whether it routes
proc estimate_congestion {report} {
  check_routability -allow_congestion -report_file $report
}

# Repair timing on extracted wires
# The command routes only what a round touches, extracts again, and undoes a
# round that loses.
proc repair_extracted_wires {rounds setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args -hold_args -hold_missed_only
}

# Repair hold to the margin alone
# By default the hold repair also pads ends that already meet the margin, to
# keep slack in hand for later wires. On the top's routed database it put
# 1,934 buffers where 2 ends missed, and left paths 38 ps past the margin.
proc repair_hold_to_margin {margin buffer_percent setup_margin} {
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent \
    -hold_missed_only
}

# Time each gate by its tables alone
# The timer otherwise slows or hastens a gate whose inputs switch together,
# which the sign-off timer does not do and a block's timing view cannot carry,
# since the inputs of such a gate may come from outside the block.
proc time_by_tables {} {
  set_joint_inputs 0
}

# Estimate wires as extraction will see them
# The estimates otherwise price each net by its layers' values at the default
# spacing, and ignore the clock tree's double-spacing rule. On the derivative's
# tile pin tree, whose long nets run on M6 and M7, that read the pins 85 ps
# later than extraction did on the same routed database.
proc estimate_like_extraction {rules} {
  set_extraction_rules_file $rules
}
