# Put one response port register's clock pin behind a chain of weak buffers
# The placed top has no clock tree, so a register moved onto the clk port net
# stays within the spread of the others. A late one leaves it: behind 90 weak
# buffers the register lies about 4.5 ns from the reference in sju_top, 1 ns
# outside the case's window of 3.5 ns.
set registers {}
foreach cell [all_registers -edge_triggered -cells] { dict set registers [get_full_name $cell] 1 }
set name ""
foreach cell [get_fanout -from [get_ports {rsp_data[0]}] -endpoints_only -only_cells] {
  if {[dict exists $registers [get_full_name $cell]]} {
    set name [get_full_name $cell]
    break
  }
}
if {$name eq ""} { error "rsp_data\[0\] reaches no register" }
set block [ord::get_db_block]
set register [$block findInst $name]
set pin [$register findITerm CLK]
set net [$pin getNet]
set buffer_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
lassign [$register getLocation] x y
$pin disconnect
for {set stage 0} {$stage < 90} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master late_clock_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_$stage]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
