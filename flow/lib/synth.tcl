yosys -import
source $::env(DESIGN_DIR)/setup.tcl
set out $::env(STAGE_DIR)

# cells and macros the wrappers instantiate
foreach lib [concat [corner_libs $synth_corner $synth_flavours] $macro_libs] {
  read_liberty -lib $lib
}

set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
if {$::env(PIPELINES) ne ""} {
  lappend slang_args -G PIPELINES=$::env(PIPELINES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis, flat
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge

# register names follow the rtl
splitnets
yosys rename -wire t:*DFF*

# flip-flops
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# combinational logic
setundef -zero
set liberty_args {}
foreach lib [corner_libs $synth_corner $synth_flavours] {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_target {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped

proc count_cells {selection} {
  set names [string trim [tee -q -s result.string select -list {*}$selection]]
  return [llength [split $names \n]]
}
set report [open $out/synth_report.txt w]
set cells [count_cells t:*]
set buffers [count_cells {t:BUF* t:HB*}]
set inverters [count_cells t:INV*]
set ties [count_cells t:TIE*]
set flops [count_cells t:DFF*]
set gates [count_cells t:ICG*]
set macros [count_cells {t:fakeram* t:fakeregfile*}]
set slvt [count_cells t:*_ASAP7_75t_SL]
regexp {Chip area for module '\\[^']+': ([0-9.]+)} [read [open $out/synth_stat.txt]] -> area
puts $report [format "%-34s %d" "cells" $cells]
puts $report [format "%-34s %d" "logic cells (no buffers or ties)" [expr {$cells - $buffers - $ties}]]
puts $report [format "%-34s %d" "buffers" $buffers]
puts $report [format "%-34s %d" "inverters" $inverters]
puts $report [format "%-34s %d" "ties" $ties]
puts $report [format "%-34s %d" "flip-flops" $flops]
puts $report [format "%-34s %d" "clock gates" $gates]
puts $report [format "%-34s %d" "macros" $macros]
puts $report [format "%-34s %.1f" "SLVT share (%)" [expr {100.0 * $slvt / ($cells - $macros)}]]
puts $report [format "%-34s %.1f" "area (um2, macros included)" $area]
close $report
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
