# Floorplan of idetx
source flow/setup.tcl
set stage floorplan
file mkdir $build_dir/$stage

load_design $build_dir/synth/$design.v
read_mode func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# swap in scan flops
source flow/scan.tcl

# measure the cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# report the utilization of the frozen core
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# outline
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# find the macros by role
set hpt_even {}
set hpt_odd {}
set dq {}
set txb {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string match *u_hpt_even* $name]} {
    set hpt_even $inst
  } elseif {[string match *u_hpt_odd* $name]} {
    set hpt_odd $inst
  } elseif {[string match *u_dq* $name]} {
    set dq $inst
  } elseif {[regexp {u_txb(\d)} $name -> index]} {
    lappend txb [list $index $inst]
  } else {
    error "floorplan: macro $name has no place in the band"
  }
}
set txb [lmap entry [lsort -integer -index 0 $txb] {lindex $entry 1}]
if {$hpt_even eq "" || $hpt_odd eq "" || $dq eq "" || [llength $txb] != 4} {
  error "floorplan: expected two tables, four buffer macros and the descriptor queue"
}

# order the band from west to east
# Each entry is a macro, its orientation and the gap after it. Every pin edge
# faces a channel (C), and back edges abut (0).
set band [list \
  [list $hpt_even R180 C] \
  [list [lindex $txb 0] R0 0] \
  [list [lindex $txb 1] MY C] \
  [list $dq R0 C] \
  [list [lindex $txb 2] R0 0] \
  [list [lindex $txb 3] MY C] \
  [list $hpt_odd MX 0]]

# share the free width between the four channels
# One site per macro is held back for the snap of each macro to the site grid.
set macro_width 0.0
foreach entry $band {
  set macro_width [expr {$macro_width + [[[lindex $entry 0] getMaster] getWidth] / double($dbu)}]
}
set channel [expr {($core_width - 2 * $macro_edge_gap - $macro_width - 7 * $site_width) / 4.0}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $macro_channel_min} {
  error [format "floorplan: channels of %.2f um are below %.1f um" $channel $macro_channel_min]
}
puts [format "floorplan: macro channels %.3f um" $channel]

# place the band above the output strip
# Each macro goes to the lowest row at or above the band origin on which its
# M4 pins meet the M4 tracks in its orientation.
proc track_row_y {inst orient base_y} {
  global dbu row_height
  set master [$inst getMaster]
  set pin_box [lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orient in {R180 MX}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set track [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set track_origin [lindex $track 0]
  set track_pitch [expr {[lindex $track 1] - [lindex $track 0]}]
  for {set row 0} {$row < 32} {incr row} {
    set y [expr {round(($base_y + $row * $row_height) * $dbu)}]
    if {($y + $pin_y - $track_origin) % $track_pitch == 0} {
      return [expr {$y / double($dbu)}]
    }
  }
  error "floorplan: no row puts [$inst getName] on the M4 tracks"
}
set band_y [expr {$core_y0 + ceil($macro_edge_gap / $row_height) * $row_height}]
set x [expr {$core_x0 + ceil($macro_edge_gap / $site_width) * $site_width}]
foreach entry $band {
  lassign $entry inst orient gap
  place_macro -macro_name [$inst getName] -location [list $x [track_row_y $inst $orient $band_y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + ($gap eq "C" ? $channel : 0.0)}]
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}

# keep logic out of the channels
# Soft blockages leave the channels to repair and hold buffers, which the
# macro pins need; the global placer keeps logic out.
for {set index 0} {$index < [llength $band] - 1} {incr index} {
  set left [lindex $band $index 0]
  set right [lindex $band [expr {$index + 1}] 0]
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  if {[$right_box xMin] - [$left_box xMax] <= 0} continue
  set top [expr {max([$left_box yMax], [$right_box yMax])}]
  set bottom [expr {min([$left_box yMin], [$right_box yMin])}]
  set box [list [expr {[$left_box xMax] / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {[$right_box xMin] / double($dbu)}] [expr {$top / double($dbu)}]]
  create_blockage -region $box -soft
}

# taps and end caps, with rows cut around the macros' halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins at their released positions
source flow/pins.tcl
place_block_pins

# power grid
source flow/pdn.tcl

# routing layers
set_parasitics

# figures
set core_box [$block getCoreArea]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {100.0 * $placed_area / ([$core_box dx] * [$core_box dy] / double($dbu * $dbu))}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_x1 $die_y1 $core_width $core_height $utilization]
foreach entry $band {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  puts [format "floorplan: %-28s %-4s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_db $build_dir/$stage/$design.odb
