# Deliberate test bug for the scan shift's memory rule (scripts/scan_shift.sh): one parameter memory's read enable tied high
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set enable [$inst findITerm ren_in]
    $enable disconnect
    set tie [odb::dbInst_create $block $tie_master fault_read_tie]
    set net [odb::dbNet_create $block fault_read_enable]
    [$tie findITerm H] connect $net
    $enable connect $net
    puts "[$inst getName] ren_in tied high"
    break
  }
}

write_db $::env(FAULT_OUT)
