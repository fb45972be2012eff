source [file dirname [info script]]/load.tcl
set corner $::env(VIEW_CORNER)
set views_dir $stage_dir/views
file mkdir $views_dir

# One corner a session, the macros in their typical view. With several corners loaded, the
# fast model takes the slow corner's clock-to-output.
foreach lib [concat [corner_libs $corner {LVT SLVT RVT}] $macro_libs] {
  read_liberty $lib
}
read_db $stage_dir/6_final.odb
read_spef $stage_dir/6_final.spef

# The model is written from the functional constraints without the ports' drivers and loads,
# because write_timing_model counts the clock port's driver into every arc and the loads into
# the pin capacitances and output delays. The integration gives its own.
set source [open $func_sdc]
set constraints [read $source]
close $source
regsub -all -line {^[ \t]*(set_driving_cell|set_load)\M.*$} $constraints {} constraints
set model_sdc $stage_dir/timing_model_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $constraints
close $target
set ::clock_tree_built 1
read_sdc $model_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
