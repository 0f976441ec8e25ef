# Routing of changed nets around held wires
# Usage: ECO_DEF=in.def ECO_NETS=nets.txt ECO_OUT=out.def ECO_DRC=drc.rpt ECO_NEIGHBOURS=nets.txt
#        openroad -exit -no_init -threads N flow/spare_route.tcl
# Runs in a scratch session read from DEF, since it turns every other net into
# a special net, which the stage's database must not keep.
source flow/settings.tcl
source flow/spare_eco.tcl
set_thread_count $threads
set start [clock seconds]

# read the patched design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set handle [open $::env(ECO_NETS) r]
set names [split [string trim [read $handle]] \n]
close $handle
puts "eco: [llength $names] nets to route"

# take off the wires of the nets to route and hold every other wire
foreach name $names {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
hold_nets $names
puts "eco: wires held, [expr {[clock seconds] - $start}] s"

# route the nets
# The detailed route stops after 20 iterations: a short at a blocked spare
# output stayed through all 64 of the default run.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 20 -verbose 1
puts "eco: routed, [expr {[clock seconds] - $start}] s"

# list the held neighbours in violations
# A spare's open output can lie under a neighbour's wire with no access left,
# and the short then ends only if that neighbour is routed again too.
set block [ord::get_db_block]
set neighbours {}
foreach name [violation_nets $::env(ECO_DRC)] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend neighbours $name
  }
}
puts "eco: [llength $neighbours] held neighbours in violations: $neighbours"
set handle [open $::env(ECO_NEIGHBOURS) w]
puts $handle [join $neighbours \n]
close $handle

# write the routed nets for the stage
write_def $::env(ECO_OUT)
