# The nets into the lanes' rx pins are held dont_touch through global placement and released after it, so
# they get no port buffer there. The rebuffering inside timing-driven placement stopped the flow on them with
# RSZ-2008 (wire step options empty), which OpenROAD reports as an internal error: the lanes' views bound
# those pins to 50 ps, and with SLEW_MARGIN the repair aims 40% under that. Each such net is an 8 um wire
# from the port across the edge strip, and the repairs after global placement still see it.
proc hold_stream_nets {held} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "arf_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match rx_* [[$iterm getMTerm] getName]]} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets]} {
    error "no net reaches a lane's rx pins"
  }
  foreach net $nets {
    $net setDoNotTouch $held
  }
  puts "stream nets [expr {$held ? "held" : "released"}]: [llength $nets]"
}
