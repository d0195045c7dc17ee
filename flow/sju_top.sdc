# Join unit constraints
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
  set ring_period 5000
} elseif {$mode eq "shift"} {
  set clk_period 10000
  set ring_period 10000
} else {
  error "sju_top.sdc: unknown mode $mode"
}

# Clocks
set setup_uncertainty 20
set hold_uncertainty 8
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk ring_clk}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
  # Functional operation holds both test controls low, so the scan path and the
  # reset bypass are never taken.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift holds the scan enable high on every flop and clock gate, and the
  # test mode high, which takes each reset past its synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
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
set ring_outside [at_mean_arrival ring_clk]

# Proc for one port group
proc budget_ports {outside inputs outputs max_delay} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $max_delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $max_delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Scan chains, one clock each: 0 to 15 on clk, 16 on ring_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan [list [get_ports $clk_scan_in] [get_ports $clk_scan_out]]
set ring_scan [list [get_ports {scan_in[16]}] [get_ports {scan_out[16]}]]

if {$mode eq "func"} {
  # Port budgets on clk
  budget_ports $clk_outside [get_ports {rsp_valid* rsp_data*}] {} 340
  budget_ports $clk_outside [get_ports {job_valid job_data*}] [get_ports job_ready] 300
  budget_ports $clk_outside [get_ports fetch_ready*] [get_ports {fetch_valid* fetch_data*}] 300
  budget_ports $clk_outside [get_ports out_ready*] [get_ports {out_valid* out_data*}] 270
  budget_ports $clk_outside {*}$clk_scan [expr {0.4 * $clk_period}]

  # Port budgets on ring_clk
  budget_ports $ring_outside [get_ports {ring_in_valid ring_in_data*}] [get_ports {ring_out_valid ring_out_data*}] 2250
  budget_ports $ring_outside {*}$ring_scan [expr {0.4 * $ring_period}]

  # Scan outputs
  # The return of chains 0 to 15 crosses every tile of its column as a wire,
  # which carries no data while scan_en is low and is timed in mode shift, so
  # setup is not checked on it here. Hold stays checked.
  set_false_path -setup -to [get_ports scan_out*]

  # Resets
  # Both resets are asynchronous to every clock and act only through their
  # synchronizers, which take any arrival, so their paths are bounded to four
  # core periods instead of timed to a clock edge. Each reset is launched from
  # its own clock, because the timer counts a path from a port without an input
  # delay as unconstrained and leaves the bound unchecked. Hold stays checked,
  # although no arrival can break a synchronizer: in shift the tester times
  # the resets to the clocks, and the flow repairs hold in this mode alone.
  set_input_delay {*}$clk_outside 0 [get_ports rst_n]
  set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
  set_max_delay [expr {4 * $clk_period}] -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
} else {
  # Port budgets on clk, from the tester
  set shift_budget [expr {0.4 * $clk_period}]
  budget_ports $clk_outside [get_ports {rsp_valid* rsp_data* job_valid job_data* fetch_ready* out_ready* rst_n scan_en test_mode}] \
    [get_ports {job_ready fetch_valid* fetch_data* out_valid* out_data*}] $shift_budget
  budget_ports $clk_outside {*}$clk_scan $shift_budget

  # Port budgets on ring_clk, from the tester
  budget_ports $ring_outside [get_ports {ring_in_valid ring_in_data* ring_rst_n}] [get_ports {ring_out_valid ring_out_data*}] $shift_budget
  budget_ports $ring_outside {*}$ring_scan $shift_budget
}

# Crossings between clk and ring_clk
# The clocks are asynchronous and every crossing goes through a synchronizer or
# a handshake on held data, so each path is bounded to one core period, long
# enough to settle before the far side samples it, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
