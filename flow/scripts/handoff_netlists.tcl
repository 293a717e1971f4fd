read_db $::env(HANDOFF_DB)

# PHYSICAL-ONLY CELLS
# Taps, fill and decaps have supply pins only. They stay in the LVS netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap pin [$master getMTerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      set pin
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
puts "Physical-only masters: [llength $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
