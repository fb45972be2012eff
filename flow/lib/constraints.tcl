source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
set mode $::env(VIEW_MODE)
set views_dir $stage_dir/views
file mkdir $views_dir

# The port budgets refer to the register nearest the mean clock arrival at both corners, so
# both are loaded with their parasitics before the constraints are read. Each mode has a
# session of its own, because read_sdc adds to the constraints already loaded.
define_corners slow fast
foreach lib [concat [corner_libs SS {LVT SLVT RVT}] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [corner_libs FF {LVT SLVT RVT}] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_SPEF)
read_spef -corner fast $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]

write_sdc -no_timestamp $stage_dir/constraints_$mode.sdc
set source [open $stage_dir/constraints_$mode.sdc]
set constraints [read $source]
close $source

# write_sdc gives the derates of the macros in the order of their addresses in memory, which
# changes from run to run, so each group of them is sorted
set lines {}
set derates {}
foreach line [split $constraints \n] {
  if {[string match {set_timing_derate *get_lib_cells*} $line]} {
    lappend derates $line
    continue
  }
  lappend lines {*}[lsort $derates] $line
  set derates {}
}
lappend lines {*}[lsort $derates]

set target [open $views_dir/${design}_$mode.sdc w]
puts $target "# $::env(VIEWS_NOTE)"
puts -nonewline $target [join $lines \n]
close $target
