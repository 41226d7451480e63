# Deliberate test bug for the floorplan check (scripts/check_floorplan.tcl): one input memory turned by 90 degrees
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *token_shift* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned to [$inst getOrient]"
    break
  }
}

write_db $::env(FAULT_OUT)
