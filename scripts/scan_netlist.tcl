read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
set block [ord::get_db_block]

# the flip-flop whose SI the net reaches through buffers, inverters and the scan_out gate, or "end" at scan_out,
# with the inversions on the way
proc next_flop {net end} {
  set queue [list [list $net 0]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq $end} {
      lappend found [list end $inversions]
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV|AND2)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match *INV* $master]}]]
      }
    }
  }
  return $found
}

# length and inversions of each chain, walked from scan_in to scan_out
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set report [open $::env(CHAINS) w]
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set next {}
  while {$next ne "end" && $length <= $flops} {
    set found [next_flop $net $end]
    if {[llength $found] != 1} {
      error "chain $chain has [llength $found] successors after $length flip-flops, at net [$net getName]"
    }
    lassign [lindex $found 0] next steps
    incr inversions $steps
    if {$next ne "end"} {
      incr length
      incr inversions
      set net [[$next findITerm QN] getNet]
    }
  }
  if {$next ne "end"} {
    error "chain $chain does not reach scan_out\[$chain\]"
  }
  incr on_chains $length
  puts $report "$chain $length [expr {$inversions % 2}]"
  puts "chain $chain: $length flip-flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $report
puts "scan flip-flops: $flops, $on_chains on the chains"
if {$on_chains != $flops} {
  error "[expr {$flops - $on_chains}] scan flip-flops are on no chain"
}
