source $::env(DESIGN_DIR)/setup.tcl

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# flow settings
check {$core_utilization == 0.52} "starting utilization setting is 52% ($core_utilization)"
check {$aspect_ratio == 1.5} "aspect ratio setting is 1.5 ($aspect_ratio)"
check {$top_routing_layer eq "M7" && [lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"} \
  "signals and clock route up to M7 ($signal_layers, $clock_layers)"
check {$link_layers eq {M4 M6}} "link pins alternate M4 and M6 ($link_layers)"
check {$scan_chains == 8} "eight scan chains ($scan_chains)"

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
check {abs($floorplan_utilization - 52.0) <= 1.0} [format "utilization at the floorplan is near 52%% (%.1f%%)" $floorplan_utilization]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "placed utilization %.1f%%" [utilization $block]]

# outline
set ratio [expr {[$die dy] / double([$die dx])}]
check {abs($ratio - 1.5) <= 0.015} [format "die is a 1.5:1 rectangle, long edge west (%.2f x %.2f um, %.3f)" [microns [$die dx]] [microns [$die dy]] $ratio]

# macros: pins west toward the logic, keep-outs around them
set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set blockages [$block getBlockages]
set buffer_columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set west 0
  set elsewhere 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {abs($x - [$box xMin]) <= 100} { incr west } else { incr elsewhere }
  }
  check {$west > 0 && $elsewhere == 0} "$name has its $west signal pins on its west side, toward the logic"

  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr rows_inside
    }
  }
  check {$rows_inside == 0} "$name keeps a [format %.2f $macro_halo] um halo free of rows"

  set channel 0
  foreach blockage $blockages {
    set blockage_box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage_box xMax] <= [$box xMin] && [$blockage_box xMax] >= [$box xMin] - 2 * $halo &&
        [$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax]} {
      set channel 1
    }
  }
  check {$channel} "$name has a partial blockage along its pin side"

  if {[$master getName] eq "fakeram7_128x64"} {
    check {[$box xMax] == [$core xMax]} "$name is flush with the east edge of the core"
  } else {
    regexp {g_port\\?\[(\d+)\\?\]} $name -> port
    dict set buffer_columns $port [$box xMin]
  }
}
set even_x [lsort -unique [lmap port {0 2 4} {dict get $buffer_columns $port}]]
set odd_x [lsort -unique [lmap port {1 3 5} {dict get $buffer_columns $port}]]
check {[llength $even_x] == 1 && [llength $odd_x] == 1 && $even_x < $odd_x} "reorder buffers stand in two columns, even ports nearer the west edge"

# link pins: west edge, link order north to south, alternating M4 and M6
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}
set expected {}
foreach link {rx0 tx0 rx1 tx1 rx2 tx2 rx3 tx3 rx4 tx4 rx5 tx5 rx6 rx7} {
  set width [expr {[string match rx* $link] ? 32 : 64}]
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend expected "${link}_data\[$bit\]"
  }
  lappend expected ${link}_valid [expr {[string match rx* $link] ? "${link}_frame" : "${link}_last"}] ${link}_ready
}
set off_edge {}
set placed {}
foreach name $expected {
  set box [pin_box $name]
  if {$box eq "" || [lindex $box 0] != [$die xMin]} {
    lappend off_edge $name
    continue
  }
  lappend placed [list $name [expr {([lindex $box 1] + [lindex $box 3]) / 2}] [lindex $box 4]]
}
check {![llength $off_edge]} "every link pin is on the west edge (off it: [lrange $off_edge 0 4])"
set north_to_south [lmap entry [lsort -integer -decreasing -index 1 $placed] {lindex $entry 0}]
set first_wrong [lsearch -exact -not [lmap a $north_to_south b [lrange $expected 0 [expr {[llength $north_to_south] - 1}]] {expr {$a eq $b}}] 1]
check {$north_to_south eq $expected} "link pins run rx0, tx0 ... rx5, tx5, rx6, rx7 from north to south, bits together (first out of order: [lindex $north_to_south $first_wrong])"
set layers [lmap entry [lsort -integer -decreasing -index 1 $placed] {lindex $entry 2}]
set alternating 1
for {set index 1} {$index < [llength $layers]} {incr index} {
  if {[lindex $layers $index] eq [lindex $layers $index-1] || [lindex $layers $index] ni {M4 M6}} {
    set alternating 0
  }
}
check {$alternating} "link pins alternate between M4 and M6"

# south edge pins
set south {clk rst_n scan_en err}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set misplaced {}
foreach name $south {
  set box [pin_box $name]
  if {$box eq "" || [lindex $box 1] != [$die yMin]} {
    lappend misplaced $name
  }
}
check {![llength $misplaced]} "clock, reset, scan and error pins are on the south edge (off it: $misplaced)"
set clock_box [pin_box clk]
set clock_x [expr {([lindex $clock_box 0] + [lindex $clock_box 2]) / 2}]
check {abs($clock_x - ([$die xMin] + [$die xMax]) / 2) <= 1000} [format "clk is at the centre of the south edge (%.2f um)" [microns $clock_x]]

# pins and supply wires stay on M7 and below
set routing_levels [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set routing_levels [$layer getName] [$layer getRoutingLevel]
}
set top_level [dict get $routing_levels M7]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
check {![llength $high]} "pins and supply wires stay on M1 to M7 ([lsort -unique $high])"
set supply_layers {}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
check {[lsort -unique $supply_layers] eq "M7"} "supply pins are on M7 ([lsort -unique $supply_layers])"

# at least two M5 straps of each supply cross every reorder buffer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set straps {}
  foreach name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] <= [$box yMin] + 1000 && [$wire yMax] >= [$box yMax] - 1000} {
          incr count
        }
      }
    }
    lappend straps $name $count
  }
  check {[dict get $straps VDD] >= 2 && [dict get $straps VSS] >= 2} "M5 straps cross [$inst getName] ($straps)"
}

# scan: every flop has a scan twin, eight balanced chains from scan_in to scan_out, each gated by scan_en
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    incr scan
  }
}
check {![llength $plain] && $scan > 0} "all $scan flip-flops are scan flip-flops (others: [lrange $plain 0 4])"

set enable [[$block findBTerm scan_en] getNet]
set loose_enable 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] ne $enable} {
    incr loose_enable
  }
}
check {$loose_enable == 0} "scan_en reaches every SE pin ($loose_enable missing)"

# the flop whose SI the net drives, or "end" where the net reaches scan_out through the AND with
# scan_en and the port buffer
proc drives_port_buffer {net end} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]] &&
        [[$inst findITerm Y] getNet] eq $end} {
      return 1
    }
  }
  return 0
}
proc next_on_chain {net end} {
  set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend flops $inst
    } elseif {$pin eq "A" && [string match AND2* $master] && [[$inst findITerm B] getNet] eq $enable &&
              [drives_port_buffer [[$inst findITerm Y] getNet] $end]} {
      return end
    }
  }
  return [expr {[llength $flops] == 1 ? [lindex $flops 0] : ""}]
}
set lengths {}
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set next [next_on_chain $net $end]
  while {$next ne "" && $next ne "end" && $length <= $scan} {
    incr length
    set next [next_on_chain [[$next findITerm QN] getNet] $end]
  }
  check {$next eq "end"} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flip-flops)"
  lappend lengths $length
  incr on_chain $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check {$on_chain == $scan && $longest - $shortest <= 1} "chains are balanced and hold every scan flip-flop ($on_chain of $scan, lengths $lengths)"

if {$failures} {
  puts "check_targets: $failures failures"
  exit 1
}
puts "check_targets: all targets met"
