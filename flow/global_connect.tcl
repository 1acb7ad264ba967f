# Buffers from repair join the supply nets only through this. Global
# connection passes over cells marked do-not-touch, such as the pad drivers,
# so the mark is lifted around it.
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
