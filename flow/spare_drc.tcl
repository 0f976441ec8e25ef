# Router rule check of a routed database in a box
# Usage: ECO_DB=file.odb ECO_BOX="x1 y1 x2 y2" (database units) ECO_DRC=report
#        [ECO_GRID="x0 y0 step"] openroad -exit -no_init -threads N flow/spare_drc.tcl
# Runs in a session of its own, so that the router reads the database as
# written and no state of an earlier check is reused.
source flow/settings.tcl
set_thread_count $threads
set start [clock seconds]
read_db $::env(ECO_DB)
set box $::env(ECO_BOX)
if {[llength $box] != 4} {
  error "eco: ECO_BOX holds [llength $box] values, not 4"
}

# move the check's tiles
# The checker reads each tile of 7 by 7 gcells with its shapes cut 2 um
# outside the tile, and reports false markers along that cut. A grid of
# another origin or step moves those markers and leaves real ones in place.
set grid [[ord::get_db_block] getGCellGrid]
set tiling "gcell grid [$grid getGridPatternX 0] [$grid getGridPatternY 0]"
if {[info exists ::env(ECO_GRID)] && $::env(ECO_GRID) ne ""} {
  lassign $::env(ECO_GRID) x0 y0 step
  if {[llength $::env(ECO_GRID)] != 3 || $step <= 0 || $x0 < 0 || $y0 < 0} {
    error "eco: ECO_GRID is \"$::env(ECO_GRID)\", not x0 y0 step in database units"
  }
  set die [[ord::get_db_block] getDieArea]
  $grid resetGrid
  $grid addGridPatternX $x0 [expr {([$die xMax] - $x0) / $step}] $step
  $grid addGridPatternY $y0 [expr {([$die yMax] - $y0) / $step}] $step
  set tiling "gcell grid [$grid getGridPatternX 0] [$grid getGridPatternY 0]"
}

file delete $::env(ECO_DRC)
drt::check_drc -box $box -output_file $::env(ECO_DRC)
if {![file exists $::env(ECO_DRC)]} {
  error "eco: the rule check wrote no report"
}
puts "eco: rule check of [file tail $::env(ECO_DB)] in $box, $tiling, [expr {[clock seconds] - $start}] s"
