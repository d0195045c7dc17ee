# Tile port slack, model against flat

set run $::env(FLAT_RUN)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
if {$run ni {model flat} || $corner ni {ss ff}} {
  error "flat-timing: unknown run $run or corner $corner"
}
puts "flat-timing: $run run at [string toupper $corner]"

# Time by the tables alone, as the views were written and as sign-off times
source $::env(LAYOUT_HOOKS)
time_by_tables

# Read the kit at this corner alone
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}

# Read the tile as its view or as its routed netlist
if {$run eq "model"} {
  read_liberty $::env(TILE_LIB)
} else {
  read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier sju_top

# Find the tiles and any cell left without a model
# Only physical cells (taps, fill, decaps) may stay empty boxes.
set tiles [get_cells -filter "ref_name == sju_tile" *]
if {[llength $tiles] != $::env(TILE_COUNT)} {
  error "flat-timing: [llength $tiles] sju_tile instances, expected $::env(TILE_COUNT)"
}
set empty {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr empty $master
  }
}
if {[dict size $empty]} {
  error "flat-timing: cells without a timing model: $empty"
}
foreach tile $tiles {
  set hierarchical [get_property $tile is_hierarchical]
  if {$hierarchical != ($run eq "flat")} {
    error "flat-timing: [get_full_name $tile] linked as the wrong kind of cell"
  }
}

# Read the parasitics, the tile's once for each instance
# They go in ahead of the constraints, as in sign-off, because the SDC takes
# the budgets' reference register from the clock arrivals as it is read.
read_spef $::env(TOP_SPEF)
if {$run eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

# Constrain the top in functional mode
# The flat run reads the constraints as the model run wrote them back. The
# mean clock arrival of the budgets would otherwise count the tiles' own
# registers in the flat run and move every port budget.
set ::clock_tree_built 1
if {$run eq "model"} {
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out/model_$corner.sdc
} else {
  if {![file exists $out/model_$corner.sdc]} {
    error "flat-timing: $out/model_$corner.sdc is missing; run the model run first"
  }
  read_sdc $out/model_$corner.sdc
  set_propagated_clock [all_clocks]
}
report_parasitic_annotation -report_unannotated

# Write the worst slack through each tile pin
# Setup is judged at SS and hold at FF. A pin without a timed path gets "-".
set property [expr {$corner eq "ss" ? "slack_max" : "slack_min"}]
set channel [open $out/${run}_$corner.tsv w]
set timed 0
set untimed 0
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin clocks] ne ""} continue
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e6} {
      set slack "-"
      incr untimed
    } else {
      set slack [format %.2f $slack]
      incr timed
    }
    puts $channel "[get_full_name $pin]\t[get_property $pin direction]\t$slack"
  }
}
close $channel
puts "flat-timing: $run run at [string toupper $corner]: $timed tile pins timed, $untimed without a path"
puts "flat-timing: worst setup [sta::worst_slack -max] ps, worst hold [sta::worst_slack -min] ps"
