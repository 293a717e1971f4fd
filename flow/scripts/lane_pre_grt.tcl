# CLOCK NET RULES
# While overflow is left, global routing takes the tree's non-default rule off one clock net and starts its
# iterations again, a round for each net. The rules come off every clock net here instead, and the nets keep
# the M4 and M5 layer range of the tree.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Non-default rules taken off $cleared clock nets"
