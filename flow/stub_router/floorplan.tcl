set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / 1000.0}]
set core_lly [expr {[$core yMin] / 1000.0}]
set core_urx [expr {[$core xMax] / 1000.0}]
set core_ury [expr {[$core yMax] / 1000.0}]

# a multiple of 2.16 um is on the row grid and puts the macros' M4 pins on track
set macro_grid_y 2.16

proc pins_mean_y {pattern} {
  set sum 0.0
  set count 0
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2000.0}]
      incr count
    }
  }
  if {!$count} {
    error "no placed pins match $pattern"
  }
  return [expr {$sum / $count}]
}

proc place_at_height {inst x centre} {
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set grid $::macro_grid_y
  set lowest [expr {$grid * ceil($::core_lly / $grid)}]
  set highest [expr {$grid * floor(($::core_ury - $height) / $grid)}]
  set y [expr {min(max($grid * round(($centre - $height / 2) / $grid), $lowest), $highest)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  return [list $x $y [expr {$x + [[$inst getMaster] getWidth] / 1000.0}] [expr {$y + $height}]]
}

# keep-outs: a hard halo on every side, and a partial blockage on the pin side that keeps room for hold buffers.
# The blockage stops short of the row ends, so it leaves the end caps alone.
proc keep_out {box} {
  lassign $box llx lly urx ury
  set halo $::macro_halo
  set channel_urx [expr {$llx - $halo - 0.27}]
  set channel_llx [expr {$channel_urx - $::pin_channel}]
  create_blockage -region [list $channel_llx $lly $channel_urx $ury] -max_density $::pin_channel_density
}

# reorder buffers in two staggered columns, each at the height of its transmit pins, pins facing west
set even_x [expr {$core_llx + $link_column}]
set odd_x [expr {$even_x + 8.36 + $port_channel}]
set buffer_boxes {}
foreach inst [macro_instances fakeregfile_128x64] {
  set port [instance_index $inst {g_port\\?\[(\d+)\\?\]}]
  set x [expr {$port % 2 ? $odd_x : $even_x}]
  set box [place_at_height $inst $x [pins_mean_y "tx${port}_*"]]
  dict set buffer_boxes $port $box
  keep_out $box
}

# transform tables flush with the east edge, table j at the height of links 2j and 2j + 1, pins facing west
foreach inst [macro_instances fakeram7_128x64] {
  set table [instance_index $inst {g_table\\?\[(\d+)\\?\]}]
  set centre [expr {([pins_mean_y "rx[expr {2 * $table}]_*"] + [pins_mean_y "rx[expr {2 * $table + 1}]_*"]) / 2}]
  set x [expr {$core_urx - [[$inst getMaster] getWidth] / 1000.0}]
  keep_out [place_at_height $inst $x $centre]
}

# the channel between the buffer columns carries the odd buffers' pins and the rx buses: keep logic out
# where an even and an odd buffer stand side by side
foreach {even odd} {0 1 2 1 2 3 4 3 4 5} {
  if {![dict exists $buffer_boxes $even] || ![dict exists $buffer_boxes $odd]} continue
  lassign [dict get $buffer_boxes $even] even_llx even_lly even_urx even_ury
  lassign [dict get $buffer_boxes $odd] odd_llx odd_lly odd_urx odd_ury
  set lly [expr {max($even_lly, $odd_lly)}]
  set ury [expr {min($even_ury, $odd_ury)}]
  if {$ury > $lly} {
    create_blockage -region [list [expr {$even_urx + $macro_halo}] $lly [expr {$odd_llx - $macro_halo - $pin_channel}] $ury] -soft
  }
}
