set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set track_pitch 0.048  ;# M4
set track_offset 0.012
set corner 1.0  ;# um kept free at each end of an edge
set pin_length 0.084

proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spreads the ports evenly over M4 tracks from low to high, in the order given.
proc spread {names x low high} {
  upvar track_pitch pitch track_offset offset pin_length length
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last [expr {int(floor(($high - $offset) / $pitch))}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set y [expr {$offset + ($first + round($index * $step)) * $pitch}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $length 0.024] -force_to_die_boundary
    incr index
  }
}

# OUTER EDGE
set outer [ports_named {rx_tvalid rx_tlast rx_tdata* rx_tuser* vd_valid vd_data*}]
spread $outer [expr {$left + $pin_length / 2}] [expr {$bottom + $corner}] [expr {$top - $corner}]

# SPINE EDGE
# The clock sits at the middle of the edge, where the top's clock tree ends. The control ports gather
# round it and the map bits take the two ends.
set clock_y [expr {$track_offset + round((($bottom + $top) / 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name core_clk -layer M4 -location [list [expr {$right - $pin_length / 2}] $clock_y] \
  -pin_size [list $pin_length 0.024] -force_to_die_boundary

set map [ports_named map_active*]
set control [ports_named {rst_n epoch_count* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata* \
                          alarm_valid alarm_dst* scan_en scan_in* scan_out*}]
set map_half [expr {[llength $map] / 2}]
set control_half [expr {[llength $control] / 2}]
set below [concat [lrange $map 0 [expr {$map_half - 1}]] [lrange $control 0 [expr {$control_half - 1}]]]
set above [concat [lrange $control $control_half end] [lrange $map $map_half end]]
spread $below [expr {$right - $pin_length / 2}] [expr {$bottom + $corner}] [expr {$clock_y - 4 * $track_pitch}]
spread $above [expr {$right - $pin_length / 2}] [expr {$clock_y + 4 * $track_pitch}] [expr {$top - $corner}]

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no edge"
  }
}
