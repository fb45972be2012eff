source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# closed database with its extracted parasitics, at the slow, typical and fast corners
set start $::env(ECO_START)
define_corners slow typical fast
foreach {corner scene} {SS slow TT typical FF fast} {
  foreach lib [concat [corner_libs $corner {LVT SLVT RVT}] $macro_libs] {
    read_liberty -corner $scene $lib
  }
}
read_db $start.odb
set ::clock_tree_built 1
read_sdc $func_sdc
foreach scene {slow typical fast} {
  read_spef -corner $scene $start.spef
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# shares as the Vt script counts them, without taps, fill, decap and macros
proc vt_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour
    dict incr counts $flavour
  }
  return $counts
}

# leakage at the typical corner, whole block and standard cells alone; leakage needs no activity
proc report_recovery {label} {
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set power [sta::design_power [sta::find_scene typical]]
  set cell_leakage [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
  puts [format "%s: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, TT leakage %.1f uW (standard cells %.1f uW, macros %.1f uW)" \
    $label $total {*}[lmap flavour {SL L R} {expr {100.0 * [dict get $counts $flavour] / $total}}] \
    [expr {1e6 * [lindex $power 2]}] [expr {1e6 * $cell_leakage}] [expr {1e6 * [lindex $power 18]}]]
}

proc flavour_twin {master flavour} {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

# registers on the same clock nets as the given pins' registers
proc clock_neighbours {pins} {
  set found {}
  foreach pin $pins {
    if {[sta::Pin_is_top_level_port $pin] || [set clock [clock_pin [$pin instance]]] eq ""} continue
    foreach sink [get_pins -of_objects [get_nets -of_objects $clock]] {
      if {![sta::Pin_is_top_level_port $sink]} {
        lappend found [sta::sta_to_db_inst [$sink instance]]
      }
    }
  }
  return [lsort -unique $found]
}

proc sta_instance {inst} {
  return [sta::find_instance [$inst getName]]
}

# worst setup slack of any path through the cell, at any corner
proc instance_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta_instance $inst]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# ends under a floor, with the floor lowered to the start's slack where that was below it already, each
# with the swapped cells that may have taken it there
proc failing_ends {side floor} {
  # a path end is lost once the timer answers any other query, so its points are copied out first
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set key "$::mode $side [get_full_name $endpoint]"
    set allowed [expr {[dict exists $::start_slack $key] ? min($floor, [dict get $::start_slack $key]) : $floor}]
    set slack [get_property $path_end slack]
    if {$slack >= $allowed - 0.01} continue
    set points [lmap point [get_property $path_end points] {list [get_property $point pin] [get_property $point arrival]}]
    lappend ends [list [expr {$allowed - $slack}] [get_property $path_end startpoint] $endpoint $points]
  }

  set failing {}
  foreach end $ends {
    lassign $end shortfall startpoint endpoint points
    if {$side eq "max"} {
      set cells [swapped_on_path $points $endpoint]
    } else {
      set cells [lmap inst [clock_neighbours [list $endpoint $startpoint]] {
        if {![dict exists $::original $inst]} continue
        list $inst 0
      }]
    }
    lappend failing [list $shortfall $cells]
  }
  return $failing
}

proc record_start_slack {} {
  set ::start_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach {side floor} [list max $::eco_setup_floor min $::eco_hold_floor] {
    foreach path_end [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ::start_slack "$::mode $side [get_full_name [get_property $path_end endpoint]]" [get_property $path_end slack]
    }
  }
}

proc undo {inst} {
  $inst swapMaster [dict get $::original $inst]
  dict unset ::original $inst
  dict set ::kept $inst 1
}

# the swapped cells of a setup path, each with the delay that it adds to the path
proc swapped_on_path {points endpoint} {
  set found {}
  set previous_arrival ""
  foreach point $points {
    lassign $point pin arrival
    if {![sta::Pin_is_top_level_port $pin]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $::original $inst] && [sta::pin_direction $pin] eq "output"} {
        if {$previous_arrival eq ""} {
          set previous_arrival [get_property [clock_pin [$pin instance]] arrival_max_rise]
        }
        lappend found [list $inst [expr {$arrival - $previous_arrival}]]
      }
    }
    set previous_arrival $arrival
  }
  if {![sta::Pin_is_top_level_port $endpoint]} {
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    if {[dict exists $::original $inst]} {
      lappend found [list $inst $::eco_flop_setup_cost]
    }
  }
  return $found
}

