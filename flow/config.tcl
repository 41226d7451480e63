# Settings shared by the Yosys and OpenROAD stages

set design wkv_engine
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set site asap7sc7p5t

# OpenROAD threads, fixed so that runs repeat
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# Threshold voltages
# Flops are RVT, which keeps hold repair small at the macro inputs and in
# shift. Logic maps to LVT and RVT, and the delay mapping takes
# LVT nearly everywhere: at the slow corner an RVT 8x8 multiply alone takes a
# whole cycle. SLVT stays out of synthesis. It is loaded from placement on,
# for timing repair (at most 35% of the cells) and for the clock tree, whose
# insertion limit an LVT tree missed.
set flop_vt RVT
set logic_vts {LVT RVT}
set repair_vt SLVT
proc layout_vts {} {
  lsort -unique [concat $::flop_vt $::logic_vts $::repair_vt]
}

# Macros, typical view only
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Layers: signals on M2 to M7, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Kit Liberty of one corner (SS, TT or FF) for the given Vt flavours
proc cell_libraries {corner vts} {
  set files {}
  foreach vt $vts {
    lappend files $::libraries/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::libraries/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $::libraries/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $::libraries/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $::libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Liberty of both corners: slow (SS, 0.63 V, 100 C) for setup, fast (FF) for
# hold. The macros' typical view stands in at both.
proc read_corners {} {
  source $::platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach file [cell_libraries $tag [layout_vts]] {
      read_liberty -corner $corner $file
    }
    foreach macro $::macros {
      read_liberty -corner $corner $::libraries/$macro.lib
    }
  }
}

# OpenROAD session on a stage's database with the flow constraints
proc open_stage {odb} {
  set_thread_count $::threads
  read_corners
  read_db $odb
  read_sdc constraints/flow.sdc
  set_layers
}

# Parasitics, routing layers and usable cells
proc set_layers {} {
  source $::platform/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the grid
  # analysis; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

# Scan group of a clock pin: the root gate that it hangs from, through
# buffers, inverters and unit clock gates, or -1 for the ungated clock and
# reg_clk
proc clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock\.root\\?\[(\d)\\?\]\.u_gate\.u_cell$} [$inst getName] -> group]} {
      return $group
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

# Rotation counter clock
# The two counter flops hang on the clock port ahead of the tree and drive
# the scan_group port, whose budget counts from the registers' mean clock
# arrival. BUFx2 delay cells go in front of them, named after prefix, until
# they clock within 30 ps of that mean; after_each runs after each cell.
proc delay_counter_clock {prefix after_each} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set register_clocks {}
  foreach pin [all_registers -clock_pins] {
    if {[clock_group [sta::sta_to_db_pin $pin]] >= 0} {
      lappend register_clocks [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$register_clocks] / [llength $register_clocks]}]
  set counter_pins [get_pins -of_objects [get_cells u_clock.rotation_count*] -filter "name == CLK"]
  lassign [[sta::sta_to_db_inst [lindex [get_cells u_clock.rotation_count*] 0]] getLocation] x y
  set count 0
  while {[get_property [lindex $counter_pins 0] arrival_max_rise] < $mean - 30.0 && $count < 15} {
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $counter_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    eval $after_each
  }
  puts [format "Rotation counter: %d delay cells, clock at %.1f ps against a register mean of %.1f ps" \
    $count [get_property [lindex $counter_pins 0] arrival_max_rise] $mean]
}

# Hold by threshold voltage
# Data cells on paths with less hold slack than the margin, and with 50 ps
# of setup slack to spare, move to a slower threshold voltage (SLVT to LVT,
# LVT to RVT). The flavours share one layout, so no wire changes and the
# extraction stays valid. Returns the names of the swapped cells.
proc slower_master {name} {
  foreach {flavour slower} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$flavour $name]} {
      return [string range $name 0 end-[string length $flavour]]$slower
    }
  }
  return ""
}

proc hold_vt_swaps {margin} {
  set swapped {}
  for {set round 0} {$round < 8 && [worst_slack -min] < $margin} {incr round} {
    # A slack query of its own makes the found paths stale, so their pins
    # are collected first.
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
      lappend paths [lmap point [get_property $path_end points] {get_property $point pin}]
    }
    set swaps {}
    foreach path $paths {
      foreach pin $path {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]] || [$inst getName] in $swapped} {
          continue
        }
        set slower [slower_master [$master getName]]
        if {$slower eq "" || [get_property $pin slack_max] < 50} {
          continue
        }
        dict set swaps [$inst getName] [list $inst $slower]
        break
      }
    }

    if {![dict size $swaps]} {
      break
    }
    dict for {name swap} $swaps {
      lassign $swap inst slower
      puts "Hold swap: $name [[$inst getMaster] getName] to $slower"
      $inst swapMaster [[ord::get_db] findMaster $slower]
      lappend swapped $name
    }
  }
  return $swapped
}

# Routed database, its extraction and the timing on it
# The database is written first, because extraction drops the router's
# patches. The SPEF is read at both corners.
proc write_routed {stage prefix} {
  set reports $::build/reports
  write_db $::build/$stage.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$stage.spef
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
    -format end > $reports/${prefix}_setup_endpoints.txt
  report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
    -format end > $reports/${prefix}_hold_endpoints.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# One buffer in front of the given input pins, at the mean of their places
proc buffer_loads {iterms cell buffer_name net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
    -buffer_name $buffer_name -net_name $net_name
}
