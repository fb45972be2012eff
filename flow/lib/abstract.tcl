source [file dirname [info script]]/load.tcl
set views_dir $stage_dir/views
file mkdir $views_dir

# The port budgets refer to the register nearest the mean clock arrival at both corners, so
# both are loaded with their parasitics before the constraints are read.
load_stage_corners 6_final
read_spef -corner slow $stage_dir/6_final.spef
read_spef -corner fast $stage_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $func_sdc

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# netlist without fill and tap cells
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $views_dir/$design.v

write_sdc -no_timestamp $views_dir/$design.sdc
