source $::env(DESIGN_DIR)/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_thread_count $threads

proc read_libraries {} {
  foreach lib $::place_libs {
    read_liberty $lib
  }
}

# slow and fast corners for hold repair; the macros have their typical view in both
proc load_stage_corners {name} {
  define_corners slow fast
  foreach lib [concat [corner_libs SS {LVT SLVT RVT}] $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [corner_libs FF {LVT SLVT RVT}] $::macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $::stage_dir/$name.odb
}

proc read_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_libraries
}

proc load_stage {name} {
  read_libraries
  read_db $::stage_dir/$name.odb
}

proc save_stage {name} {
  global_connect
  write_db $::stage_dir/$name.odb.tmp
  file rename -force $::stage_dir/$name.odb.tmp $::stage_dir/$name.odb
}

proc set_timing_views {sdc} {
  read_sdc $sdc
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::place_dont_use
}

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc instance_index {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "no index in [$inst getName]"
  }
  return $index
}
