# Merge tile constraints
# Times in ps, capacitances in fF.

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "func"} {
  set clk_period 680
} elseif {$mode eq "shift"} {
  set clk_period 10000
} else {
  error "sju_tile.sdc: unknown mode $mode"
}

# Clock clk
set setup_uncertainty 20
set hold_uncertainty 8
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
  # Functional operation holds both test controls low, so the scan path and the
  # reset bypass are never taken.
  set_case_analysis 0 [get_ports s_scan_en]
  set_case_analysis 0 [get_ports s_test_mode]
} else {
  # Shift holds the scan enable high on every flop and clock gate, and the
  # test mode high, which takes each reset past its synchronizers.
  set_case_analysis 1 [get_ports s_scan_en]
  set_case_analysis 1 [get_ports s_test_mode]
}

# Drivers and loads
# Timing views are written without the driver, because a model would count it
# into every arc of the clock pin.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Reference for port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

if {$mode eq "func"} {
  # Column stop, north-bound buses
  # An abutted path starts at the band register of the tile below, crosses that
  # tile on a long wire to its north pins and ends in this tile's take logic and
  # buffer writes. The launching tile gets 200 ps for its register and wire, and
  # the receiving tile the rest of the cycle.
  set north_launch 200
  set north_in [get_ports {s_chunk_valid* s_chunk_data* s_job_valid s_job_data* s_credit_valid* s_credit_tile* s_fetch_hold* s_tile_id* s_reset}]
  set north_out [get_ports {n_chunk_valid* n_chunk_data* n_job_valid n_job_data* n_credit_valid* n_credit_tile* n_fetch_hold* n_tile_id* n_reset}]
  set_input_delay {*}$clk_outside -max $north_launch $north_in
  set_input_delay {*}$clk_outside -min 0 $north_in
  set_output_delay {*}$clk_outside -max [expr {$clk_period - $setup_uncertainty - $north_launch}] $north_out
  set_output_delay {*}$clk_outside -min 0 $north_out

  # Column stop, south-bound result bus
  # The band register of the tile above sits at its south pins, so it launches
  # in 120 ps, and this tile's long wire from the north pins gets the rest.
  set south_launch 120
  set south_in [get_ports {n_result_valid* n_result_data*}]
  set south_out [get_ports {s_result_valid* s_result_data*}]
  set_input_delay {*}$clk_outside -max $south_launch $south_in
  set_input_delay {*}$clk_outside -min 0 $south_in
  set_output_delay {*}$clk_outside -max [expr {$clk_period - $setup_uncertainty - $south_launch}] $south_out
  set_output_delay {*}$clk_outside -min 0 $south_out

  # Refill lanes
  # Lane j at the south edge carries the choice that the register of tile k + j
  # made in this cycle, after j feedthroughs. The longest lane crosses four tiles
  # of wire before the base's capture logic, so each tile's share is a quarter of
  # what the base leaves.
  set refill_base 180
  set refill_step [expr {($clk_period - $setup_uncertainty - $refill_base) / 4.0}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set south_bits {}
    set north_bits {}
    for {set bit 0} {$bit < 3} {incr bit} {
      lappend south_bits "s_refill\[[expr {3 * $lane + $bit}]\]"
      lappend north_bits "n_refill\[[expr {3 * $lane + $bit}]\]"
    }
    set_input_delay {*}$clk_outside -max [expr {$refill_step * ($lane + 1)}] [get_ports $north_bits]
    set_input_delay {*}$clk_outside -min 0 [get_ports $north_bits]
    set_output_delay {*}$clk_outside -max [expr {$clk_period - $setup_uncertainty - $refill_step * ($lane + 1)}] [get_ports $south_bits]
    set_output_delay {*}$clk_outside -min 0 [get_ports $south_bits]
  }

  # Scan chains and test feedthroughs
  set scan_budget [expr {0.4 * $clk_period}]
  set scan_in [get_ports {s_scan_in* n_scan_ret_in* s_scan_en s_test_mode}]
  set scan_out [get_ports {n_scan_out* s_scan_ret_out* n_scan_en n_test_mode}]
  set_input_delay {*}$clk_outside -max $scan_budget $scan_in
  set_input_delay {*}$clk_outside -min 0 $scan_in
  set_output_delay {*}$clk_outside -max $scan_budget $scan_out
  set_output_delay {*}$clk_outside -min 0 $scan_out
} else {
  # Shift: every port at 40% of the shift period, as at the top
  set shift_budget [expr {0.4 * $clk_period}]
  set inputs [all_inputs -no_clocks]
  set_input_delay {*}$clk_outside -max $shift_budget $inputs
  set_input_delay {*}$clk_outside -min 0 $inputs
  set_output_delay {*}$clk_outside -max $shift_budget [all_outputs]
  set_output_delay {*}$clk_outside -min 0 [all_outputs]
}