# the recovery holds every pin to the slew threshold of stage 5_3_vt, 30 ps under Liberty's 320 ps at SS,
# as a margin for the sign-off extraction; set_max_transition tightens the limit that OpenSTA takes from
# Liberty, and each reading of a mode's constraints sets it again
proc hold_slew_margin {} {
  set_max_transition $::slew_swap_threshold [current_design]
}

# swapped drivers of pins over the slew limit or Liberty's capacitance limit, once there are more such pins than at the start
proc electrical_failures {} {
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] <= $::start_electrical} {
    return {}
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $line 0]]] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $::original $inst]} {
        lappend found $inst
      }
    }
  }
  return [lsort -unique $found]
}

# undo swaps until every floor holds again: on a setup path the slowest swapped cells first, until their
# estimated recovery covers the shortfall; at a hold end the swapped flip-flops that share its clock nets;
# at a slew or capacitance violation the swapped driver
proc settle {} {
  for {set pass 1} {$pass <= $::eco_settle_passes} {incr pass} {
    set setup_ends [failing_ends max $::eco_setup_floor]
    set hold_ends [failing_ends min $::eco_hold_floor]
    set undone 0
    foreach entry $setup_ends {
      lassign $entry shortfall cells
      set recovered 0.0
      # the earlier rounds held the floors, so this round's cells are undone first and alone
      set latest {}
      foreach cell $cells {
        if {[dict exists $::round [lindex $cell 0]]} {
          lappend latest $cell
        }
      }
      if {[llength $latest]} {
        set cells $latest
      }
      foreach cell [lsort -real -decreasing -index 1 $cells] {
        lassign $cell inst delay
        if {$recovered >= $shortfall || ![dict exists $::original $inst]} continue
        undo $inst
        incr undone
        set recovered [expr {$recovered + $::eco_recovery * $delay}]
      }
    }
    foreach entry $hold_ends {
      foreach cell [lindex $entry 1] {
        set inst [lindex $cell 0]
        if {[dict exists $::original $inst]} {
          undo $inst
          incr undone
        }
      }
    }
    set drivers [electrical_failures]
    foreach inst $drivers {
      undo $inst
      incr undone
    }
    set failing [expr {[llength $setup_ends] + [llength $hold_ends] + [llength $drivers]}]
    puts "settle pass $pass: $failing ends under the floors, $undone swaps undone"
    if {$undone == 0} {
      return $failing
    }
  }
  return -1
}

# cells that may move to another flavour: logic and flip-flops, never a cell that drives a clock
# drivers of nets whose load pins read more than the threshold of slew at any corner
proc slow_drivers {threshold} {
  set drivers [dict create]
  foreach pin [get_pins * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $threshold} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
    }
  }
  return $drivers
}

# the drivers that stage 5_3_vt moved to SLVT for slew, and any other driver over its threshold, stay as they are
proc recovery_candidates {flavour} {
  set found {}
  set slow [slow_drivers $::slew_swap_threshold]
  puts "[dict size $slow] drivers of nets over $::slew_swap_threshold ps of slew stay out of the recovery"
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [dict exists $slow $inst]} continue
    if {[string match *_ASAP7_75t_$flavour [$master getName]] || [flavour_twin $master $flavour] eq "NULL"} continue
    set drives_clock 0
    foreach pin [get_pins -of_objects [sta_instance $inst] -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend found $inst
    }
  }
  return $found
}

# every candidate whose paths keep the threshold moves to the flavour at once, and settle takes back the excess
proc recovery_round {candidates flavour threshold} {
  set chosen {}
  foreach inst $candidates {
    if {![dict exists $::original $inst] && ![dict exists $::kept $inst] && [instance_slack $inst] >= $threshold} {
      lappend chosen $inst
    }
  }
  set ::round [dict create]
  foreach inst $chosen {
    dict set ::round $inst 1
    dict set ::original $inst [$inst getMaster]
    $inst swapMaster [flavour_twin [$inst getMaster] $flavour]
  }
  puts "round at $threshold ps: [llength $chosen] cells to $flavour"
  return [settle]
}

# one session holds both modes: each mode's constants are taken off before the other's are read
proc use_mode {name} {
  if {$name eq "func"} {
    unset_case_analysis [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    read_sdc $::func_sdc
  } else {
    read_shift_constraints $::shift_sdc
  }
  hold_slew_margin
  set ::mode $name
}

set mode func
hold_slew_margin
set start_slack [dict create]
set original [dict create]
set kept [dict create]
set round [dict create]
source $::env(DESIGN_DIR)/eco.tcl

# outputs beside the closed database's, streamed by make
write_db $stage_dir/7_eco.odb
write_def $stage_dir/7_eco.def
write_verilog $stage_dir/7_eco.v
report_recovery "after recovery"
