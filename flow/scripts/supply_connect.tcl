# SUPPLY PINS
# global_connect passes over dont_touch cells, such as the scan port buffers and the H-tree, so they are
# released for it and held again after.
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
