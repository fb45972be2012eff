source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_stage_corners 4_clock
set_timing_views $func_sdc
set ::clock_tree_built 1
read_sdc $func_sdc

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $stage_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# hold at both corners and in both modes (scan_en free), then setup in func
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/5_1_grt_congestion_repair.rpt
estimate_parasitics -global_routing
save_stage 5_1_grt

report_stage_timing $stage_dir/5_1_grt_timing.rpt
