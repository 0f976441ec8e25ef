# Timing ECO on the routed database of idetx
# Reads the routed database with extracted wires. When setup or hold misses at
# either corner, it repairs on those parasitics, places only the new and resized
# cells, reroutes the nets whose pins changed and fills again. With no miss, the
# routed database passes through unchanged.
source flow/setup.tcl
source flow/repair.tcl
source flow/figures.tcl
set stage eco
file mkdir $build_dir/$stage

load_design $build_dir/route/$design.odb
set ::clock_tree_built 1
read_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_cell_limits
set block [ord::get_db_block]

extract_routed $build_dir/$stage/before.spef
report_corners $stage
file rename -force $build_dir/$stage/timing.rpt $build_dir/$stage/timing_before.rpt

proc worst {} {
  set setup [tcl::mathfunc::min [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max]]
  set hold [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  return [list $setup $hold]
}
lassign [worst] setup_wns hold_wns
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

if {$setup_wns < 0 || $hold_wns < 0} {
  # remember every cell and its master, and lock them
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # repair on the extracted wires
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_hold 3
  fix_scan_hold 1 {}

  # place the new cells; then set the rest back to PLACED
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # reroute the nets of new and resized cells
  set touched {}
  set new_cells 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      incr new_cells
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $new_cells new cells, $resized resized, [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/$stage/drc.rpt -verbose 1
  check_antennas -report_file $build_dir/$stage/antenna.rpt
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  global_connect
  check_placement -verbose
}

# write the database before extraction, which drops the router's patches
report_cell_figures $stage
report_design_area
write_db $build_dir/$stage/$design.odb

# figures on extracted wires
extract_routed $build_dir/$stage/$design.spef
report_corners $stage
lassign [worst] setup_wns hold_wns
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
