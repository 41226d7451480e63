# Detailed-routing violations by rule, layer and place
# Reads a violation report of detailed_route (CHECK_DRC) against the
# database that it was routed on (CHECK_DB), and counts the markers by rule
# and layer and by part of the floorplan: at a macro's pin edge (within
# 3 um of the edge that holds its pins), in the ingress strip along the
# south edge, beside the banks, in the centre band between the bank tops
# and the north macros, or between the north macros.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pin_edges {}
set bank_top 0.0
set north_bottom 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  # The pins lie along the master's left edge, which FN and FS turn east.
  set pin_x [expr {[$inst getOrient] in {MY R180} ? $x1 : $x0}]
  lappend pin_edges [list [$inst getName] $pin_x $y0 $y1]
  if {[$master getName] eq "fakeram7_64x256"} {
    set bank_top [expr {max($bank_top, $y1)}]
  } elseif {[$master getName] eq "fakeram_256x128"} {
    set north_bottom [expr {min($north_bottom, $y0)}]
  }
}
set ingress_top [expr {double([[$block getCoreArea] yMin]) / $dbu + 12.0}]

set report [open $::env(CHECK_DRC)]
set rule ""
set markers 0
array set by_rule {}
array set by_place {}
array set by_macro {}
foreach line [split [read $report] "\n"] {
  if {[regexp {violation type: (.*)$} $line -> rule]} {
    set rule [string trim $rule]
    continue
  }
  if {![regexp {bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer]} {
    continue
  }
  incr markers
  incr by_rule([format "%-28s %s" $rule $layer])
  set x [expr {($bx0 + $bx1) / 2}]
  set y [expr {($by0 + $by1) / 2}]
  set place elsewhere
  foreach edge $pin_edges {
    lassign $edge name pin_x y0 y1
    if {abs($x - $pin_x) <= 3.0 && $y >= $y0 - 3.0 && $y <= $y1 + 3.0} {
      set place "macro pin edge"
      incr by_macro($name)
      break
    }
  }
  if {$place eq "elsewhere"} {
    if {$y < $ingress_top} {
      set place "ingress strip"
    } elseif {$y < $bank_top} {
      set place "bank band (channels and gaps)"
    } elseif {$y < $north_bottom} {
      set place "centre band"
    } else {
      set place "north band (between the north macros)"
    }
  }
  incr by_place($place)
}
close $report
if {!$markers} {
  puts "FAIL: no violation markers read from $::env(CHECK_DRC)"
  exit 1
}

puts "Markers: $markers"
puts "By rule and layer:"
foreach key [lsort [array names by_rule]] {
  puts [format "  %-40s %7d" $key $by_rule($key)]
}
puts "By place:"
foreach key [lsort [array names by_place]] {
  puts [format "  %-40s %7d" $key $by_place($key)]
}
puts "At macro pin edges:"
foreach key [lsort [array names by_macro]] {
  puts [format "  %-50s %7d" $key $by_macro($key)]
}
