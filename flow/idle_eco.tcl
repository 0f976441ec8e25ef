# STATUS.IDLE on the spare cells of idetx
source flow/setup.tcl
source flow/repair.tcl
source flow/routed.tcl
source flow/figures.tcl
source flow/spare_eco.tcl
set stage idle
set stage_dir $build_dir/$stage
file mkdir $stage_dir

# keep the base as the change's start
file copy -force $build_dir/final/$design.odb $stage_dir/base.odb
load_design $stage_dir/base.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $threads
set_parasitics

# read the change
source eco/idle_change.tcl
puts "idle: [llength $eco_gates] spare gates, [llength $eco_moves] moved pins"

# record cells and wires before
set places_before [cell_places]
set prints_before [wire_fingerprints]
set lengths_before [wire_layer_lengths [$block getNets]]

# connect the spares between the two steps of an incremental global route
global_route -start_incremental
set changed [apply_change $stage_dir/change.rpt]
set changed_names [lsort [lmap net $changed {$net getName}]]
if {[cell_places] ne $places_before} {
  error "idle: the change added, moved, resized or swapped a cell"
}
puts "idle: [llength $changed_names] nets changed their pins"

# the region of the rule check: the changed nets' pins and base wires, widened by 10 um
set check_box [nets_box $changed [expr {10 * $dbu}]]

# take off the changed nets' wires and route them
# The router sees every rule against every other wire here, and may move a
# neighbour's wire on M1 to M7 where the new wires need its tracks. Earlier
# routes in a scratch session with the other wires held as special nets left
# corner and end-of-line spacing violations against them, which that router
# does not judge (run record "STATUS.IDLE as a metal-only change", section
# "Held wires and the rule check").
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
puts "idle: detailed route [expr {[clock seconds] - $start}] s, $left violations left"
if {$left} {
  error "idle: the detailed route left violations, listed in $stage_dir/drc.rpt"
}

# the router's rule check of the base and the change in the region, each in a
# session of its own; the change may add no violation
proc rule_check {database report} {
  global check_box threads
  set ::env(ECO_DB) $database
  set ::env(ECO_BOX) $check_box
  set ::env(ECO_DRC) $report
  set log [file rootname $report].log
  exec openroad -exit -no_init -threads $threads flow/spare_drc.tcl > $log 2>@1
  puts "idle: [lindex [split [exec grep -E {^eco:} $log] \n] end]"
  return [violations $report]
}

# nets whose wires the route changed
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
puts "idle: [llength $neighbours] other nets routed again, [llength $clock_neighbours] of them clock nets: $clock_neighbours"

# grow the region over every rerouted wire, then check
lassign [nets_box [lmap name $rerouted {$block findNet $name}] [expr {10 * $dbu}]] x1 y1 x2 y2
lassign $check_box c1 d1 c2 d2
set check_box [list [expr {min($x1, $c1)}] [expr {min($y1, $d1)}] [expr {max($x2, $c2)}] [expr {max($y2, $d2)}]]
puts "idle: rule check region [lmap value $check_box {expr {$value / double($dbu)}}] um"
write_db $stage_dir/check.odb
set base_keys [dict create]
foreach violation [rule_check $stage_dir/base.odb $stage_dir/check_base.rpt] {
  dict set base_keys $violation 1
}
set added {}
foreach violation [rule_check $stage_dir/check.odb $stage_dir/check_change.rpt] {
  if {![dict exists $base_keys $violation]} {
    lappend added $violation
    puts "idle: new violation: $violation"
  }
}
file delete $stage_dir/check.odb
puts "idle: [dict size $base_keys] violations of the base in the region, [llength $added] added by the change"
if {[llength $added]} {
  error "idle: the change adds [llength $added] violations, listed in $stage_dir/check_change.rpt"
}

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
    error "idle: the change alters wiring on $layer, outside M1 to M7"
  }
}
close $report
puts "idle: [llength $changed_names] nets with changed pins and [llength $neighbours] other nets routed again;\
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
