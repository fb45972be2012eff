# usage: tclsh scripts/check_pins.tcl PIN_FILE
set file [lindex $argv 0]
set failures 0
proc check {condition message detail} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message ($detail)"
    incr ::failures
  }
}

# link pins in file order, which must be north to south
set link_pins {}
set off_edge {}
set layers {}
set source [open $file]
while {[gets $source line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name direction edge layer x y width height
  if {![regexp {^((rx|tx)\d+)_} $name -> link]} continue
  if {$edge ne "west"} {
    lappend off_edge $name
    continue
  }
  lappend link_pins [list $name $link $layer $y]
  dict incr layers $layer
}
close $source

check {[llength $off_edge] == 0} "every link pin is on the west edge" "off it: [lrange $off_edge 0 9]"
check {[lsort [dict keys $layers]] eq {M4 M6}} "link pins are on M4 and M6 only" "pins by layer: $layers"

set unordered {}
set previous_y Inf
foreach pin $link_pins {
  lassign $pin name link layer y
  if {$y >= $previous_y} {
    lappend unordered $name
  }
  set previous_y $y
}
check {[llength $unordered] == 0} "link pins run north to south in file order" "out of order: [lrange $unordered 0 9]"

# each link's pins together, links in the link block's order
set expected {rx0 tx0 rx1 tx1 rx2 tx2 rx3 tx3 rx4 tx4 rx5 tx5 rx6 rx7}
set order {}
set counts {}
foreach pin $link_pins {
  set link [lindex $pin 1]
  if {[lindex $order end] ne $link} {
    lappend order $link
  }
  dict incr counts $link
}
check {$order eq $expected} "links run $expected from north to south" "found $order"
set short {}
foreach link $expected {
  set width [expr {[string match rx* $link] ? 32 : 64}]
  if {![dict exists $counts $link] || [dict get $counts $link] != $width + 3} {
    lappend short $link
  }
}
check {[llength $short] == 0} "every link has all its pins together on the edge" "short: $short"

if {$failures} {
  puts "check_pins: $failures failed in $file"
  exit 1
}
puts "check_pins: [llength $link_pins] link pins in order in $file"
