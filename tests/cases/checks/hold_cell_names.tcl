# Give three placed buffers the names of hold cells
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$renamed == 3} break
  if {![string match BUFx* [[$inst getMaster] getName]]} continue
  $inst rename hold_case$renamed
  incr renamed
}
