# leakage recovery: cells with slack to spare move to RVT, the slowest flavour, until the
# specification's share is reached; a swap that costs setup or hold below the margins is undone
set rvt_target 0.35
set setup_spare 80
set hold_spare 20

proc flavour_twin {master flavour} {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

proc instance_slack {inst side} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set cells 0
set rvt 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_R [$master getName]]} {
    incr rvt
  } elseif {[flavour_twin $master R] ne "NULL"} {
    lappend candidates [list [instance_slack $inst max] $inst]
  }
}
puts [format "rvt share before recovery %.1f %%" [expr {100.0 * $rvt / $cells}]]

foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack inst
  if {$rvt >= $rvt_target * $cells || $slack < $setup_spare} break
  set original [$inst getMaster]
  $inst swapMaster [flavour_twin $original R]
  if {[instance_slack $inst max] < $setup_spare / 2 || [instance_slack $inst min] < $hold_spare} {
    $inst swapMaster $original
  } else {
    incr rvt
  }
}
puts [format "rvt share after recovery %.1f %%" [expr {100.0 * $rvt / $cells}]]
