source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# RELEASED LANE
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The patch is written for the registers whose next state the patched RTL changes. The list found by
# comparing the two synthesised netlists must be exactly these, or the stage stops.
set patched_registers [list {u_verdict/vd_data[14]$_SDFF_PN1_} {u_verdict/vd_data[15]$_SDFF_PP1_}]
set changed [lsort [split [string trim [read [open $::env(ECO_CHANGES)]]] "\n"]]
if {$changed ne [lsort [string map {/ .} $patched_registers]]} {
  error "changed registers are {$changed}, the patch covers {$patched_registers}"
}

# The database keeps the brackets of bus names escaped, and timing does not.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map [list {[} {\[} {]} {\]}] $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc report_design {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s: %s setup %.1f ps (tns %.1f), hold %.1f ps" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
  foreach register $::patched_registers {
    set pin [sta::find_pin $register/D]
    puts [format "%s: %s/D setup %.1f ps, hold %.1f ps" $stage $register \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
report_design before

# REGISTER OUTPUTS
# The flops keep only QN, so each net below carries the inverse of its register.
set inspected_n [pin_net [find_inst {u_verdict/inspected[8]$_DFF_P_}] QN]
set map_hit_n   [pin_net [find_inst {u_verdict/map_hit[0][6]$_DFF_P_}] QN]
set port_seen_n [pin_net [find_inst {u_verdict/port_seen[0][7]$_DFF_P_}] QN]
set dest_flag_n [pin_net [find_inst {u_verdict/dest_flag$_DFF_P_}] QN]

# RELEASED ACTION LOGIC
# Bit 15 is drop or not inspected, NAND(inspected, keep) with keep = !(map_hit & evidence). Bit 14 is mark or
# not inspected. Both drivers are checked, since the patch reuses their input nets.
set drop_register [find_inst {u_verdict/vd_data[15]$_SDFF_PP1_}]
set mark_register [find_inst {u_verdict/vd_data[14]$_SDFF_PN1_}]
set drop_net [pin_net $drop_register D]
set mark_net [pin_net $mark_register D]
set drop_gate [[lindex [lmap iterm [$drop_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
if {[[$drop_gate getMaster] getName] ne "NAND2x1_ASAP7_75t_R"} {
  error "bit 15 is driven by [[$drop_gate getMaster] getName], not the released NAND2"
}
set inspected_net [pin_net $drop_gate A]
set keep_net [pin_net $drop_gate B]
set inverter [[lindex [lmap iterm [$inspected_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
if {[pin_net $inverter A] ne $inspected_n} {
  error "[$drop_gate getName]/A is not the inverted inspected register"
}
set removed_name [$drop_gate getName]
set removed_master [[$drop_gate getMaster] getName]

# PATCH
# flagged_n = !(map_hit & port_hit & dst_flag). Bit 15 becomes NAND3(inspected, keep, flagged_n), which
# replaces the NAND2, and bit 14 is cleared for an inspected packet that is flagged: OA21(!inspected,
# flagged_n, old bit 14).
proc new_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set flagged_net [new_net eco1_flagged_n]
set flagged [new_cell eco1_flagged OR3x1_ASAP7_75t_R]
[$flagged findITerm A] connect $map_hit_n
[$flagged findITerm B] connect $port_seen_n
[$flagged findITerm C] connect $dest_flag_n
[$flagged findITerm Y] connect $flagged_net

odb::dbInst_destroy $drop_gate
set drop [new_cell eco1_drop NAND3x1_ASAP7_75t_R]
[$drop findITerm A] connect $inspected_net
[$drop findITerm B] connect $keep_net
[$drop findITerm C] connect $flagged_net
[$drop findITerm Y] connect $drop_net

set mark_new_net [new_net eco1_mark_next]
set mark [new_cell eco1_mark OA21x2_ASAP7_75t_R]
[$mark findITerm A1] connect $inspected_n
[$mark findITerm A2] connect $flagged_net
[$mark findITerm B] connect $mark_net
[$mark findITerm Y] connect $mark_new_net
[$mark_register findITerm D] disconnect
[$mark_register findITerm D] connect $mark_new_net
puts "removed: $removed_name ($removed_master), replaced by eco1_drop"
set added [list $flagged $drop $mark]

# PLACEMENT
# Each new cell takes the place of the nearest decap cell that is wide enough, at the centre of its pins,
# so that no released cell moves. The rest of that site and the removed NAND2's site are filled again.
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found px py
      if {$found} {
        incr x $px
        incr y $py
        incr count
      }
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set replaced_decaps {}
foreach inst $added {
  lassign [pin_centre $inst] cx cy
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  foreach candidate [$block getInsts] {
    set name [[$candidate getMaster] getName]
    if {![string match DECAP* $name] || [[$candidate getMaster] getWidth] < $width
        || [$candidate getName] in $replaced_decaps} {
      continue
    }
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  lassign [$best getLocation] x y
  set orient [$best getOrient]
  lappend replaced_decaps [$best getName]
  puts [format "placed: %s (%s) at (%.3f, %.3f) in place of %s (%s), %.1f um from its pins' centre" \
    [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [$best getName] [[$best getMaster] getName] [expr {double($best_distance) / $dbu}]]
  odb::dbInst_destroy $best
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# GUIDES
# Global routing can't start again from this database (GRT-0703), so each touched net keeps its guides and
# gets a box around every new cell on the lower layers, and the detailed router routes it inside them. The two
# procedures repeat those of timing_eco.tcl, which stays as release 1.1 has it.
proc net_guides {net} {
  return [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isConnectedToTerm]
  }]
}

proc set_guides {net guides} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [lsort -unique $guides] {
    lassign $guide layer via_layer x0 y0 x1 y1 at_term
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $created setIsConnectedToTerm $at_term
  }
}

set tech [$block getTech]
set reach [expr {2 * $dbu}]
set lower_layers [lmap {name above} {M1 M2 M2 M3 M3 M4 M4 M4} { list [$tech findLayer $name] [$tech findLayer $above] }]
set touched [list $inspected_n $map_hit_n $port_seen_n $dest_flag_n $inspected_net $keep_net $drop_net $mark_net \
  $flagged_net $mark_new_net]

# The released guides of a net lead to where its pins were, so each net also gets the box around all its
# pins on M2 to M5. Without it the router stopped with DRT-0218 on the three nets of the removed NAND2.
set upper_layers [lmap {name above} {M2 M3 M3 M4 M4 M5 M5 M5} { list [$tech findLayer $name] [$tech findLayer $above] }]
proc pin_box {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

foreach net $touched {
  set guides [net_guides $net]
  lassign [pin_box $net] x0 y0 x1 y1
  foreach pair $upper_layers {
    lassign $pair layer above
    lappend guides [list $layer $above [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] \
      [expr {$y1 + $reach}] 0]
  }
  foreach inst $added {
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} {
        set connected 1
      }
    }
    if {!$connected} {
      continue
    }
    set box [$inst getBBox]
    foreach pair $lower_layers {
      lassign $pair layer above
      lappend guides [list $layer $above [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] 1]
    }
  }
  set_guides $net $guides
}

# REROUTE
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route again: [llength $touched] ([join [lmap net $touched {$net getName}] {, }])"
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)

# ANTENNAS
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}

# FILL AND SUPPLY PINS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING ON THE NEW WIRES
# The new nets are estimated from placement, and the rest keep the released extraction.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
report_design after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
