source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl

read_views
read_verilog $stage_dir/1_synth.v
link_design $design

# scan twins, so the outline holds their area
puts "scan flip-flops: [swap_scan_flops]"

# outline from the synthesized area
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_width [expr {sqrt($cell_area / $core_utilization / $aspect_ratio)}]

# of the two die widths on the 0.54 um grid around it, take the one whose core comes nearest the utilization;
# rounding the width alone can miss it by half a point, because the height follows the die and not the core
set grid_steps [expr {($core_width + 2 * $core_margin) / 0.54}]
set die_width 0.0
foreach width [list [expr {0.54 * floor($grid_steps)}] [expr {0.54 * ceil($grid_steps)}]] {
  set core_area [expr {($width - 2 * $core_margin) * ($aspect_ratio * $width - 2 * $core_margin)}]
  set miss [expr {abs($cell_area / $core_area - $core_utilization)}]
  if {$die_width == 0.0 || $miss < $best_miss} {
    set die_width $width
    set best_miss $miss
  }
}
set die_height [expr {$aspect_ratio * $die_width}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "cell area %.1f um2, die %.2f x %.2f um" $cell_area $die_width $die_height]

# pins, macros and keep-outs
source $::env(DESIGN_DIR)/pins.tcl
source $::env(DESIGN_DIR)/floorplan.tcl

# well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_floorplan
