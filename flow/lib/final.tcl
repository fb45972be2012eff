source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_stage_corners 5_3_vt
set_timing_views $func_sdc
set ::clock_tree_built 1
read_sdc $func_sdc

# Fill cells only, after routing. Decap cells carry M1 shapes that can break spacing to routed wires.
filler_placement $fill_cells
check_placement -verbose

# database, DEF and netlist go out before extraction, which drops the router's patches
save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v

define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/6_final.spef
read_spef -corner slow $stage_dir/6_final.spef
read_spef -corner fast $stage_dir/6_final.spef
report_stage_timing $stage_dir/6_final_timing.rpt
