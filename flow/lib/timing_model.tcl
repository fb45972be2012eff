source [file dirname [info script]]/load.tcl
set corner $::env(VIEW_CORNER)
set views_dir $stage_dir/views
file mkdir $views_dir

# One corner a session, the macros in their typical view. With several corners loaded, the
# fast model takes the slow corner's clock-to-output.
foreach lib [concat [corner_libs $corner {LVT SLVT RVT}] $macro_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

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

set model $stage_dir/timing_model_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# write_timing_model gives the cell area as its area and the supplies as signal pins, so the
# file is corrected to the die area and pg_pin groups
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set die_area [format %.4f [expr {[$die dx] * double([$die dy]) / ($microns * $microns)}]]
set power {}
set ground {}
foreach bterm [$block getBTerms] {
  switch [$bterm getSigType] {
    POWER { lappend power [$bterm getName] }
    GROUND { lappend ground [$bterm getName] }
  }
}
set view $views_dir/${design}_$corner.lib
exec python3 scripts/liberty_view.py --area $die_area --power [join $power ,] --ground [join $ground ,] \
  --note $::env(VIEWS_NOTE) $model $view
