source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_stage_corners 5_2_route
set_timing_views $func_sdc
set ::clock_tree_built 1
read_sdc $func_sdc

# routed parasitics at both corners
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/5_3_hold_start.spef
read_spef -corner slow $stage_dir/5_3_hold_start.spef
read_spef -corner fast $stage_dir/5_3_hold_start.spef
report_stage_timing $stage_dir/5_3_hold_start_timing.rpt
read_sdc $func_sdc
sta::redirect_file_append_begin $stage_dir/5_3_hold_start_timing.rpt
puts "\n20 worst hold endpoints at FF, func"
report_checks -path_delay min -scenes fast -group_path_count 20 -format end
sta::redirect_file_end

# Detailed routing spends part of the hold margin that global route left, mostly on short hops
# into macro inputs and scan inputs, so hold is repaired again on the extracted wires. Every placed
# cell is locked, and only the new delay cells are legalized and routed.
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $routed_hold_buffer_percent
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
puts "routed hold repair: [llength $added] delay cells"

if {[llength $added]} {
  detailed_placement -max_displacement $max_displacement
  check_placement -verbose
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# the split nets lose their wires and are routed again, with everything else kept
set rerouted 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "routed hold repair: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $stage_dir/5_3_hold_congestion.rpt

if {[llength $added]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -droute_end_iter $route_iterations -output_drc $stage_dir/5_3_hold_drc.rpt -verbose 1
}
save_stage 5_3_hold
