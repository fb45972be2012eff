source [file dirname [info script]]/load.tcl

load_stage 2_floorplan
source $::env(DESIGN_DIR)/power.tcl
save_stage 2_power
