# the scan twin has two more pins, so each flop is rebuilt under its own name
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_flop_map $name]} continue
    set twin [$db findMaster [dict get $::scan_flop_map $name]]
    if {$twin eq "NULL"} {
      error "scan twin of $name is not in the libraries"
    }
    set instance_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# scan flops as {x y instance}
proc placed_scan_flops {} {
  set flops {}
  foreach inst [scan_flops] {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  return $flops
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# a chain runs up and down the columns of its strip, so it starts and ends at the south edge
proc chain_order {flops columns} {
  set per_column [expr {int(ceil(double([llength $flops]) / $columns))}]
  set by_x [lsort -integer -index 0 $flops]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set group [lsort -integer -index 1 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    if {$column % 2} {
      set group [lreverse $group]
    }
    lappend order {*}[lmap entry $group {lindex $entry 2}]
  }
  return $order
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan_out stands tied low in the rtl: its port buffer, or a new one, takes the chain's last output
proc connect_chain_end {port chain_net} {
  set block [ord::get_db_block]
  set net [port_net $port]
  set driver [net_driver $net]
  set tie NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie [[$buffer findITerm A] getNet]
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
      set tie $net
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_[string map {[ _ ] {}} $port]"]
    connect_pin $buffer Y $net
  }

  # the chain reaches scan_out through an AND with scan_en, so the port stays low in function
  # instead of showing a data register that reset does not clear
  set index [string map {[ _ ] {}} $port]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  connect_pin $gate A $chain_net
  connect_pin $gate B [port_net scan_en]
  connect_pin $gate Y $gated
  connect_pin $buffer A $gated
  set last_flop [[net_driver $chain_net] getInst]
  $gate setLocation {*}[$last_flop getLocation]
  $gate setPlacementStatus PLACED
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $tie
    }
  }
  if {[$buffer getPlacementStatus] eq "NONE"} {
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
  }
}

proc stitch_scan_chains {chains} {
  set flops [lsort -integer -index 0 [placed_scan_flops]]
  set count [llength $flops]
  set enable [port_net scan_en]
  foreach entry $flops {
    connect_pin [lindex $entry 2] SE $enable
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set order [chain_order $strip 4]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      connect_pin $inst SI $previous
      set previous [[$inst findITerm QN] getNet]
    }

    connect_chain_end "scan_out\[$chain\]" $previous
    lappend lengths [llength $order]
  }
  return $lengths
}
