# one scan flip-flop's SE tied low, as if scan_en had missed it: the chain walk still passes
# through its SI, and only the shift shows the break
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_scan_enable_tie]
set net [odb::dbNet_create $block fault_scan_enable]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "SE of [$flop getName] tied low"
write_db $::env(FAULT_DB)
