read_db $::env(CHECK_DB)
set eco [expr {[info exists ::env(VT_ECO)] && $::env(VT_ECO) eq "1"}]

# standard cells by flavour, without taps, fill and macros
set counts [dict create SLVT 0 LVT 0 RVT 0]
set flavours {SL SLVT L LVT R RVT}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    error "no flavour in cell $name"
  }
  dict incr counts [dict get $flavours $suffix]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [dict map {flavour count} $counts {expr {100.0 * $count / $total}}]
puts [format "%d cells: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $total \
  [dict get $share SLVT] [dict get $share LVT] [dict get $share RVT]]

# SLVT at most 32% always, RVT at least 35% once the leakage recovery has run
set failures 0
if {[dict get $share SLVT] > 32.0} {
  puts "FAIL: SLVT share above 32%"
  incr failures
}
if {[dict get $share RVT] < 35.0} {
  puts [format "%s: RVT share below 35%%%s" [expr {$eco ? "FAIL" : "note"}] [expr {$eco ? "" : " (required after the leakage recovery only)"}]]
  incr failures $eco
}
if {$failures} {
  puts "vt_shares: FAIL"
  exit 1
}
puts "vt_shares: pass"
