set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

proc snap {value pitch offset} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# link pins, north to south in link order, each link's bits together
set links {rx0 tx0 rx1 tx1 rx2 tx2 rx3 tx3 rx4 tx4 rx5 tx5 rx6 rx7}
set link_pins {}
foreach link $links {
  if {[string match rx* $link]} {
    for {set bit 31} {$bit >= 0} {incr bit -1} {
      lappend link_pins "${link}_data\[$bit\]"
    }
    lappend link_pins ${link}_valid ${link}_frame ${link}_ready
  } else {
    for {set bit 63} {$bit >= 0} {incr bit -1} {
      lappend link_pins "${link}_data\[$bit\]"
    }
    lappend link_pins ${link}_valid ${link}_last ${link}_ready
  }
}

# alternate M4 and M6, each pin on its own layer's track
set track_pitch {M4 0.048 M6 0.064}
set track_offset {M4 0.012 M6 0.016}
set edge_margin 1.5
set pitch [expr {($die_height - 2 * $edge_margin) / ([llength $link_pins] - 1)}]
set index 0
foreach pin $link_pins {
  set layer [lindex $link_layers [expr {$index % 2}]]
  set y [snap [expr {$die_height - $edge_margin - $index * $pitch}] [dict get $track_pitch $layer] [dict get $track_offset $layer]]
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -pin_size [list $pin_length [expr {[dict get $track_pitch $layer] / 2}]] -force_to_die_boundary
  incr index
}

# south edge: clock at the centre with reset and scan enable beside it, each chain's ports at the foot of its strip
set centre [expr {$die_width / 2}]
set south_pins [list clk $centre rst_n [expr {$centre - 2.0}] scan_en [expr {$centre + 2.0}] err [expr {$centre + 4.0}]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set foot [expr {($chain + 0.5) * $die_width / $scan_chains}]
  lappend south_pins "scan_in\[$chain\]" [expr {$foot - 1.0}] "scan_out\[$chain\]" [expr {$foot + 1.0}]
}
foreach {pin x} $south_pins {
  place_pin -pin_name $pin -layer $south_layer -location [list [snap $x 0.048 0.012] 0] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}
