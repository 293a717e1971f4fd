set failures 0

proc result {passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? {PASS} : {FAIL}}]  $text"
}

proc need_file {what path} {
  if {![file readable $path]} {
    puts "FAIL  $what: cannot read $path"
    exit 1
  }
  return $path
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set scenario "$mode $corner"
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# LIBRARIES
# An ICG held open by SE passes no rising edge in OpenSTA, because the condition on its falling-only arc disables
# the default arc, and every gated register would go untimed in shift mode. Read a copy of such a file without
# that condition.
file mkdir $reports/liberty
foreach file $::env(FLAT_LIBERTY) {
  need_file "$corner Liberty" $file
  if {[file extension $file] eq ".lib"} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text]} {
      set file $reports/liberty/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $file
}

# NETLISTS
# The lane goes in as its own netlist, not its Liberty view, so that paths across its edge are timed whole.
read_verilog [need_file "lane netlist" $::env(FLAT_LANE_NETLIST)]
read_verilog [need_file "top netlist" $::env(FLAT_TOP_NETLIST)]
if {[catch {link_design arf_top} message]} {
  puts "FAIL  link $scenario: $message"
  exit 1
}

# Taps, fill and decaps have no Liberty and no pins, so only a black box with pins counts as unlinked.
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set pins [$inst pin_iterator]
  if {[$pins has_next]} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
  $pins finish
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == arf_lane" *] { get_full_name $cell }]]
set shown [expr {[llength $unlinked] ? " ([join [lrange $unlinked 0 4] {, }])" : ""}]
result [expr {![llength $unlinked] && [llength $lanes]}] \
  "link $scenario: [llength $unlinked] unlinked instances$shown, lane copies [join $lanes {, }]"
if {[llength $unlinked] || ![llength $lanes]} {
  exit 1
}

# PARASITICS
if {[catch {read_spef [need_file "top SPEF" $::env(FLAT_TOP_SPEF)]} message]} {
  puts "FAIL  parasitics $scenario: top SPEF: $message"
  exit 1
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane [need_file "lane SPEF" $::env(FLAT_LANE_SPEF)]} message]} {
    puts "FAIL  parasitics $scenario: lane SPEF on $lane: $message"
    exit 1
  }
}

# CONSTRAINTS
# Clocks are propagated once the trees are built, which the committed SDC takes from this flag.
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc [need_file "$mode SDC" $::env(FLAT_SDC)]

# The SRAM has a typical view only. The SDC derates its delays, and its setup and hold checks get the same 10% here.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {![llength $sram]} {
  puts "FAIL  libraries $scenario: no fakeram_256x64 among the Liberty files"
  exit 1
}
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [regexp -inline -all -line {^ +(\S+)$} $annotation]
set unannotated [lmap {line name} $unannotated { set name }]

# The tree builder's dummy loads drive nothing, so their outputs have no load to annotate.
set floating 0
set unannotated [lmap name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction != output"]] : 0}]
    if {$loads == 0 && (![llength $net] || ![llength [get_ports -quiet -of_objects $net]])} {
      incr floating
      continue
    }
  }
  set name
}]
puts "Parasitics $scenario: $floating unconnected outputs left out"
set limit $::env(FLAT_UNANNOTATED_MAX)
set count [llength $unannotated]
result [expr {$count <= $limit}] \
  "parasitics $scenario: $count unannotated or partly annotated drivers (limit $limit) [join [lrange $unannotated 0 4] {, }]"
set file [open $reports/unannotated.txt w]
puts $file $annotation
close $file

# WHOLE DESIGN
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  result [expr {$worst >= 0}] [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $check $scenario $worst $total]
  report_checks -path_delay $side -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/$check.rpt
}

# SPINE AND LANE LINKS
# These paths leave one level and end in the other, so only flat timing sees both halves with their own trees.
set links {
  map_active  {map_active*}
  alarm       {alarm_valid alarm_dst*}
  cfg_request {cfg_valid cfg_write cfg_addr* cfg_wdata*}
  cfg_reply   {cfg_rvalid cfg_rdata*}
  epoch       {epoch_count*}
  reset       {rst_n}
}
foreach {link patterns} $links {
  set pins {}
  foreach lane $lanes {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $lane/$pattern]
    }
  }
  if {![llength $pins]} {
    result 0 "link $link $scenario: no lane pin matches $patterns"
    continue
  }
  foreach {check side} {setup max hold min} {
    set path [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    if {![llength $path]} {
      result 0 "link $link $check $scenario: no constrained path through [llength $pins] lane pins"
      continue
    }
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    result [expr {$slack >= 0}] [format "link %s %s %s: worst slack %.1f ps, %s -> %s" $link $check $scenario $slack $from $to]
    report_checks -through $pins -path_delay $side -group_path_count 4 -fields {slew capacitance fanout} -digits 1 \
      > $reports/link_${link}_$check.rpt
  }
}

