# Metal-only change of a released base on its spare cells
# Usage: ECO_CHANGE=eco/NAME.tcl [ECO_BASE_BUILD=build] openroad -exit -no_init -threads N flow/metal_eco.tcl
source flow/setup.tcl
source flow/repair.tcl
source flow/routed.tcl
source flow/figures.tcl
source flow/spare_eco.tcl
set stage metal_eco
set stage_dir $build_dir/$stage
file mkdir $stage_dir
set change_file $::env(ECO_CHANGE)
set base_db $build_dir/final/$design.odb
if {[info exists ::env(ECO_BASE_BUILD)] && $::env(ECO_BASE_BUILD) ne ""} {
  set base_db $::env(ECO_BASE_BUILD)/flow/final/$design.odb
}

# keep a copy of the base as the change's start
file copy -force $base_db $stage_dir/base.odb
load_design $stage_dir/base.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $threads
set_parasitics

# read the change
source $change_file
puts "metal_eco: $change_file, [llength $eco_gates] spare gates, [llength $eco_moves] moved pins"

# record cells and wires before
set places_before [cell_places]
set prints_before [wire_fingerprints]
set lengths_before [wire_layer_lengths [$block getNets]]

# connect the spares between the two steps of an incremental global route
global_route -start_incremental
set changed [apply_change $stage_dir/change.rpt]
set changed_names [lsort [lmap net $changed {$net getName}]]
if {[cell_places] ne $places_before} {
  error "metal_eco: the change added, moved, resized or swapped a cell"
}
puts "metal_eco: [llength $changed_names] nets changed their pins"

# take off the changed nets' wires and route them
# The router sees every rule against every other wire here, and may move a
# neighbour's wire where the new wires need its tracks. Routes in a scratch
# session with the other wires held as special nets left corner and
# end-of-line violations that this router does not judge.
set check_box [nets_box $changed [expr {10 * $dbu}]]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set start [clock seconds]
file delete $stage_dir/drc.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set left [expr {[file exists $stage_dir/drc.rpt] ? [llength [violations $stage_dir/drc.rpt]] : 0}]
puts "metal_eco: detailed route [expr {[clock seconds] - $start}] s, $left violations left"
if {$left} {
  error "metal_eco: the detailed route left violations, listed in $stage_dir/drc.rpt"
}

# find the nets whose wires the route changed
set prints_after [wire_fingerprints]
set rerouted {}
dict for {name data} $prints_after {
  if {![dict exists $prints_before $name] || [dict get $prints_before $name] ne $data} {
    lappend rerouted $name
  }
}
dict for {name data} $prints_before {
  if {![dict exists $prints_after $name] && $name ni $rerouted} {
    lappend rerouted $name
  }
}
set rerouted [lsort $rerouted]
set neighbours {}
set clock_neighbours {}
foreach name $rerouted {
  if {$name in $changed_names} continue
  lappend neighbours $name
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
    lappend clock_neighbours $name
  }
}
puts "metal_eco: [llength $neighbours] other nets routed again, [llength $clock_neighbours] of them clock nets: $clock_neighbours"

# check the base and the change in the region of every rerouted wire
lassign [nets_box [lmap name $rerouted {$block findNet $name}] [expr {10 * $dbu}]] x1 y1 x2 y2
lassign $check_box c1 d1 c2 d2
set check_box [list [expr {min($x1, $c1)}] [expr {min($y1, $d1)}] [expr {max($x2, $c2)}] [expr {max($y2, $d2)}]]
puts "metal_eco: rule check region [lmap value $check_box {expr {$value / double($dbu)}}] um"
write_db $stage_dir/check.odb
set added [added_violations $stage_dir/base.odb $stage_dir/check.odb $check_box $stage_dir/check]
file delete $stage_dir/check.odb
if {[llength $added]} {
  error "metal_eco: the change adds [llength $added] violations, listed in $stage_dir/check_change_own.rpt"
}
puts "metal_eco: the change adds no violation in the region"

# report the rerouted nets and the change of wire per layer over all nets
set lengths_after [wire_layer_lengths [$block getNets]]
set report [open $stage_dir/wires.rpt w]
puts $report "nets with changed pins: [llength $changed_names]"
puts $report [join $changed_names \n]
puts $report "\nother nets routed again: [llength $neighbours]"
puts $report [join $neighbours \n]
puts $report [format "\n%-8s %12s %12s %10s" layer before after change]
foreach layer [lsort -dictionary [dict keys [add_lengths $lengths_before $lengths_after]]] {
  set before [expr {[dict exists $lengths_before $layer] ? [dict get $lengths_before $layer] : 0}]
  set after [expr {[dict exists $lengths_after $layer] ? [dict get $lengths_after $layer] : 0}]
  set change [expr {$after - $before}]
  puts $report [format "%-8s %12.3f %12.3f %+10.3f" $layer $before $after $change]
  if {abs($change) > 1e-6 && ![regexp {^(M[1-7]|VIA(12|23|34|45|56|67))$} $layer]} {
    error "metal_eco: the change alters wiring on $layer, outside M1 to M7"
  }
}
close $report
puts "metal_eco: [llength $changed_names] nets with changed pins and [llength $neighbours] other nets routed again;\
  lengths per layer in $stage_dir/wires.rpt"

# write the views before extraction, which drops the router's patches
write_def $stage_dir/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $stage_dir/$design.v

# database, extraction and timing in the flow's way
set ::clock_tree_built 1
read_mode func
set_parasitics
set_cell_limits
write_routed $stage

# stream the GDS with KLayout
exec klayout -zz -r flow/stream_gds.py -rd def=$stage_dir/$design.def \
  -rd gds=$stage_dir/$design.gds -rd top=$design >@ stdout 2>@ stderr
