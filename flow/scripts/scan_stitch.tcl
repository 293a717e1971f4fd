set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bin_width 4.0  ;# um across the sweep, wide enough for a few flops side by side

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Orders units into a serpentine, in bins along the sweep and alternating direction across it.
proc serpentine {units bin_width descending} {
  set bins [dict create]
  foreach unit $units {
    dict lappend bins [expr {int(floor([lindex $unit 0] / $bin_width))}] $unit
  }
  set order {}
  set upward 1
  foreach bin [lsort -integer {*}[expr {$descending ? "-decreasing" : "-increasing"}] [dict keys $bins]] {
    lappend order {*}[lsort -real {*}[expr {$upward ? "-increasing" : "-decreasing"}] -index 1 [dict get $bins $bin]]
    set upward [expr {!$upward}]
  }
  return $order
}

# Follows a clock net back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The clock gate above a flop, or "free" for one clocked straight from its port.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return free
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Orders a stripe's units branch by branch, so that a chain changes clock branch as seldom as it can. Each
# branch goes out or back with the side of the stripe that holds its centre, and is swept on its own.
proc branch_order {stripe middle outbound_high bin_width} {
  set branches [dict create]
  foreach unit $stripe {
    dict lappend branches [clock_branch [[ord::get_db_block] findInst [lindex $unit 2 0]]] $unit
  }
  set outbound {}
  set inbound {}
  dict for {branch units} $branches {
    set sweep [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]] / double([llength $units])}]
    set cross [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / double([llength $units])}]
    if {($cross >= $middle) == $outbound_high} {
      lappend outbound [list $sweep $units]
    } else {
      lappend inbound [list $sweep $units]
    }
  }
  set order {}
  foreach entry [lsort -real -increasing -index 0 $outbound] {
    lappend order {*}[serpentine [lindex $entry 1] $bin_width 0]
  }
  foreach entry [lsort -real -decreasing -index 0 $inbound] {
    lappend order {*}[serpentine [lindex $entry 1] $bin_width 1]
  }
  return $order
}

# Puts a buffer or delay cell into a chain link at a location in dbu, and returns the net that it drives.
proc link_cell {master name location source} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $net
  return $net
}

# SCAN FLOPS BY CLOCK PORT
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend scan_flops [clock_port [[$inst findITerm CLK] getNet]] [$inst getName]
  }
}

# CHAINS BY CLOCK
set chains_by_clock [dict create]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock scan_in scan_out
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}

