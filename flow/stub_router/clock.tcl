# clock wires estimated on M5, where the tree runs
set_wire_rc -clock -layer M5

# the tree builder would give the macros a tree of their own, clocked early against the flops:
# their clock pins join the register tree after it is built
set macro_clock_pins {}
foreach inst [concat [macro_instances fakeram7_128x64] [macro_instances fakeregfile_128x64]] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# register clock pins behind each clock gate, through the gated net's buffers
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the free registers: flops whose clock net is driven by a leaf of the register tree
set register_leaves {}
set free_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_*clk_regs [$inst getName]]} continue
  lappend register_leaves $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK"} {
        lappend free_clock_pins $sink
      }
    }
  }
}
proc free_mean {} {
  return [mean [lmap iterm $::free_clock_pins {clock_arrival $iterm}]]
}

# Each macro clock pin gets a buffer of its own, since it loads 25 fF. The buffer is fed from the branch above
# the nearest register leaf whose arrival clocks the macro about macro_clock_advance before the registers:
# every macro input needs 50 ps of hold, and the macro paths have several hundred ps of setup slack.
set macro_target [expr {[free_mean] - $macro_clock_advance - $macro_buffer_delay}]
set macro_feeds {}
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $register_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  while {[$feed getFirstOutput] ne "NULL"} {
    set driver [$feed getFirstOutput]
    if {[clock_arrival $driver] <= $macro_target} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  lappend macro_feeds $iterm $feed
}
foreach {iterm feed} $macro_feeds {
  $iterm connect $feed
}
estimate_parasitics -placement
set macro_index 0
foreach {iterm feed} $macro_feeds {
  set driver [$feed getFirstOutput]
  lassign [expr {$driver eq "NULL" ? [$iterm getAvgXY] : [$driver getAvgXY]}] found x y
  insert_buffer -buffer_cell $clock_macro_buffer -load_pins [list [sta_pin $iterm]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkbuf_macro_$macro_index -net_name clk_macro_$macro_index
  incr macro_index
}
estimate_parasitics -placement

# The tree builder hangs the clock gates on a tree of their own, whose arrivals spread over 100 ps, so the
# gated registers were clocked up to 50 ps before the free ones. Delay buffers in front of each early gate
# bring the mean arrival of its registers to that of the free registers.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set delay_index 0
for {set round 0} {$round < $gate_balance_rounds} {incr round} {
  set target [free_mean]
  set inserted 0
  foreach gate $gates {
    set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
    set early [expr {$target - [mean [lmap sink $sinks {clock_arrival $sink}]]}]
    if {$early < $gate_balance_step / 2} continue
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $gate_delay_buffer -load_pins [list [sta_pin $clock_pin]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbuf_gate_delay_$delay_index -net_name clk_gate_delay_$delay_index
    incr delay_index
    incr inserted
  }
  estimate_parasitics -placement
  puts [format "gate balance round %d: %d delay buffers, free registers at %.1f ps" $round $inserted $target]
  if {!$inserted} break
}
