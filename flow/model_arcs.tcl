# Timing model arcs from the block's own timing
# write_timing_model sets the mode's derates aside and keeps the ports'
# driving cells, so its checks are nominal and every arc counts the
# driving cell of the clock port (about 18 ps at SS), which the top level
# adds again at the model's pin. Here the check arcs are replaced with the
# block's derated margins, and the clock-to-output tables are moved to the
# block's nominal arrivals, all measured from the first load of each port,
# after the driving cell. The top level applies its own OCV derates to the
# clock-to-output arcs. One Liberty table serves both the late and the
# early analysis, so the late view carries the latest arrivals and a second
# view, read with -min, the earliest. Sourced by flow/views.tcl with the
# func constraints, corner and views folder set.

suppress_message STA 1010
set late_lib $views/wkv_engine_$corner.lib
set early_lib $views/wkv_engine_${corner}_early.lib

# Arrival at the first loads of a port, after its driving cell
proc load_arrival {port_name property} {
  set loads [get_pins -quiet -of_objects [get_nets $port_name] -filter "direction == input"]
  if {![llength $loads]} {
    error "port $port_name: no load found on its net"
  }
  set values [lmap pin $loads {get_property $pin $property}]
  if {[string match *max* $property]} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

set clock_names {clk reg_clk}
set clock_ports [get_ports $clock_names]
foreach name $clock_names {
  set clock_late($name) [load_arrival $name arrival_max_rise]
  set clock_early($name) [load_arrival $name arrival_min_rise]
}

# Derated check margins of the clocked inputs
# With no uncertainty, a setup margin is the data delay less the capture
# clock's early latency plus the setup time, and a hold margin is the late
# latency less the early data delay plus the hold time, each with the
# clock's latency counted from its pin. The resets and scan_en are bounded
# by a maximum delay, not by a clock, and keep the nominal arcs.
set_clock_uncertainty 0 [all_clocks]
set unclocked {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  set name [get_name $port]
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {[get_property $end startpoint_clock] in {"" NULL}} {
          lappend unclocked $name
          continue
        }
        set clock [get_name [get_property $end endpoint_clock]]
        set slack [get_property $end slack]
        set data_start [get_property [lindex [get_property $end points] 1] arrival]
        if {$check eq "setup"} {
          set period [get_property [get_clocks $clock] period]
          set margin [expr {$period - $slack - $data_start + $clock_early($clock)}]
        } else {
          set margin [expr {$data_start - $slack - $clock_late($clock)}]
        }
        set key "$name,$clock,$check,$edge"
        if {![info exists margins($key)] || $margin > $margins($key)} {
          set margins($key) $margin
        }
      }
    }
  }
}
set unclocked [lsort -unique $unclocked]

# Nominal arrivals at the outputs and at the clock pins' loads
unset_timing_derate
foreach name $clock_names {
  set clock_nominal($name,max) [load_arrival $name arrival_max_rise]
  set clock_nominal($name,min) [load_arrival $name arrival_min_rise]
}
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set output_arrival([get_name $port],$edge,$side) [get_property $pin arrival_${side}_$edge]
    }
  }
}

# The outputs' load, from the constraints, at which the tables are matched
set source [open constraints/func.sdc]
set found [regexp {\nset_load (\S+) \[all_outputs\]} [read $source] -> output_load]
close $source
if {!$found} {
  error "constraints/func.sdc: no set_load on all outputs"
}

# Value of a one-axis table at a load, by linear interpolation
proc table_value {loads values load} {
  set count [llength $loads]
  for {set i 1} {$i < $count - 1 && [lindex $loads $i] < $load} {incr i} {}
  set x0 [lindex $loads [expr {$i - 1}]]
  set x1 [lindex $loads $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Both views from the nominal model
set source [open $late_lib]
set lines [split [read $source] "\n"]
close $source
foreach side {max min} file [list $late_lib $early_lib] {
  set pin ""
  set related ""
  set type ""
  set table ""
  set capacitance 0
  set checks 0
  set tables 0
  set kept {}
  set written {}
  foreach line $lines {
    if {[regexp {^(\s*)library\s*\(\s*"?([^")]+)"?\s*\)} $line -> indent library] && $side eq "min"} {
      set line "${indent}library (${library}_early) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> value] && $type eq ""} {
      set capacitance $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> table]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
      set loads [split [string map {" " ""} $index] ","]
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent text]} {
      set values [split [string map {" " ""} $text] ","]
      switch -glob -- $type {
        setup_rising - hold_rising {
          set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
          set key "$pin,$related,$check,$table"
          if {[info exists margins($key)]} {
            set values [list [format %.5f $margins($key)]]
            incr checks
          } elseif {$pin in $unclocked} {
            lappend kept $key
          } else {
            error "model arc $key: no $check margin from the block"
          }
        }
        rising_edge {
          set target [expr {$output_arrival($pin,$table,$side) - $clock_nominal($related,$side)}]
          set shift [expr {$target - [table_value $loads $values [expr {$output_load + $capacitance}]]}]
          set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
          incr tables
        }
        max_clock_tree_path {
          set values [lmap value $values {format %.5f [expr {$value - $clock_nominal($pin,max)}]}]
        }
        min_clock_tree_path {
          set values [lmap value $values {format %.5f [expr {$value - $clock_nominal($pin,min)}]}]
        }
        default {
          error "model arc $pin $related $type: no rule for it"
        }
      }
      set line "${indent}values(\"[join $values {,}]\");"
      set table ""
    }
    lappend written $line
  }
  set out [open $file w]
  puts -nonewline $out [join $written "\n"]
  close $out
  puts "Wrote $file: $checks check values derated, $tables clock-to-output tables on the $side arrivals"
}
puts "Nominal check arcs kept for the unclocked inputs: [join [lsort -unique $kept] {, }]"
