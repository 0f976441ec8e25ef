# Pin placement

# place every signal pin where the released abstract has it
# Pin order, edges and layers are frozen with the outline, so the pins do not
# follow the placement: flow/pin_positions.txt holds release 1.4's.
proc place_block_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open flow/pin_positions.txt]
  set positions [dict create]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name layer x0 y0 x1 y1
    dict set positions $name [list $layer $x0 $y0 $x1 $y1]
  }
  close $handle

  # place each pin at its center, then insist on the released box
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $positions $name]} {
      error "pins: $name has no released position"
    }
    lassign [dict get $positions $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $layer $x0 $y0 $x1 $y1]} {
      error "pins: $name placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax], released at $x0 $y0 $x1 $y1"
    }
    incr placed
  }
  if {$placed != [dict size $positions]} {
    error "pins: $placed pins placed, [dict size $positions] released"
  }
  puts "pins: $placed pins at their released positions"
}
