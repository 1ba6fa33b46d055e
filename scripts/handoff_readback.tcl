set design $::env(DESIGN_NAME)
set prefix $::env(HANDOFF_DIR)/$design

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $prefix.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$prefix.lef holds no macro $design"
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
if {[llength $supply_pins] < 2} {
  error "$prefix.lef has supply pins {$supply_pins}, expected a power and a ground pin"
}
puts "handoff_readback: $design.lef [llength $lef_pins] signal pins, supply pins [lsort $supply_pins]"
set lef_pins [lsort [concat $lef_pins $supply_pins]]

# TIMING VIEWS
# Bus ports are compared bit by bit, as the abstract names them. write_timing_model
# writes the supply pins as plain inputs, so they are expected in every view.
foreach corner {slow typ fast} {
  read_liberty $prefix\_$corner.lib
  set cell [get_lib_cells -quiet $design\_$corner/$design]
  if {[llength $cell] != 1} {
    error "$prefix\_$corner.lib has no cell $design in library $design\_$corner"
  }
  set lib_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_pins [get_name [$members next]]
      }
      $members finish
    } else {
      lappend lib_pins [get_name $port]
    }
  }
  set lib_pins [lsort -unique $lib_pins]
  if {$lib_pins ne $lef_pins} {
    set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set extra [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    error "$design\_$corner.lib pins differ from the abstract: missing {[lrange $missing 0 9]} extra {[lrange $extra 0 9]}"
  }
  puts "handoff_readback: $design\_$corner.lib cell $design [llength $lib_pins] pins match the abstract"
}
