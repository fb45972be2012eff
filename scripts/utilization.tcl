# standard cells and macros over the core area, with taps and fill reported apart
proc utilization {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set cells 0.0
  set physical 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {[$core dx] * double([$core dy])}]
  set units [[$db getTech] getDbUnitsPerMicron]
  return [list [expr {100.0 * $cells / $core_area}] [expr {100.0 * $physical / $core_area}] \
    [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
}

set failures 0
lassign [utilization $::env(CHECK_FLOORPLAN_DB)] start taps width height
puts [format "floorplan: core %.2f x %.2f um, %.3f:1, utilization %.1f%% (%.1f%% more in taps)" \
  $width $height [expr {$height / $width}] $start $taps]

# the core's long edge is the west one
if {abs($height / $width - 1.5) > 0.015} {
  puts "FAIL: the core is not a 1.5:1 rectangle standing on its long west edge"
  incr failures
}
if {abs($start - 52.0) > 1.0} {
  puts "FAIL: starting utilization is not within one point of 52%"
  incr failures
}

lassign [utilization $::env(CHECK_DB)] final taps
puts [format "%s: utilization %.1f%% (%.1f%% more in taps and fill)" [file rootname [file tail $::env(CHECK_DB)]] $final $taps]
if {$failures} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: pass"
