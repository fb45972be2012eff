# usage: LIBERTY=FILE openroad -no_init -exit scripts/read_liberty.tcl
read_liberty $::env(LIBERTY)
foreach cell [get_lib_cells */*] {
  puts [format "%s: area %.1f um2" [get_full_name $cell] [get_property $cell area]]
}
