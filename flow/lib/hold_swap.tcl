source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_stage_corners 5_2_route
set_timing_views $func_sdc
set ::clock_tree_built 1
read_sdc $func_sdc

# routed parasitics at both corners
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/5_3_hold.spef
read_spef -corner slow $stage_dir/5_3_hold.spef
read_spef -corner fast $stage_dir/5_3_hold.spef

# Detailed routing and extraction can take more hold than global route left, at macro inputs most of all,
# so the data cells of each hold path under the margin move to their slower RVT twin. The flavours share
# footprints, so placement and wiring stay as routed. Shift paths are judged too, with scan_en free.
unset_case_analysis [get_ports scan_en]

proc rvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(SL|L)$} $name {_ASAP7_75t_R} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set swapped 0
for {set round 1} {$round <= $hold_swap_rounds} {incr round} {
  set candidates {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_swap_margin -group_path_count 100000 -endpoint_path_count 1] {
    incr ends
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin] || [sta::pin_direction $pin] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      lappend candidates $inst
    }
  }
  puts [format "hold swap round %d: %d ends under %.1f ps" $round $ends $hold_swap_margin]
  if {!$ends} break

  set count 0
  foreach inst [lsort -unique $candidates] {
    set twin [rvt_twin $inst]
    if {$twin eq "NULL" || $twin eq "" || [setup_slack $inst] < $hold_swap_setup_floor} continue
    $inst swapMaster $twin
    incr count
  }
  puts "hold swap round $round: $count cells to RVT"
  incr swapped $count
  if {!$count} break
}
puts "hold swap: $swapped cells to RVT"
set_case_analysis 0 [get_ports scan_en]

save_stage 5_3_hold
