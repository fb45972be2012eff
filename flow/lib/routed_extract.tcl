source [file dirname [info script]]/load.tcl

# The routed wires' parasitics for stage 5_3_vt, in a session of their own: extract_parasitics drops the
# detailed router's patches from the database it reads, so the stage that writes the database must not run it.
load_stage 5_2_route
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/5_3_vt.spef.tmp
file rename -force $stage_dir/5_3_vt.spef.tmp $stage_dir/5_3_vt.spef
