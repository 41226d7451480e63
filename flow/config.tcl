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
