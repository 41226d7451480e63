# Timing model of wkv_engine against the block at its ports
source flow/config.tcl
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set scratch $build/model_check_$corner
array set corner_tag {slow SS fast FF}
set tolerance 5.0

# Ports by interface
# The scan ports carry the functional mode's nominal 100 ps budget.
set interfaces {
  {weight stream} {wgt_tdata[0] wgt_tdata[255] wgt_tvalid wgt_tready}
  activation {act_data[0] act_data[79] act_valid act_ready}
  output {out_data[0] out_data[63] out_valid out_ready}
  {register port} {reg_addr[0] reg_addr[15] reg_ack reg_rdata[0] reg_rdata[31]}
  scan {scan_in[0] scan_in[15] scan_out[0] scan_out[15]}
}

# Worst setup and hold slack through each port in ps, "-" where no
# constrained path passes it, and whether that path passes a macro
proc port_slacks {} {
  set found {}
  foreach {interface names} $::interfaces {
    foreach name $names {
      set port [get_ports $name]
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      foreach {check delay} {setup max hold min} {
        set worst -
        set macro 0
        foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
          set slack [get_property $end slack]
          if {$worst ne "-" && $slack >= $worst} {
            continue
          }
          set worst $slack
          set macro 0
          foreach point [get_property $end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cell] && [string match fake* [get_property $cell ref_name]]} {
              set macro 1
            }
          }
        }
        lappend found [list $name $check $worst $macro]
      }
    }
  }
  return $found
}

if {[info exists ::env(CHECK_SIDE)] && $::env(CHECK_SIDE) eq "model"} {
  # Model side
  # This part runs in sta, which links a netlist on Liberty alone, where
  # openroad would need the technology and the abstract as well. The kit's
  # BUFx2 is read for the driving cell of the constraints.
  read_liberty -max $views/wkv_engine_$corner.lib
  read_liberty -min $views/wkv_engine_${corner}_early.lib
  read_liberty [lsearch -inline -glob [cell_libraries $corner_tag($corner) RVT] *INVBUF*]

  # Wrapper with every port of the model brought to a top port
  set scalars {}
  foreach pin [get_lib_pins */$design/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
      continue
    }
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      if {![info exists direction($base)]} {
        set low($base) $index
        set high($base) $index
      }
      set low($base) [expr {min($low($base), $index)}]
      set high($base) [expr {max($high($base), $index)}]
    } else {
      set base $name
      lappend scalars $base
    }
    set direction($base) [get_property $pin direction]
  }
  set names [lsort [array names direction]]
  set wrapper [open $scratch/wkv_engine_wrapper.v w]
  puts $wrapper "module wkv_engine_wrapper ([join $names {, }]);"
  foreach base $names {
    set range [expr {$base in $scalars ? "" : "\[$high($base):$low($base)\] "}]
    puts $wrapper "  $direction($base) $range$base;"
  }
  puts $wrapper "  $design u_engine ([join [lmap base $names {string cat .$base ($base)}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $scratch/wkv_engine_wrapper.v
  link_design wkv_engine_wrapper

  # Port constraints of the stand-alone SDC
  # Case analysis and the macros' derates name the block's own cells, so
  # only the clocks, uncertainties, loads, drivers, port delays and the
  # global derates are kept. The global derates stand for the top level's
  # own, which apply to the model's clock-to-output arcs.
  set source [open $views/wkv_engine_func_$corner.sdc]
  set ports_sdc [open $scratch/wkv_engine_func_${corner}_ports.sdc w]
  foreach line [split [read $source] "\n"] {
    if {[string match {*\\} $line]} {
      error "$views/wkv_engine_func_$corner.sdc: continued line '$line'"
    }
    if {[regexp {^(create_clock|set_clock_uncertainty|set_input_delay|set_output_delay|set_load|set_driving_cell) } $line]
        || [regexp {^set_timing_derate -cell_delay -net_delay -(early|late) [0-9.]+$} $line]} {
      puts $ports_sdc $line
    }
  }
  close $source
  close $ports_sdc
  read_sdc $scratch/wkv_engine_func_${corner}_ports.sdc
  set_propagated_clock [all_clocks]

  set results [open $scratch/model.txt w]
  puts $results [join [port_slacks] "\n"]
  close $results
  exit
}