# INTERFACE SLEWS
# The lane's view times each input's setup at one slew for its interface. A lane pin that sees a slower edge
# in the assembled design would leave the top's own timing optimistic.
# A pin takes the bound of the first pattern that it matches.
set slew_bounds {map_active* 250 rx_tvalid 120 rx_* 50 cfg_* 100 epoch_* 250 rst_n 200 scan_* 250}
set bounded {}
foreach {pattern bound} $slew_bounds {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach lane $lanes {
    foreach pin [get_pins -quiet $lane/$pattern] {
      if {[dict exists $bounded [get_full_name $pin]]} {
        continue
      }
      dict set bounded [get_full_name $pin] $bound
      set inner [string map {[ \[ ] \]} [get_full_name $pin]]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $inner] -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          continue
        }
        incr count
        set slew [get_property $load slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  if {!$count || $worst <= 0.0} {
    result 0 "slew $pattern $scenario: no slew read on $count loads inside the lanes behind their pins"
    continue
  }
  result [expr {$worst <= $bound}] [format "slew %s %s: worst %.1f ps at %s over %d loads (view's bound %d ps)" \
    $pattern $scenario $worst $worst_pin $count $bound]
}

# PATH CLASSES
# Every endpoint counts once, in the class of its worst path. Lane copies are told apart by instance name. A
# spine register is on the fabric side when the tree from the hclk port reaches its clock pin, which also holds
# in shift mode, where one test clock enters both clock ports.
set spine_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_lane* $name]} {
    dict set spine_clock_pins [string range $name 0 [string last / $name]-1] $name
  }
}
set fabric {}
set traced {}
set nets [get_nets -quiet hclk]
if {![llength $nets]} {
  error "path classes $scenario: no net on the hclk port"
}
while {[llength $nets]} {
  set next {}
  foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [string last / $name]-1]
    if {[dict exists $spine_clock_pins $instance] && [dict get $spine_clock_pins $instance] eq $name} {
      dict set fabric $instance 1
    }
    set cell [get_cells -of_objects $pin]
    set view [$cell liberty_cell]
    set tree [expr {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter] || [string match ICG* [$view name]])}]
    if {$tree && ![dict exists $traced $instance]} {
      dict set traced $instance 1
      lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  set nets $next
}
puts "Path classes $scenario: [dict size $fabric] spine registers on the fabric clock"

# {kind where}: {port NAME}, {lane u_laneN} or {spine core|fabric}.
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [list port $name]
  }
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return [list lane $lane]
  }
  set instance [string range $name 0 [string last / $name]-1]
  return [list spine [expr {[dict exists $::fabric $instance] ? "fabric" : "core"}]]
}

proc path_class {from to} {
  lassign [place_of $from] from_kind from_where
  lassign [place_of $to] to_kind to_where
  set ports [lmap {kind where} [list $from_kind $from_where $to_kind $to_where] {
    if {$kind ne "port"} continue
    set where
  }]
  if {[lsearch -glob $ports scan_*] >= 0} { return "scan ports" }
  if {[lsearch -glob $ports ahb_*] >= 0} { return "AHB ports" }
  if {[string match rx* $from_where] && $to_kind eq "lane"} { return "stream input to lane" }
  if {$from_kind eq "lane" && [string match vd* $to_where]} { return "lane to verdict port" }
  if {$from_where eq "core_rst_n"} { return "core reset input" }
  if {[llength $ports]} { return "other ports" }
  switch -- $from_kind,$to_kind {
    lane,lane { return [expr {$from_where eq $to_where ? "lane internal" : "lane to lane"}] }
    spine,lane { return "spine to lane" }
    lane,spine { return "lane to spine" }
  }
  if {$from_where ne $to_where} { return "bridge crossing" }
  return "spine $from_where internal"
}

set classes {}
foreach {check side} {setup max hold min} {
  set worst_end {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set to [get_property $end endpoint]
    set key [get_full_name $to]
    set slack [get_property $end slack]
    if {![dict exists $worst_end $key] || $slack < [lindex [dict get $worst_end $key] 0]} {
      dict set worst_end $key [list $slack [get_property $end startpoint] $to]
    }
  }
  dict for {key entry} $worst_end {
    lassign $entry slack from to
    set class [path_class $from $to]
    dict update classes $class row {
      dict incr row $check,count
      if {$slack < 0} {
        dict incr row $check,failing
      }
      if {![dict exists $row $check,worst] || $slack < [dict get $row $check,worst]} {
        dict set row $check,worst $slack
        dict set row $check,path "[get_full_name $from] -> $key"
      }
    }
  }
}

set file [open $reports/classes.txt w]
puts $file [format "%-24s %10s %10s %8s %10s %10s %8s" "$mode $corner" "setup ps" endpoints failing "hold ps" \
  endpoints failing]
foreach class [lsort [dict keys $classes]] {
  set row [dict get $classes $class]
  set cells {}
  foreach check {setup hold} {
    if {[dict exists $row $check,count]} {
      lappend cells [format %.1f [dict get $row $check,worst]] [dict get $row $check,count] \
        [expr {[dict exists $row $check,failing] ? [dict get $row $check,failing] : 0}]
    } else {
      lappend cells - 0 0
    }
  }
  puts $file [format "%-24s %10s %10s %8s %10s %10s %8s" $class {*}$cells]
}
puts $file ""
foreach class [lsort [dict keys $classes]] {
  foreach check {setup hold} {
    if {[dict exists $classes $class $check,path]} {
      puts $file [format "  %-5s %-24s %8.1f  %s" $check $class [dict get $classes $class $check,worst] \
        [dict get $classes $class $check,path]]
    }
  }
}
close $file
puts "Path classes $scenario: [dict size $classes], written to $reports/classes.txt"

puts "[expr {$failures ? {FAIL} : {PASS}}]  flat timing $scenario: $failures misses"
exit [expr {$failures ? 1 : 0}]
