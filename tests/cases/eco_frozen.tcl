read_db $::env(ECO_DB)

# every cell but the fill, and every signal net, out of the resizer's reach
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr cells
}
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  $net setDoNotTouch 1
  incr nets
}
puts "$cells cells and $nets nets set dont_touch"

write_db $::env(ECO_BAD_DB)
