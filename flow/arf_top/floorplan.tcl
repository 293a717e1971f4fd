set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# LANES
# Lane k sits in its quadrant. West lanes are R0 and east lanes MY, so both put their stream pins on the die edge.
set quadrant {u_lane0 {west north} u_lane1 {west south} u_lane2 {east north} u_lane3 {east south}}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "arf_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 4} {
  error "expected four arf_lane instances, found [llength $lanes]"
}

foreach lane $lanes {
  lassign [dict get $quadrant [$lane getName]] side row
  set orientation [expr {$side eq "west" ? "R0" : "MY"}]
  set x [dict get $::lane_origin $side]
  set y [dict get $::lane_origin $row]
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orientation -exact
  $lane setPlacementStatus FIRM
  puts "[$lane getName] $orientation at $x $y"
}

# STREAM PINS
# Each rx and vd port sits on the die edge level with the lane pin that it feeds, on that pin's layer.
foreach lane $lanes {
  set side [lindex [dict get $quadrant [$lane getName]] 0]
  set edge_x [expr {$side eq "west" ? 0.25 : $die_width - 0.25}]
  foreach iterm [$lane getITerms] {
    set lane_pin [[$iterm getMTerm] getName]
    if {![string match {rx_*} $lane_pin] && ![string match {vd_*} $lane_pin]} {
      continue
    }
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "[$lane getName]/$lane_pin does not reach exactly one port"
    }
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    place_pin -pin_name [[lindex $ports 0] getName] -layer $layer -location [list $edge_x $y] -pin_size {0.5 0.024}
  }
}

# SOUTH PINS
# The clocks, reset, AHB-Lite and scan pins sit at the foot of the spine, within its 25 um. core_clk is on the
# M7 track nearest the centre line, where the clock trunk starts. The fabric inputs spread west of it on M5 and
# the fabric outputs and test pins east, three tracks apart.
set centre [expr {floor(($die_width / 2 - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name core_clk -layer M7 -location [list $centre 0.25] -pin_size {0.032 0.5}

# The top's M5 straps (pdn.tcl) come in VDD and VSS pairs 0.312 um wide, every 5.4 um from 1.5 um past the
# core's west edge, and start just above the pins. A pin under a strap's end breaks its end-of-line spacing, so
# the row steps past each pair with 0.1 um to spare.
set ::strap_start [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 1.5}]
proc clear_of_straps {x} {
  set offset [expr {fmod($x - $::strap_start, 5.4)}]
  if {$offset < 0} {
    set offset [expr {$offset + 5.4}]
  }
  return [expr {$offset > 0.312 + 0.112 && $offset < 5.4 - 0.112}]
}

proc place_south_row {patterns start step} {
  set x $start
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      while {![clear_of_straps $x]} {
        set x [expr {$x + $step}]
      }
      place_pin -pin_name $name -layer M5 -location [list $x 0.25] -pin_size {0.024 0.5}
      set x [expr {$x + $step}]
    }
  }
}

set fabric_ports {hclk ahb_hresetn ahb_hsel ahb_hready ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata*}
set test_ports {ahb_hreadyout ahb_hresp ahb_hrdata* core_rst_n test_mode scan_en scan_in* scan_out*}
set pitch 0.144
set west_start [expr {floor(($centre - 0.336) / 0.048) * 0.048 + 0.012}]
set east_start [expr {ceil(($centre + 0.336) / 0.048) * 0.048 + 0.012}]
place_south_row $fabric_ports $west_start -$pitch
place_south_row $test_ports $east_start $pitch
