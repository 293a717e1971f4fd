# The nets into the lanes' rx pins are held dont_touch through global placement, so that they get no port
# buffer there, and released after it with a port buffer each. The rebuffering inside timing-driven placement
# stopped the flow on them with RSZ-2008 (wire step options empty), which OpenROAD reports as an internal error:
# the lanes' views bound those pins to 50 ps, and with SLEW_MARGIN the repair aims 40% under that.
proc stream_nets {} {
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
  return $nets
}

proc hold_stream_nets {} {
  set nets [stream_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "stream nets held: [llength $nets]"
}

# Each released net gets its port buffer from buffer_ports, as the flow's own port buffering would have given
# it. Every other input keeps the buffer that it already has, held dont_touch for the call. insert_buffer on a
# net driven by a port stopped OpenROAD with a segmentation fault.
proc release_stream_nets {} {
  set nets [stream_nets]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  set held {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && $net ne "NULL" && $net ni $nets && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  buffer_ports -inputs -buffer_cell $::env(STREAM_PORT_BUFFER)
  foreach net $held {
    $net setDoNotTouch 0
  }
  # buffer_ports moves the port onto a new net, so a buffered stream net has no port left.
  set unbuffered 0
  foreach net $nets {
    if {[llength [$net getBTerms]]} {
      incr unbuffered
    }
  }
  if {$unbuffered} {
    error "$unbuffered stream ports still drive a lane pin directly"
  }
  puts "stream nets released: [llength $nets], each with a port buffer"
}
