# Hand-off set flat timing

set handoff $::env(READBACK_SET)
set tile $::env(READBACK_TILE)
set top $::env(READBACK_TOP)
set run $::env(FLAT_RUN)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
if {$run ni {model flat} || $corner ni {ss ff}} {
  error "handoff-readback: unknown flat timing run $run or corner $corner"
}
puts "handoff-readback: flat timing, $run run at [string toupper $corner] on $handoff"

# Time by the tables alone, as the views were written
source $::env(LAYOUT_HOOKS)
time_by_tables

# Read the kit at this corner, then the tile as its view or as its netlist
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
if {$run eq "model"} {
  read_liberty $handoff/${tile}_$corner.lib
} else {
  read_verilog $handoff/$tile.v
}
read_verilog $handoff/$top.v
link_design -hier $top

# Check the tiles and the cells without a model
set tiles [get_cells -filter "ref_name == $tile" *]
if {[llength $tiles] != $::env(READBACK_TILE_COUNT)} {
  error "handoff-readback: [llength $tiles] $tile instances, expected $::env(READBACK_TILE_COUNT)"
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
  error "handoff-readback: cells without a timing model: $empty"
}
foreach instance $tiles {
  if {[get_property $instance is_hierarchical] != ($run eq "flat")} {
    error "handoff-readback: [get_full_name $instance] linked as the wrong kind of cell"
  }
}

# Read the block's parasitics, then the tile's once for each instance
# The tile's wires come from the routed tile's SPEF, on which the views were
# written, and not from the set's, whose extractor reads less capacitance.
read_spef $handoff/$top.spef
if {$run eq "flat"} {
  foreach instance $tiles {
    read_spef -path [get_full_name $instance] $::env(FLAT_TILE_SPEF)
  }
}

# Constrain in mode func with the set's SDC
# Its budget references are fixed pins, so both runs read it as it is.
set ::clock_tree_built 1
read_sdc $handoff/$top.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated

# Write the worst slack through each tile pin
# Setup is judged at SS and hold at FF. A pin without a timed path gets "-".
set property [expr {$corner eq "ss" ? "slack_max" : "slack_min"}]
set channel [open $out/${run}_$corner.tsv w]
set timed 0
set untimed 0
foreach instance $tiles {
  foreach pin [get_pins -of_objects $instance] {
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
puts "handoff-readback: flat timing, $run run at [string toupper $corner]: $timed tile pins timed, $untimed without a path"
puts "handoff-readback: flat timing, worst setup [sta::worst_slack -max] ps, worst hold [sta::worst_slack -min] ps"
