# Power grid of wkv_engine
source flow/config.tcl
open_stage $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Each rail has bumps at 50 um pitch. Both rails share the bump rows and
# alternate along them, VSS 25 um to the right of VDD, so that each rail
# reaches the top and bottom edges alike; with VSS offset in both directions
# it had only three rows against VDD's four. The array is centred on the die.
# The M9 straps of a rail run under its columns of bumps. A strap offset
# counts to its centre.
set bump_x [expr {fmod($die_width / 2, 50.0)}]
set bump_y [expr {fmod($die_height / 2, 50.0)}]
if {$bump_x > 25.0} {
  set bump_x [expr {$bump_x - 25.0}]
}
if {$bump_y > 25.0} {
  set bump_y [expr {$bump_y - 25.0}]
}
set bumps [open $build/bumps.txt w]
foreach {net x0 y0} [list VDD $bump_x $bump_y VSS [expr {$bump_x + 25.0}] $bump_y] {
  for {set x $x0} {$x < $die_width} {set x [expr {$x + 50.0}]} {
    for {set y $y0} {$y < $die_height} {set y [expr {$y + 50.0}]} {
      puts $bumps [format "%s M9 %.3f %.3f" $net $x $y]
    }
  }
}
close $bumps

# Core grid
# Rails on M1 and M2, M5 and M6 straps as the platform lays them, M7 at twice
# their pitch. M9 carries each rail in bundles of three 1.8 um straps 4 um
# apart under its bump columns (pdngen drops a strap placed 3 um from
# another without a message), since the deck allows at most 2 um of width
# and M9 is thin: a single 1.6 um strap under each bump column left the
# functional workload at 3.1% (VDD) and 4.9% (VSS) of drop in run 6. M8
# has two 1.8 um straps of each rail at every bump row, VDD 6 and 2 um
# below it and VSS 2 and 6 um above, and the same again halfway between
# the rows, so that the bumps of both rails reach M8 where they land. In
# run 7, with M8 bundles of VDD under the bump rows and of VSS halfway,
# the top row's VSS bumps reached M8 only 25 um down the thin M9, and VSS
# dropped 4.8% near the north edge against 2.1% on VDD. The pins for the
# level above are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
set strap_width 1.8
foreach shift {-4.0 0.0 4.0} {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {25.0 - $strap_width}] \
    -pitch 50 -starts_with POWER -offset [expr {$bump_x - $core_x + $shift}]
}
foreach shift {-6.0 -2.0} {
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {8.0 - $strap_width}] \
    -pitch 25 -starts_with POWER -offset [expr {$bump_y - $core_y + $shift}]
}

# Vias
# Cut pitches of 78 nm between M6 and M7 and 114 nm between M8 and M9 keep
# the V6 and V8 arrays at the deck's spacing; pdngen's own are too dense.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# Their supply pins are M4 bars across the whole macro, which the M5 straps
# of the core grid cross and reach through V4. The register files are only
# 8.36 um wide, so one core M5 strap of each rail crossed them, and in run
# 7 the results memory's whole current went through it: 4.8% of VSS drop
# there against 1.05% on average over the block. Over the register files a
# macro grid adds M5 straps at a fifth of the core pitch, tied to the core
# grid's M6.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# Grid connectivity; the cells join the rails once they are legal
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $build/3_pdn.odb
