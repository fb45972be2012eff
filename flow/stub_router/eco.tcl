# leakage recovery: cells move to RVT in rounds of falling slack, and settle undoes every swap that
# takes an end below the floors in either mode at any corner
set eco_flavour R
set eco_setup_floor 10
set eco_hold_floor 1
set eco_thresholds {300 200 150 100 70 50 35 25}
set eco_settle_passes 30

# an undo is credited with a fifth of the cell's delay on the path, since RVT is about a quarter
# slower than LVT at SS; the SDFH setup time grows by up to 11 ps in RVT
set eco_recovery 0.2
set eco_flop_setup_cost 10

set candidates [recovery_candidates $eco_flavour]
puts "[llength $candidates] candidate cells"
report_recovery "before recovery"

# start slack of both modes, where it lies under the floors already
file delete $stage_dir/7_eco_start_timing.rpt $stage_dir/7_eco_timing.rpt
record_start_slack
report_mode_timing $stage_dir/7_eco_start_timing.rpt func
use_mode shift
record_start_slack
report_mode_timing $stage_dir/7_eco_start_timing.rpt shift
use_mode func

foreach threshold $eco_thresholds {
  recovery_round $candidates $eco_flavour $threshold
}

use_mode shift
set shift_failing [settle]
report_mode_timing $stage_dir/7_eco_timing.rpt shift
use_mode func
set func_failing [settle]
report_mode_timing $stage_dir/7_eco_timing.rpt func
if {$shift_failing || $func_failing} {
  error "ends stay under the floors: $func_failing in func, $shift_failing in shift"
}
