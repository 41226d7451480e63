# Hold buffer area against the standard-cell area of a database with its
# clock tree built
source flow/config.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 10.0
if {[info exists ::env(CHECK_HOLD_LIMIT)]} {
  set limit $::env(CHECK_HOLD_LIMIT)
}

source scripts/check_common.tcl

# Areas
# repair_timing -hold names its buffers hold<N>. The flow's constraints
# leave scan_en free, so these include the shift fixes. Macros, taps,
# end caps and fill are left out of the standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set clock_buffers 0
array set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {![string match BUF* [$master getName]]} {
      fail "hold cell [$inst getName] is a [$master getName], not a buffer"
    }
    incr hold_count
    incr hold_masters([$master getName])
    set hold_area [expr {$hold_area + $area}]
  }
}

# Hold buffers by the endpoints that they delay
# The fan-out of each hold buffer is followed through logic to the pins
# where it ends: macro inputs, a flop's data pin (functional paths), its
# scan input (shift paths between neighbours on a chain), its scan enable,
# a clock gate or an output port. A buffer whose fan-out ends in several
# kinds is counted under each kind joined by a plus sign. CHECK_HOLD_LIST
# names a file that gets each hold buffer with its kind, so that two
# stages' databases can be compared.
proc endpoint_kinds {net} {
  set kinds {}
  set visited {}
  set open_nets [list $net]
  while {[llength $open_nets] && [dict size $visited] < 5000} {
    set net [lindex $open_nets end]
    set open_nets [lrange $open_nets 0 end-1]
    if {[llength [$net getBTerms]]} {
      dict set kinds output_port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set kinds macro 1
      } elseif {[string match ICG* [$master getName]]} {
        dict set kinds clock_gate 1
      } elseif {[$master isSequential]} {
        set names {D data SI scan_in SE scan_enable}
        set pin [[$iterm getMTerm] getName]
        dict set kinds [expr {[dict exists $names $pin] ? [dict get $names $pin] : "flop_$pin"}] 1
      } elseif {![dict exists $visited $inst]} {
        dict set visited $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend open_nets [$output getNet]
          }
        }
      }
    }
  }
  lsort [dict keys $kinds]
}
array set hold_kinds {}
set hold_list {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set kind [join [endpoint_kinds [[$inst findITerm Y] getNet]] +]
    incr hold_kinds($kind)
    lappend hold_list "[$inst getName] $kind"
  }
}
foreach kind [lsort [array names hold_kinds]] {
  puts [format "Endpoints %-32s %6d" $kind $hold_kinds($kind)]
}
if {[info exists ::env(CHECK_HOLD_LIST)]} {
  set list_file [open $::env(CHECK_HOLD_LIST) w]
  puts $list_file [join [lsort $hold_list] "\n"]
  close $list_file
}

# A database before the clock tree has had no hold repair.
if {!$clock_buffers} {
  fail "no clock buffers: the clock tree and its hold repair are not built"
}
if {$cell_area <= 0.0} {
  fail "no standard cells"
} else {
  set share [expr {100.0 * $hold_area / $cell_area}]
  foreach master [lsort [array names hold_masters]] {
    puts [format "%-24s %6d" $master $hold_masters($master)]
  }
  puts [format "Hold buffers %d, %.1f um2 of %.1f um2 standard cells, %.2f%%" \
    $hold_count $hold_area $cell_area $share]
  if {$share >= $limit} {
    fail [format "hold buffers take %.2f%% of the cell area, limit %.1f%%" $share $limit] hold_buffer_area
  }
}

if {$failures} {
  puts "hold_buffers: FAILED ($failures)"
  exit 1
}
puts "hold_buffers: passed"
