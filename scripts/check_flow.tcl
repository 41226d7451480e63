# Flow check of a placed database against one mode's constraints: names that
# match nothing, unconstrained endpoints, clock pins without a rising clock
# edge, scan enables, macro legality and supply connections
source flow/config.tcl
set_thread_count $threads
set sdc $::env(CHECK_SDC)
set scan_enable $::env(CHECK_SCAN_ENABLE)
read_corners
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Names that match nothing
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {WARNING.* not found} $line]} {
    fail "$sdc: $line"
  }
}

# Unconstrained endpoints
# OpenSTA also lists endpoints and inputs whose only bound is a
# set_max_delay from an asynchronous input. Those are accepted where such a
# path is found, and so are the scan flops' SE pins where the flow leaves
# scan_en free, since its constraints exclude them by a false path.
proc bounded {direction name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  expr {$object ne "" && [llength [find_timing_paths $direction $object -path_delay max]] > 0}
}
proc scan_enable_pin {name} {
  set pin [get_pins -quiet $name]
  expr {$pin ne "" && [get_property $pin lib_pin_name] eq "SE" &&
    [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]}
}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  set left {}
  foreach name [lrange $error 1 end] {
    if {[string match "*unconstrained endpoints*" $message] && [bounded -to $name]} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $message] && $scan_enable eq "X" && [scan_enable_pin $name]} {
      continue
    }
    if {[string match "*missing set_input_delay*" $message] && [bounded -from $name]} {
      continue
    }
    lappend left $name
  }
  if {[llength $left]} {
    fail "$sdc: $message [lrange $left 0 9]"
  }
}

# Rising clock edge at every register and macro clock pin
# A clock gate whose enable is held at 1 by case analysis passes no rising
# edge in OpenSTA, and the registers behind it would go untimed unseen.
proc rises {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found 0
  while {[$paths has_next]} {
    if {[regexp {\^ \(clock } [[$paths next] tag]]} {
      set found 1
    }
  }
  $paths finish
  return $found
}
sta::worst_slack_cmd max
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set clock_pins [concat [all_registers -clock_pins] \
  [get_pins -of_objects $macro_cells -filter "name == clk || name == rclk || name == wclk"]]
set stopped {}
foreach pin $clock_pins {
  if {![rises $pin]} {
    lappend stopped [get_full_name $pin]
  }
}
if {[llength $stopped]} {
  fail "$sdc: [llength $stopped] clock pins see no rising clock edge: [lrange $stopped 0 9]"
}
puts "Clock pins with a rising clock edge: [expr {[llength $clock_pins] - [llength $stopped]}] of [llength $clock_pins]"

# Scan enables
# The flow leaves them free (X); the sign-off modes hold every scan flop's
# SE at their value of scan_en.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
  fail "no scan flops"
}
foreach pin [get_pins -of_objects $scan_flops -filter "name == SE"] {
  set value [sta::pin_case_logic_value $pin]
  if {$value ne $scan_enable} {
    fail "$sdc: [get_full_name $pin] is '$value', expected '$scan_enable'"
    break
  }
}

# Macros
# Placed and fixed inside the core, never turned by 90 degrees, and
# overlapping no other macro
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies
# Every instance's VDD and VSS pins sit on the supply nets, and each net's
# grid is in one piece.
set unconnected {}
foreach inst [$block getInsts] {
  foreach {pin net} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      lappend unconnected [$inst getName]/$pin
    }
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins off their nets: [lrange $unconnected 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  puts "check_flow: $sdc FAILED ($failures)"
  exit 1
}
puts "check_flow: $sdc passed"
