# clock wires estimated on M5, where the tree runs
set_wire_rc -clock -layer M5

# the tree builder would give the macros a tree of their own, clocked early against the flops:
# their clock pins join the register tree after it is built
set macro_clock_pins {}
foreach inst [concat [macro_instances fakeram7_128x64] [macro_instances fakeregfile_128x64]] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# each macro clock pin takes the leaf net whose driver is nearest to it
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach {iterm root} $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net $root
  if {$best ne ""} {
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set net [$leaf_iterm getNet]
      }
    }
  }
  $iterm connect $net
}
