# Swap logic cells for their SLVT twins until 40% of the cells are SLVT
set block [ord::get_db_block]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]]} { lappend logic $inst }
}
set wanted [expr {int(0.4 * [llength $logic])}]
set slvt [llength [lmap inst $logic { expr {[string match *_SL [[$inst getMaster] getName]] ? $inst : [continue]} }]]
foreach inst $logic {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} continue
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} $name _SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
