# a fifth transform table in the floorplan, as if the synthesized area had grown without the outline
read_db $::env(DATABASE)
set master [[ord::get_db] findMaster fakeram7_128x64]
odb::dbInst_create [ord::get_db_block] $master fault_extra_table
puts "added [$master getName], [expr {[$master getWidth] * [$master getHeight] / 1e6}] um2"
write_db $::env(FAULT_DB)
