# the unit of a register or port: its instance path with generate indices folded
proc timing_unit {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    regsub {\[\d+\]$} [get_full_name $pin] {} name
    regsub {^(rx|tx)\d+_} $name {\1*_} name
    return "port $name"
  }
  set name [get_full_name [$pin instance]]
  set parts [split [string map {\\ {}} $name] .]
  set path [join [lrange $parts 0 end-1] .]
  regsub -all {\[\d+\]} $path {[*]} path
  return [expr {$path eq "" ? "top" : $path}]
}

proc cell_counts {} {
  set counts [dict create cells 0 area 0.0 flops 0 buffers 0 slvt 0 lvt 0 rvt 0 taps 0 macros 0 macro_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[string match BUF* $name] || [string match HB* $name]} { dict incr counts buffers }
    if {[string match *_SL $name]} { dict incr counts slvt } elseif {[string match *_L $name]} { dict incr counts lvt } else { dict incr counts rvt }
  }
  return $counts
}

proc core_utilization {} {
  set core [[ord::get_db_block] getCoreArea]
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

proc report_placed_timing {file} {
  set counts [cell_counts]
  set report [open $file w]
  puts $report "placed timing at $::place_corner, func mode"
  puts $report [format "wns %.1f ps" [sta::worst_negative_slack -max]]
  puts $report [format "tns %.1f ps" [sta::total_negative_slack -max]]
  puts $report [format "worst slack %.1f ps" [sta::worst_slack -max]]
  puts $report [format "utilization %.1f %%" [core_utilization]]
  dict for {key value} $counts {
    puts $report [format "%-12s %s" $key $value]
  }
  puts $report [format "slvt share %.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

  # worst paths by unit
  set units {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $::report_slack] {
    set slack [get_property $path_end slack]
    set key "[timing_unit [get_property $path_end startpoint]] -> [timing_unit [get_property $path_end endpoint]]"
    if {![dict exists $units $key]} {
      dict set units $key [list 0 $slack 0.0]
    }
    lassign [dict get $units $key] count worst_slack total
    dict set units $key [list [incr count] [expr {min($worst_slack, $slack)}] [expr {$total + $slack}]]
  }
  puts $report "\nendpoints under $::report_slack ps of slack by unit (start -> end): count, worst ps, total ps"
  foreach key [lsort -real -index {1 1} [lmap {key value} $units {list $key $value}]] {
    lassign $key name values
    puts $report [format "%5d %8.1f %10.1f  %s" {*}$values $name]
  }
  close $report

  sta::redirect_file_append_begin $file
  puts "\n20 worst paths"
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# worst slack, total negative slack and failing endpoints of one corner
proc scene_slack {scene delay} {
  set worst 1e9
  foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr count
  }
  return [list $worst $total $count]
}

# setup and hold at both corners, in the mode whose constraints are loaded
proc report_mode_timing {file mode} {
  set report [open $file a]
  foreach scene {slow fast} {
    lassign [scene_slack $scene max] setup setup_total setup_count
    lassign [scene_slack $scene min] hold hold_total hold_count
    puts $report [format "%-6s %-5s setup wns %8.1f ps tns %10.1f ps (%d)   hold wns %8.1f ps tns %10.1f ps (%d)" \
      $mode $scene $setup $setup_total $setup_count $hold $hold_total $hold_count]
  }
  close $report
}

# shift mode after func in one session: read_sdc adds to the constraints loaded, so the
# functional constant on scan_en is taken off before the shift constraints are read
proc read_shift_constraints {sdc} {
  unset_case_analysis [get_ports scan_en]
  read_sdc $sdc
}

proc report_stage_timing {file} {
  set report [open $file w]
  puts $report "[file rootname [file tail $file]]: slow SS, fast FF, both with 5% derates"
  close $report
  report_mode_timing $file func
  sta::redirect_file_append_begin $file
  puts ""
  report_clock_skew
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  read_shift_constraints $::shift_sdc
  report_mode_timing $file shift
}
