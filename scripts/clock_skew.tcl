source $::env(DESIGN_DIR)/setup.tcl
set corner $::env(CHECK_CORNER)
set_thread_count 4

# one corner a session, the macros in their typical view
foreach lib [concat [corner_libs $corner {LVT SLVT RVT}] $macro_libs] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc

# routed nets are extracted, placed ones estimated as in the flow
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# clock latency of every flip-flop, midway between early and late arrival
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [get_property $inst ref_name]]
}
set latency [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {![is_flop $inst]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  dict set latency [get_full_name $inst] [expr {($early + $late) / 2.0}]
}
set values [dict values $latency]
set count [llength $values]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]

# registers at the link ports and err
set inputs [get_ports {rx*_data[*] rx*_valid rx*_frame tx*_ready}]
set outputs [get_ports {rx*_ready tx*_data[*] tx*_valid tx*_last err}]
set port_registers [dict create]
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
  if {[is_flop $inst]} {
    dict set port_registers [get_full_name $inst] 1
  }
}
set port_values [lmap name [dict keys $port_registers] {dict get $latency $name}]
set port_earliest [tcl::mathfunc::min {*}$port_values]
set port_latest [tcl::mathfunc::max {*}$port_values]
set deviation [expr {max($port_latest - $mean, $mean - $port_earliest)}]

# port registers must stay within 5% of the period or 30 ps of the mean arrival, whichever is wider
set period [get_property [get_clocks clk] period]
set bar [expr {max(0.05 * $period, 30.0)}]

puts [format "corner %s: %s, %d flip-flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
  $corner [expr {$routed ? "extracted" : "estimated"}] $count $earliest $latest $mean [expr {$latest - $earliest}]]
puts [format "corner %s: %d port registers, insertion %.1f to %.1f ps, skew %.1f ps, %.1f ps from the mean (bar %.0f ps)" \
  $corner [dict size $port_registers] $port_earliest $port_latest [expr {$port_latest - $port_earliest}] $deviation $bar]
if {![dict size $port_registers] || $deviation > $bar} {
  puts "clock_skew: FAIL at $corner"
  exit 1
}
puts "clock_skew: port registers within the bar at $corner"
