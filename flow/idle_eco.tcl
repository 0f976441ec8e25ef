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

# read the change
source eco/idle_change.tcl
puts "idle: [llength $eco_gates] spare gates, [llength $eco_moves] moved pins"

# record cells and wires before
set places_before [cell_places]
set prints_before [wire_fingerprints]

# connect the spares
set changed [apply_change $stage_dir/change.rpt]
set changed_names [lsort [lmap net $changed {$net getName}]]
if {[cell_places] ne $places_before} {
  error "idle: the change added, moved, resized or swapped a cell"
}
set lengths_before [wire_layer_lengths $changed]
puts "idle: [llength $changed_names] nets changed their pins"

# take off the changed nets' wires and write the patched design
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $stage_dir/patched.def

# route the changed nets around every other wire in a session of their own
# A detailed route in this session routed every net again and moved the wires
# of 33 other nets, a clock net among them (run record "STATUS.IDLE as a
# metal-only change", section "Detailed routing in the session of the
# change"), so the held wires are special nets there. A neighbour that a
# changed net shorts is routed again with the change, for at most three
# attempts.
set ::env(ECO_DEF) $stage_dir/patched.def
set ::env(ECO_NETS) $stage_dir/route_nets.txt
set ::env(ECO_OUT) $stage_dir/routed.def
set ::env(ECO_NEIGHBOURS) $stage_dir/route_neighbours.txt
set neighbours {}
for {set attempt 0} {$attempt < 3} {incr attempt} {
  set handle [open $stage_dir/route_nets.txt w]
  puts $handle [join [concat $changed_names $neighbours] \n]
  close $handle
  set ::env(ECO_DRC) $stage_dir/drc_$attempt.rpt
  exec openroad -exit -no_init -threads $threads flow/spare_route.tcl > $stage_dir/route_$attempt.log 2>@1
  foreach line [split [exec grep -E {^eco:|DRT-0199} $stage_dir/route_$attempt.log] \n] {
    puts "idle: attempt $attempt, $line"
  }
  set handle [open $stage_dir/route_neighbours.txt r]
  set more [split [string trim [read $handle]] \n]
  close $handle
  if {![llength $more]} break
  set neighbours [lsort -unique [concat $neighbours $more]]
}
if {[file size $::env(ECO_DRC)] > 0} {
  error "idle: the detailed route left violations, listed in $::env(ECO_DRC)"
}
foreach name $neighbours {
  set lengths_before [add_lengths $lengths_before [wire_layer_lengths [list [$block findNet $name]]]]
}
set rerouted [lsort [concat $changed_names $neighbours]]
splice_routes $stage_dir/routed.def $rerouted

# check that every other wire is unchanged
set prints_after [wire_fingerprints]
set moved 0
dict for {name data} $prints_before {
  if {$name in $rerouted} continue
  if {![dict exists $prints_after $name] || [dict get $prints_after $name] ne $data} {
    puts "idle: wire of $name changed"
    incr moved
  }
}
if {$moved} {
  error "idle: $moved nets outside the change have other wires"
}

# report the rerouted nets and their wire per layer
set lengths_after [wire_layer_lengths [lmap name $rerouted {$block findNet $name}]]
set report [open $stage_dir/wires.rpt w]
puts $report "nets with changed pins: [llength $changed_names]"
puts $report [join $changed_names \n]
puts $report "\nneighbours routed again: [llength $neighbours]"
puts $report [join $neighbours \n]
puts $report [format "\n%-8s %10s %10s %10s" layer before after change]
foreach layer [lsort -dictionary [dict keys [add_lengths $lengths_before $lengths_after]]] {
  set before [expr {[dict exists $lengths_before $layer] ? [dict get $lengths_before $layer] : 0}]
  set after [expr {[dict exists $lengths_after $layer] ? [dict get $lengths_after $layer] : 0}]
  puts $report [format "%-8s %10.3f %10.3f %+10.3f" $layer $before $after [expr {$after - $before}]]
  if {$after > 0 && ![regexp {^(M[1-7]|VIA(12|23|34|45|56|67))$} $layer]} {
    error "idle: the change routes on $layer, outside M1 to M7"
  }
}
close $report
puts "idle: [llength $changed_names] nets with changed pins and [llength $neighbours] neighbours routed again,\
  no other wire changed; lengths per layer in $stage_dir/wires.rpt"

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