set records {}
set stitched 0
set link_count 0
set port_buffers {}
dict for {clock ports} $chains_by_clock {
  if {![dict exists $scan_flops $clock]} {
    error "no scan flop is clocked from port $clock"
  }
  set flops [dict get $scan_flops $clock]

  # The sweep runs away from the edge that holds the scan ports and back.
  lassign [pin_center [lindex $ports 0 0]] pin_x pin_y
  set xmin [expr {[$die xMin] / double($dbu)}]
  set xmax [expr {[$die xMax] / double($dbu)}]
  set ymin [expr {[$die yMin] / double($dbu)}]
  set ymax [expr {[$die yMax] / double($dbu)}]
  set edge_distance [dict create west [expr {$pin_x - $xmin}] east [expr {$xmax - $pin_x}] \
    south [expr {$pin_y - $ymin}] north [expr {$ymax - $pin_y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edge_distance] 0]
  set across [expr {$edge in {west east} ? 1 : 0}]

  # A synchroniser's first stage travels with its second, so that no chain leaves it from anything but its own next stage.
  set partners [dict create]
  foreach name $flops {
    if {![string match *sync_stage1* $name]} continue
    set net [[[$block findInst $name] findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match INV* [[$inst getMaster] getName]]} { set net [[$inst findITerm Y] getNet] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} { dict set partners $name [$inst getName] }
    }
  }
  set units {}
  foreach name $flops {
    if {$name in [dict values $partners]} {
      continue
    }
    set members [list $name]
    if {[string match *sync_stage1* $name]} {
      set partner [expr {[dict exists $partners $name] ? [dict get $partners $name] : ""}]
      if {$partner ni $flops} {
        error "synchroniser stage $name has no second stage $partner on $clock"
      }
      lappend members $partner
    }
    lassign [center [$block findInst $name]] x y
    set sweep [dict get [dict create west [expr {$x - $xmin}] east [expr {$xmax - $x}] \
      south [expr {$y - $ymin}] north [expr {$ymax - $y}]] $edge]
    set cross [expr {$across ? $y : $x}]
    lappend units [list $sweep $cross $members]
  }

  # STRIPES OF EQUAL LENGTH
  set ports [lsort -real -index 2 [lmap pair $ports {
    lassign [pin_center [lindex $pair 0]] x y
    list {*}$pair [expr {$across ? $y : $x}]
  }]]
  set units [lsort -real -index 1 $units]
  set count [llength $ports]
  set stripes [lrepeat $count {}]
  set placed 0
  foreach unit $units {
    set stripe [expr {min($count - 1, int($placed * $count / double([llength $flops])))}]
    lset stripes $stripe [concat [lindex $stripes $stripe] [list $unit]]
    incr placed [llength [lindex $unit 2]]
  }

  foreach pair $ports stripe $stripes {
    lassign $pair scan_in scan_out
    lassign [pin_center $scan_in] in_x in_y
    lassign [pin_center $scan_out] out_x out_y
    set crosses [lmap unit $stripe { lindex $unit 1 }]
    set middle [lindex [lsort -real $crosses] [expr {[llength $crosses] / 2}]]
    set in_cross [expr {$across ? $in_y : $in_x}]
    set out_cross [expr {$across ? $out_y : $out_x}]
    set outbound {}
    set inbound {}
    foreach unit $stripe {
      if {([lindex $unit 1] >= $middle) == ($in_cross >= $out_cross)} {
        lappend outbound $unit
      } else {
        lappend inbound $unit
      }
    }
    if {[info exists ::env(SCAN_BRANCH_ORDER)]} {
      set units [branch_order $stripe $middle [expr {$in_cross >= $out_cross}] $bin_width]
    } else {
      set units [concat [serpentine $outbound $bin_width 0] [serpentine $inbound $bin_width 1]]
    }
    set order {}
    foreach unit $units {
      lappend order {*}[lindex $unit 2]
    }

    # SCAN IN
    # A port buffer may already stand between the port and the chain. An unread port has none, so one is added.
    set port_net [[$block findBTerm $scan_in] getNet]
    set source $port_net
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm Y] getNet]
        lappend port_buffers [$iterm getInst]
      }
    }
    if {$source eq $port_net} {
      set index [string map {[ {} ] {}} [string range $scan_in [string first \[ $scan_in] end]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
      $buffer setLocation [expr {round($in_x * $dbu)}] [expr {round($in_y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set source [odb::dbNet_create $block scan_in_net_$index]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $source
      lappend port_buffers $buffer
    }

    # LINKS
    # A link between two clock branches launches and captures on trees that the tree builder does not balance
    # against each other. With SCAN_LINK_DELAY set, each such link gets that delay cell at stitching, so that
    # every later repair and the router see it.
    set previous_branch ""
    foreach name $order {
      set inst [$block findInst $name]
      set branch [clock_branch $inst]
      if {[info exists ::env(SCAN_LINK_DELAY)] && $previous_branch ne "" && $branch ne $previous_branch} {
        set source [link_cell $::env(SCAN_LINK_DELAY) hold_scan_link_$link_count [$inst getLocation] $source]
        incr link_count
      }
      set previous_branch $branch
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "${name}_scan"]
        [$inst findITerm QN] connect $source
      }
    }

    # SCAN OUT
    # The RTL ties the port low. Follow port buffers back to the tie cell and feed the last stage there instead.
    set bterm [$block findBTerm $scan_out]
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set sink [$driver findITerm A]
      set net [$sink getNet]
    }
    if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
      error "$scan_out is not tied off in the netlist"
    }

    # A chain swept branch by branch may end far from its port, where the port buffer is dont_touch and the
    # resizer cannot buffer the last link (RSZ-3006). A plain buffer at the port carries it instead.
    if {[info exists ::env(SCAN_BRANCH_ORDER)]} {
      set index [string map {[ {} ] {}} [string range $scan_out [string first \[ $scan_out] end]]
      set location [list [expr {round($out_x * $dbu)}] [expr {round($out_y * $dbu)}]]
      set source [link_cell BUFx2_ASAP7_75t_R scan_out_link_$index $location $source]
    }

    # The flow buffers no tied port, so a port wired straight to the tie gets its buffer here.
    if {$sink eq $bterm} {
      set buffer_name scan_out_buffer_[string map {[ {} ] {}} [string range $scan_out [string first \[ $scan_out] end]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
      $buffer setLocation [expr {round($out_x * $dbu)}] [expr {round($out_y * $dbu)}]
      $buffer setPlacementStatus PLACED
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      [$buffer findITerm Y] connect $net
      odb::dbInst_destroy $driver
      [$buffer findITerm A] connect $source
    } else {
      $sink disconnect
      $sink connect $source
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }

    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend port_buffers [$iterm getInst]
      }
    }

    set length [llength $order]
    incr stitched $length
    puts "Scan chain $scan_in -> $scan_out on $clock: $length flops, $length inversions"
    lappend records [list $clock $scan_in $scan_out $length $order]
  }
}

# PORT BUFFERS
# Timing repair takes out a buffer that only a port has, which leaves the chain's last flop on the pin.
# global_connect skips dont_touch cells, so the new buffers get their supplies first.
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}

puts "Scan links between clock branches: $link_count"

set total [llength [concat {*}[dict values $scan_flops]]]
if {$stitched != $total} {
  error "$stitched of $total scan flops are on a chain"
}

# CHAIN RECORD
# SDFH has QN only, so a chain inverts once per flop. The shift simulation expects that count.
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\"chains\": \["
set entries {}
foreach record $records {
  lassign $record clock scan_in scan_out length order
  set names [join [lmap name $order { format {"%s"} [string map {\\ \\\\ \" \\\"} $name] }] ", "]
  lappend entries "  \{\"clock\": \"$clock\", \"scan_in\": \"$scan_in\", \"scan_out\": \"$scan_out\", \"length\": $length, \"inversions\": $length, \"flops\": \[$names\]\}"
}
puts $file [join $entries ",\n"]
puts $file "\]\}"
close $file
