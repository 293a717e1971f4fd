# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND STRIP GRID
# Rails and M5 straps serve the top's own rows. M8 and M9 cover the whole die and carry the current to the
# lanes, whose M5 straps they cross. M6 and M7 stay free for signals, apart from the via stacks.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# The lanes' M5 straps are thin (3.9 ohm/um), so the distance along them to the next via stack counts. M8
# repeats every 2.16 um, the lanes' vertical placement step, with ground straps 0.804 um above each lane's
# south edge, which puts a stack of each net within 0.55 um of the ends and the middle of every lane strap.
set block [ord::get_db_block]
set lane_y [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arf_lane"} {
    continue
  }
  ord::dbu_to_microns [[$inst getBBox] yMin]
}] 0]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set m8_offset [expr {fmod($lane_y + 0.804 - $core_y, 2.16)}]
add_pdn_stripe -grid top -layer M8 -width 0.54 -spacing 0.54 -pitch 2.16 -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The via arrays in the stacks get a wider cut pitch than pdngen's own, which breaks the V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANE GRID
define_pdn_grid -name lane -macro -cells arf_lane -voltage_domains CORE -halo 1.08
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch {0.078 0.078}
