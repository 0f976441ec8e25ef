# Rule check of the metal-only change on a planted violation
# Usage: [ECO_BASE_BUILD=build] openroad -exit -no_init -threads N flow/metal_eco_fault.tcl
# Adds one M3 wire half the minimum spacing beside a wire of the base, across
# a line where the check's own tiles report false markers, and expects the
# change's rule check to find it.
source flow/settings.tcl
source flow/spare_eco.tcl
set stage_dir $build_dir/metal_eco_fault
file mkdir $stage_dir
set base_db $build_dir/final/$design.odb
if {[info exists ::env(ECO_BASE_BUILD)] && $::env(ECO_BASE_BUILD) ne ""} {
  set base_db $::env(ECO_BASE_BUILD)/flow/final/$design.odb
}
set_thread_count $threads
file copy -force $base_db $stage_dir/base.odb
read_db $stage_dir/base.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer M3]
set width [$layer getWidth]
set gap [expr {[$layer getSpacing] / 2}]

# pick the first long M3 segment of a signal net that crosses a line of false markers
# Those lines lie 2 um off the edges of the check's tiles of 7 by 7 gcells.
lassign [[$block getGCellGrid] getGridPatternY 0] y0 count step
set tile [expr {7 * $step}]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set target ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {$target eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M3"} continue
      if {[$shape getDY] < 3 * $dbu} continue
      set line [expr {$y0 + 2 * $dbu + $tile * int(ceil(double([$shape yMin] - $dbu - $y0) / $tile))}]
      if {$line < [$shape yMax] - $dbu} {
        set target [list $net [$shape xMin] $line]
        break
      }
    }
  }
  if {$target ne ""} break
}
if {$target eq ""} {
  error "fault: no M3 segment of 3 um crosses a tile line"
}
lassign $target neighbour x line
puts "fault: planting an M3 wire [expr {$gap / double($dbu)}] um left of [$neighbour getName] at x [expr {$x / double($dbu)}] um,\
  across y [expr {$line / double($dbu)}] um"

# add the wire on a net of its own
set net [odb::dbNet_create $block eco_fault_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
set centre [expr {$x - $gap - $width / 2}]
$encoder addPoint $centre [expr {$line - $dbu / 2}]
$encoder addPoint $centre [expr {$line + $dbu / 2}]
$encoder end
write_db $stage_dir/fault.odb

# the change's rule check around the planted wire
set box [nets_box [list $net $neighbour] [expr {5 * $dbu}]]
set added [added_violations $stage_dir/base.odb $stage_dir/fault.odb $box $stage_dir/check]
file delete $stage_dir/fault.odb $stage_dir/base.odb
if {![llength $added]} {
  error "fault: the rule check missed the planted wire"
}
puts "fault: the rule check finds the planted wire, [llength $added] added violations"
