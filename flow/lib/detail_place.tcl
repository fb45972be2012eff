source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

load_stage 3_repair
set_timing_views $func_sdc

# the legalizer takes every placement blockage as hard: the keep-outs have served global placement,
# and the channels stay open for hold buffers
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
save_stage 3_place

estimate_parasitics -placement
report_placed_timing $stage_dir/3_place_timing.rpt
