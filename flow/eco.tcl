# Timing ECO of wkv_engine on the routed database
source flow/config.tcl
set ::clock_tree_built 1
open_stage $build/8_route.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Routed parasitics
# The routing stage's extraction, read at both corners, replaces the
# global-route estimate that the last repair saw.
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Macro clock sources
# A macro's clock must come through buffers alone from its group's root
# gate. The tree stage of run 6 hung the three input memories below the
# token shift's unit clock gate, which stops their clock while the unit
# idles. Such a macro's own buffer chain is moved up to the net that feeds
# that gate's clock pin.
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
set moved_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set chain_input $iterm
    set net [$iterm getNet]
    while {[llength [$net getITerms]] == 2 && [is_buffer [[$net getFirstOutput] getInst]]} {
      set chain_input [[[$net getFirstOutput] getInst] findITerm A]
      set net [$chain_input getNet]
    }
    set source $net
    while {[$source getFirstOutput] ne "NULL" && [is_buffer [[$source getFirstOutput] getInst]]} {
      set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    set gate [[$source getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clock.root* [$gate getName]]} {
      continue
    }
    set parent [[$gate findITerm CLK] getNet]
    $chain_input disconnect
    $chain_input connect $parent
    dict set moved_nets [$net getName] $net
    dict set moved_nets [$parent getName] $parent
    puts "[$inst getName]/[[$iterm getMTerm] getName]: moved from below [$gate getName] to [$parent getName]"
  }
}

# Rotation counter clock
# The two counter flops hang on the clock port ahead of the tree, so they
# clock about 220 ps before the mean of the registers, and they drive the
# scan_group port. Delay cells in front of them bring them within 30 ps of
# that mean, where the port's budget counts from.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[clock_group [sta::sta_to_db_pin $pin]] >= 0} {
    lappend register_clocks [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$register_clocks] / [llength $register_clocks]}]
set counter_pins [get_pins -of_objects [get_cells u_clock.rotation_count*] -filter "name == CLK"]
set counter_cell [lindex [get_cells u_clock.rotation_count*] 0]
lassign [[sta::sta_to_db_inst $counter_cell] getLocation] x y
set counter_delays 0
while {[get_property [lindex $counter_pins 0] arrival_max_rise] < $mean - 30.0 && $counter_delays < 15} {
  incr counter_delays
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $counter_pins \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name clkdelay_counter_$counter_delays -net_name clknet_counter_$counter_delays
}
puts [format "Rotation counter: %d delay cells, clock at %.1f ps against a register mean of %.1f ps" \
  $counter_delays [get_property [lindex $counter_pins 0] arrival_max_rise] $mean]

# Repair
# Slew and capacitance first, then setup and hold. Cells and places are
# recorded first, so that only the nets of new, resized
# or moved cells lose their wires and are routed again.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

set touched $moved_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
write_db $build/8_eco.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_eco.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/eco_setup_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/eco_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
