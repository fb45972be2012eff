source [file dirname [info script]]/load.tcl
set views_dir $stage_dir/views
file mkdir $views_dir
set note "# $::env(VIEWS_NOTE)"

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $stage_dir/abstract.lef
set source [open $stage_dir/abstract.lef]
set abstract [read $source]
close $source
set target [open $views_dir/$design.lef w]
puts $target $note
puts -nonewline $target $abstract
close $target

# netlist without fill and tap cells
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $views_dir/$design.v

# pin file, counterclockwise from the north end of the west edge
# The supplies are straps of the grid, so they stand only in the LEF.
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has [llength $bpins] pins, expected one with one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position [list 0 [expr {-$y}]]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [list 1 $x]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [list 2 $y]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position [list 3 [expr {-$x}]]
  } else {
    error "[$bterm getName] is not on the die edge"
  }
  lappend pins [list {*}$position [format "%-16s %-6s %-5s %-3s %9.4f %9.4f %7.4f %7.4f" \
    [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [expr {$x / $microns}] [expr {$y / $microns}] [expr {[$box getDX] / double($microns)}] [expr {[$box getDY] / double($microns)}]]]
}
set target [open $views_dir/$design.pins w]
puts $target "$note: port direction edge layer x y width height, in um"
foreach pin [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $pins]]] {
  puts $target [lindex $pin 2]
}
close $target
