# Size count of a placed database, for the README's Size table.
# Reads SIZE_ODB (the flow's 3_place.odb, before the clock tree, hold repair, diodes and
# decap exist) and prints the standard cells, less tie cells and spare cells, on one line:
#   size: DESIGN std_cells N ties T spares S logic L
# Fails on a missing database or one without standard cells.
if {![info exists ::env(SIZE_ODB)] || ![file exists $::env(SIZE_ODB)]} {
  puts "size: error: SIZE_ODB missing"
  exit 1
}
read_db $::env(SIZE_ODB)
set block [ord::get_db_block]
set std 0
set ties 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isFiller]} { continue }
  set name [$master getName]
  if {![string match sg13g2_* $name]} { continue }
  if {[string match sg13g2_fill* $name]} { continue }
  incr std
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } elseif {[string match sg13g2_tie* $name]} {
    incr ties
  }
}
if {$std == 0} {
  puts "size: error: no standard cells in $::env(SIZE_ODB)"
  exit 1
}
puts "size: [$block getName] std_cells $std ties $ties spares $spares logic [expr {$std - $ties - $spares}]"
exit 0
