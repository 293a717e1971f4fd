set views $::env(HANDOFF_VIEWS)

# LIBRARIES
# The kit's cells of one corner and the lanes' views of it; the abstract takes no timing from them.
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}

# ROUTED TOP
read_db $::env(HANDOFF_DB)

# ABSTRACT
# Every layer that the top uses is covered, so the chip reaches it only at its pins. The top's Liberty views
# come from top_views.tcl, written on both levels' netlists.
write_abstract_lef -bloat_occupied_layers $views/arf_top.lef
