source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl

load_stage 3_global_place
puts "scan chain lengths: [stitch_scan_chains $scan_chains]"
save_stage 3_scan
