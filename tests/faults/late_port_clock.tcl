# four delay cells between the clock and the register that drives rx0_ready
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# from the port back through buffers to its register
set net [[$block findBTerm rx0_ready] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
if {$driver eq ""} {
  error "no register behind rx0_ready"
}

set clock_pin [$driver findITerm CLK]
set net [$clock_pin getNet]
lassign [$driver getLocation] x y
set master [$db findMaster HB4xp67_ASAP7_75t_L]
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block $master fault_clock_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_delay_net_$index]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "clock of [$driver getName] delayed by four [$master getName]"
write_db $::env(FAULT_DB)
