source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_stage_corners 5_2_route
set_timing_views $func_sdc
set ::clock_tree_built 1
read_sdc $func_sdc

# routed parasitics at both corners, extracted in a session of their own (flow/lib/routed_extract.tcl), since
# extraction drops the router's patches from the database that this stage writes
read_spef -corner slow $stage_dir/5_3_vt.spef
read_spef -corner fast $stage_dir/5_3_vt.spef

# Both swaps keep the cell's footprint, so placement and wiring stay as routed. Setup paths under their
# margin take faster SLVT cells, and hold paths under theirs slower RVT cells, each only where the other
# side has room.

proc flavour_twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$flavour" twin] || $twin eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# worst slack of any path through the cell, max or min
proc instance_slack {inst property} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set slack [get_property $pin $property]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# the driving cells of each path under the slack, macros and ports left out
proc path_cells {delay slack} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack -group_path_count 100000 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin] || [sta::pin_direction $pin] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
    lappend ends [list [get_full_name [get_property $path_end endpoint]] $cells]
  }
  return $ends
}

# hold is judged in both modes at once, with scan_en free
proc hold_ends {margin} {
  unset_case_analysis [get_ports scan_en]
  set ends [path_cells min $margin]
  set_case_analysis 0 [get_ports scan_en]
  return $ends
}

proc worst_slack {delay} {
  return [get_property [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0] slack]
}

# setup: functional paths under the margin at SS, cells with at least the hold floor to SLVT
set hold_before [dict create]
foreach end [hold_ends $hold_swap_margin] {
  dict set hold_before [lindex $end 0] 1
}
puts [format "routed: setup %.2f ps, hold %.2f ps, %d hold ends under %.1f ps" \
  [worst_slack max] [worst_slack min] [dict size $hold_before] $hold_swap_margin]
set original [dict create]
for {set round 1} {$round <= $setup_swap_rounds} {incr round} {
  set ends [path_cells max $setup_swap_margin]
  set count 0
  foreach inst [lsort -unique [concat {*}[lmap end $ends {lindex $end 1}]]] {
    if {[dict size $original] >= $setup_swap_max_cells} break
    set twin [flavour_twin $inst SL]
    if {$twin eq "NULL" || $twin eq "" || [instance_slack $inst slack_min] < $setup_swap_hold_floor} continue
    dict set original $inst [$inst getMaster]
    $inst swapMaster $twin
    incr count
  }
  puts [format "setup swap round %d: %d ends under %.1f ps, %d cells to SLVT, setup %.2f ps" \
    $round [llength $ends] $setup_swap_margin $count [worst_slack max]]
  if {!$count} break
}

# electrical: the driver of a net whose load pins see more than the slew threshold at either corner moves to
# SLVT where it keeps the hold floor. In run r07 a fanout buffer (BUFx2, 32 loads) read 207 ps on the
# placement estimate and 331 ps at sign-off, against the 320 ps limit.
proc slow_nets {threshold} {
  set drivers {}
  foreach pin [get_pins * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $threshold} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [sta::sta_to_db_inst [$driver instance]]
    }
  }
  return [lsort -unique $drivers]
}
set drivers [slow_nets $slew_swap_threshold]
set count 0
foreach inst $drivers {
  set twin [flavour_twin $inst SL]
  if {$twin eq "NULL" || $twin eq "" || [instance_slack $inst slack_min] < $setup_swap_hold_floor} continue
  dict set original $inst [$inst getMaster]
  $inst swapMaster $twin
  incr count
}
puts [format "slew swap: %d drivers over %.0f ps, %d to SLVT, %d drivers over it after" \
  [llength $drivers] $slew_swap_threshold $count [llength [slow_nets $slew_swap_threshold]]]

# a hold end that the SLVT cells took under the hold margin gets its cells back
for {set pass 1} {$pass <= $setup_swap_rounds} {incr pass} {
  set undone 0
  foreach end [hold_ends $hold_swap_margin] {
    lassign $end name cells
    if {[dict exists $hold_before $name]} continue
    foreach inst $cells {
      if {[dict exists $original $inst]} {
        $inst swapMaster [dict get $original $inst]
        dict unset original $inst
        incr undone
      }
    }
  }
  puts "setup swap settle $pass: $undone cells back"
  if {!$undone} break
}
puts [format "setup swap: %d cells to SLVT, setup %.2f ps" [dict size $original] [worst_slack max]]

# Detailed routing and extraction can take more hold than global route left, at macro inputs most of all,
# so the data cells of each hold path under the margin move to their slower RVT twin. Shift paths are
# judged too, with scan_en free.
set swapped 0
for {set round 1} {$round <= $hold_swap_rounds} {incr round} {
  set ends [hold_ends $hold_swap_margin]
  set count 0
  foreach inst [lsort -unique [concat {*}[lmap end $ends {lindex $end 1}]]] {
    set twin [flavour_twin $inst R]
    if {$twin eq "NULL" || $twin eq "" || [instance_slack $inst slack_max] < $hold_swap_setup_floor} continue
    $inst swapMaster $twin
    incr count
  }
  puts [format "hold swap round %d: %d ends under %.1f ps, %d cells to RVT" $round [llength $ends] $hold_swap_margin $count]
  incr swapped $count
  if {!$count} break
}
puts [format "hold swap: %d cells to RVT; setup %.2f ps, hold %.2f ps" $swapped [worst_slack max] [worst_slack min]]

# A hold end left under the margin is a scan input fed straight from the previous flip-flop, whose setup slack
# lies under the floor above. Its launching flip-flop takes RVT where, after the swap, every path through the
# flip-flop keeps the setup swap margin and no hold end at its inputs falls under the hold margin; otherwise the
# swap is undone. In run r08 seven such ends kept 3.4 to 6 ps at FF.
proc input_hold {inst} {
  set found {}
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
    lappend found [get_property $pin slack_min]
  }
  return $found
}
set flops 0
foreach end [hold_ends $hold_swap_margin] {
  set launch [lindex $end 1 0]
  if {$launch eq "" || ![string match SDFH* [[$launch getMaster] getName]]} continue
  set twin [flavour_twin $launch R]
  if {$twin eq "NULL" || $twin eq ""} continue
  set master [$launch getMaster]
  set before [input_hold $launch]
  $launch swapMaster $twin
  set keep [expr {[instance_slack $launch slack_max] >= $setup_swap_margin}]
  foreach old $before new [input_hold $launch] {
    if {$old ne "INF" && $new ne "INF" && $new < $old && $new < $hold_swap_margin} {
      set keep 0
    }
  }
  if {$keep} {
    incr flops
  } else {
    $launch swapMaster $master
  }
}
puts [format "launching flip-flops: %d to RVT; setup %.2f ps, hold %.2f ps, %d hold ends under %.1f ps" \
  $flops [worst_slack max] [worst_slack min] [llength [hold_ends $hold_swap_margin]] $hold_swap_margin]

save_stage 5_3_vt