# Block side
# clk and reg_clk have no common period. Their crossings are bounded by
# set_max_delay, so the warning for each path between them is dropped.
set_thread_count 4
source $platform/liberty_suppressions.tcl
suppress_message STA 1010
foreach file [cell_libraries $corner_tag($corner) [layout_vts]] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $libraries/$macro.lib
}
read_db $build/final.odb
set_layers

# Parasitics
# The extracted SPEF is the default, and CHECK_SPEF=placement takes the
# placement estimate instead. The SPEF is read ahead of the constraints, so
# that the reference pins that func.sdc picks at the mean clock arrival are
# chosen on the extracted tree. The estimate needs the clocks to tell the
# clock nets apart, so it follows them.
set spef $build/8_eco.spef
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
if {$spef eq "placement"} {
  read_sdc constraints/func.sdc
  estimate_parasitics -placement
  set parasitics "the placement estimate"
} else {
  read_spef $spef
  read_sdc constraints/func.sdc
  set parasitics $spef
}
set_propagated_clock [all_clocks]
set block_slacks [port_slacks]

# Model side, in a session of its own
file mkdir $scratch
file delete -force $scratch/model.txt
set ::env(CHECK_SIDE) model
if {[catch {exec sta -no_init -exit [info script] > $scratch/model.log 2>@1} message]} {
  puts "FAIL: the model session stopped: $message"
  puts "See $scratch/model.log"
  exit 1
}
if {![file exists $scratch/model.txt]} {
  puts "FAIL: the model session wrote no results, see $scratch/model.log"
  exit 1
}
set file [open $scratch/model.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name check slack
  set model_slack($name,$check) $slack
}
close $file

# Comparison
source scripts/check_common.tcl
puts "Timing model against the block, func mode, $corner corner ($corner_tag($corner))"
puts "Block: $build/final.odb with constraints/func.sdc and $parasitics"
puts "Model: $views/wkv_engine_$corner.lib (late) and $views/wkv_engine_${corner}_early.lib (early) in a wrapper with the port constraints of $views/wkv_engine_func_$corner.sdc"
puts [format "%-15s %-6s %11s %11s %11s" port check "block (ps)" "model (ps)" "difference"]
set misses {}
set estimates 0
foreach row $block_slacks {
  lassign $row name check block macro
  set key $name,$check
  if {![info exists model_slack($key)]} {
    lappend misses "$name $check: no result from the model session"
    continue
  }
  set model $model_slack($key)
  set note ""
  if {$macro} {
    set note "  estimate"
    incr estimates
  }
  if {$block eq "-" || $model eq "-"} {
    puts [format "%-15s %-6s %11s %11s %11s%s" $name $check $block $model - $note]
    lappend misses "$name $check: no constrained path on the [expr {$block eq "-" ? "block" : "model"}] side"
    continue
  }
  set difference [expr {$model - $block}]
  puts [format "%-15s %-6s %11.1f %11.1f %+11.1f%s" $name $check $block $model $difference $note]
  if {abs($difference) > $tolerance} {
    lappend misses [format "%s %s: the model is %+.1f ps off the block (limit %.0f ps)" $name $check $difference $tolerance]
  }
}
if {$estimates} {
  puts "$estimates paths marked 'estimate' pass a macro, whose typical-only view makes their figures estimates."
} else {
  puts "No worst path passes a macro, so none rests on the macros' typical-only views."
}

foreach miss $misses {
  fail $miss timing_model
}
if {$failures} {
  puts "model_check: $corner FAILED ($failures)"
  exit 1
}
puts "model_check: $corner passed"
