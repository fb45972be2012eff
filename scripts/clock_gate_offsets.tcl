# Report, not a check: the mean clock arrival of each clock gate's flip-flops against that of the free flip-flops
# (those on the register tree's leaves), first with the placement estimate that the clock stage balances on, then,
# on a routed database, with extracted parasitics. Midway between early and late arrival, one corner a session.
# Used to find where the clock tree's spread comes from (design review row C11).
source $::env(DESIGN_DIR)/setup.tcl
set corner $::env(CHECK_CORNER)
set_thread_count 4
foreach lib [concat [corner_libs $corner {LVT SLVT RVT}] $macro_libs] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

proc arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
# flip-flop clock pins below a net, through buffers and delay cells
proc flops_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_below [$output getNet]]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set free {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*clk_regs [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [is_flop [$sink getInst]]} {
        lappend free $sink
      }
    }
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set flops [flops_below [[$inst findITerm GCLK] getNet]]
  if {[llength $flops]} {
    lappend gates [list [$inst getName] $flops]
  }
}
if {![llength $free] || ![llength $gates]} {
  error "no free flip-flops or no clock gates found"
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# extraction first: once the placement estimate is set, OpenSTA keeps it over a later extraction
set views {estimated}
if {$routed} {
  set views {extracted estimated}
}
foreach view $views {
  if {$view eq "estimated"} {
    estimate_parasitics -placement
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  }
  set free_arrivals [lmap iterm $free {arrival $iterm}]
  set free_mean($view) [mean $free_arrivals]
  puts [format "%s, %s: %d free flip-flops, %.1f to %.1f ps (mean %.1f)" $corner $view [llength $free] \
    [tcl::mathfunc::min {*}$free_arrivals] [tcl::mathfunc::max {*}$free_arrivals] $free_mean($view)]
  foreach gate $gates {
    lassign $gate name flops
    set offset($view,$name) [expr {[mean [lmap iterm $flops {arrival $iterm}]] - $free_mean($view)}]
  }
}

puts [format "%-60s %6s %10s %10s" gate flops estimated extracted]
foreach gate $gates {
  lassign $gate name flops
  puts [format "%-60s %6d %+10.1f %10s" $name [llength $flops] $offset(estimated,$name) \
    [expr {$routed ? [format %+.1f $offset(extracted,$name)] : "-"}]]
}
foreach view $views {
  set values [lmap gate $gates {set offset($view,[lindex $gate 0])}]
  puts [format "%s, %s: %d gates, their flip-flops' mean from %+.1f to %+.1f ps of the free mean" $corner $view \
    [llength $gates] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
