# Abstract of wkv_engine against the specification's pin edges and layers
source flow/config.tcl
source scripts/check_common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL: $::env(CHECK_LEF) holds no macro $design"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "Macro %s: %.3f x %.3f um" $design [um $width] [um $height]]

# Edges of the specification
# The same port sets as the floorplan's pin constraints
set edge_rules {
  act_* west
  out_* east
  wgt_* south
  clk north
  rst_n north
  reg_* north
  scan_* north
}
proc specified_edge {name} {
  foreach {pattern edge} $::edge_rules {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}

# Edges that a shape touches
proc shape_edges {box} {
  set edges {}
  if {[$box xMin] == 0} {
    lappend edges west
  }
  if {[$box xMax] == $::width} {
    lappend edges east
  }
  if {[$box yMin] == 0} {
    lappend edges south
  }
  if {[$box yMax] == $::height} {
    lappend edges north
  }
  return $edges
}

# Signal pins
set signal_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  set expected [specified_edge $name]
  if {$expected eq ""} {
    fail "signal pin $name has no edge in the specification"
  }
  set pin_edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        fail "signal pin $name has a via, not a plain shape"
        continue
      }
      set layer_name [$layer getName]
      if {[$layer getRoutingLevel] > 7} {
        fail "signal pin $name is on $layer_name"
      }
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        fail "signal pin $name lies outside the outline"
      }
      set edges [shape_edges $box]
      if {![llength $edges]} {
        fail [format "signal pin %s lies off the outline's edge at (%.3f, %.3f)" $name \
          [um [$box xMin]] [um [$box yMin]]]
      }
      foreach edge $edges {
        lappend pin_edges $edge
        set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        lappend along_edge($edge,$layer_name) [um $along]
        set pins_at($edge,$layer_name,$name) 1
      }
    }
  }
  if {$expected ne "" && [llength $pin_edges] && $expected ni $pin_edges} {
    fail "signal pin $name is on the [join [lsort -unique $pin_edges] {, }] edge, the specification puts it $expected"
  }
}
foreach {pattern edge} $edge_rules {
  set found 0
  foreach mterm [$master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    fail "no pin matches $pattern, which the specification puts $edge"
  }
}

puts "Signal pins: $signal_count"
puts [format "  %-6s %-5s %6s  %s" edge layer pins "centres along the edge (um)"]
foreach key [lsort [array names along_edge]] {
  lassign [split $key ,] edge layer
  set centres [lsort -real $along_edge($key)]
  puts [format "  %-6s %-5s %6d  %.3f to %.3f" $edge $layer [llength [array names pins_at $edge,$layer,*]] \
    [lindex $centres 0] [lindex $centres end]]
}

# Supply pins
# Straps closer than 10 um to their neighbour are counted as one bundle.
foreach rail {VDD VSS} {
  set mterm [$master findMTerm $rail]
  if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
    fail "no supply pin $rail"
    continue
  }
  array unset shapes
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes([[$box getTechLayer] getName]) $box
      }
    }
  }
  if {![info exists shapes(M9)]} {
    fail "supply pin $rail has no shape on M9"
  }
  foreach layer [lsort [array names shapes]] {
    set vertical 0
    set centres {}
    set widths {}
    foreach box $shapes($layer) {
      if {[$box getDY] > [$box getDX]} {
        incr vertical
        lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend widths [format %.3f [um [$box getDX]]]
      } else {
        lappend centres [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend widths [format %.3f [um [$box getDY]]]
      }
    }
    set count [llength $shapes($layer)]
    set direction [expr {$vertical == $count ? "vertical" : ($vertical == 0 ? "horizontal" : "mixed")}]
    set axis [expr {$vertical == $count ? "x" : "y"}]
    puts [format "Supply %s %s: %d shapes, %s um wide, %s" $rail $layer $count \
      [join [lsort -unique $widths] /] $direction]

    set bundles {}
    set bundle {}
    foreach centre [lsort -real $centres] {
      if {[llength $bundle] && $centre - [lindex $bundle end] >= 10.0} {
        lappend bundles $bundle
        set bundle {}
      }
      lappend bundle $centre
    }
    lappend bundles $bundle
    set middles [lmap bundle $bundles {expr {([lindex $bundle 0] + [lindex $bundle end]) / 2}}]
    set sizes [lsort -unique -integer [lmap bundle $bundles {llength $bundle}]]
    set inner [lsort -unique [lmap bundle $bundles {
      if {[llength $bundle] < 2} continue
      format %.3f [expr {([lindex $bundle end] - [lindex $bundle 0]) / ([llength $bundle] - 1)}]
    }]]
    set pitches [lsort -unique [lmap a [lrange $middles 0 end-1] b [lrange $middles 1 end] {format %.3f [expr {$b - $a}]}]]
    if {![llength $inner]} {
      set inner -
    }
    if {![llength $pitches]} {
      set pitches -
    }
    puts [format "  %d bundles of %s, straps %s um apart, bundle pitch %s um" [llength $bundles] [join $sizes /] \
      [join $inner /] [join $pitches /]]
    puts "  bundle centres, $axis (um): [join [lmap middle $middles {format %.3f $middle}]]"
  }
}

# Obstructions by layer
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    lappend obstructions([[$box getTechLayer] getName]) $box
  }
}
puts "Obstructions: [array size obstructions] layers"
puts [format "  %-6s %6s  %s" layer shapes "extent (um)"]
foreach layer [lsort -dictionary [array names obstructions]] {
  set boxes $obstructions($layer)
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set whole [expr {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height ? ", the whole outline" : ""}]
  puts [format "  %-6s %6d  (%.3f, %.3f) to (%.3f, %.3f)%s" $layer [llength $boxes] \
    [um $x0] [um $y0] [um $x1] [um $y1] $whole]
}

if {$failures} {
  puts "abstract_report: FAILED ($failures)"
  exit 1
}
puts "abstract_report: passed"
