# Scan chains of a placed database traced from scan_in to scan_out, and its netlist
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# Next stage of a chain
# Port buffers and repair buffers may sit in a stitch, so the search goes
# through buffers and inverters and counts the inverters. It returns the scan
# inputs and scan outputs that it reaches.
proc next_stage {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet] $inversions]
    } elseif {[regexp {^INV} $master]} {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

# Chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained 0
set broken 0
set table [open $out/chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set inversions 0
  set end "none"
  while {$net ne "NULL"} {
    set stages [next_stage $net $inversions]
    if {[llength $stages] != 1} {
      set end "[llength $stages] branches after $length flops"
      break
    }
    lassign [lindex $stages 0] kind object inversions
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "Chain $chain: broken, $end"
    incr broken
    set length 0
  }
  incr chained $length
  puts $table "$chain $length [expr {$inversions % 2}]"
}
close $table
puts "Scan flops: $scan_flops, on the chains: $chained"

# Netlist
write_verilog $out/netlist.v

if {$broken > 0 || $chained != $scan_flops} {
  exit 1
}
