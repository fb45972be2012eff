# deliberate fault for the target check: one link pin leaves the west edge
read_db $::env(STAGE_DIR)/3_scan.odb
place_pin -pin_name "tx2_data\[5\]" -layer M5 -location [list 30.0 0] -pin_size {0.024 0.24} -force_to_die_boundary
write_db $::env(STAGE_DIR)/fault_pin_moved.odb
