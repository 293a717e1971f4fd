# Sign-off writes the lane's SPEF with '|' as its divider, because names under kept modules hold slashes.
# Each file is read with the divider that it declares, and the session goes back to '/' afterwards.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![string match *NAME_MAP* $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /

  # Unread inputs and the outputs of the tree builder's dummy loads drive nothing, so they have nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $report]} {
    error "no annotation report after reading $file"
  }
  set missing {}
  foreach {line name} [regexp -inline -all -line {^ +(\S+)$} $report] {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq "NULL"} continue
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  puts "Parasitics from $file: [llength $missing] loaded drivers unannotated [join [lrange $missing 0 4] {, }]"
  if {[llength $missing] > $::env(HANDOFF_UNANNOTATED_MAX)} {
    error "[llength $missing] loaded drivers without parasitics after reading $file"
  }
}
