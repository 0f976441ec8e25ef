# Timing ECO on the routed database of idetx
# Reads the routed database with extracted wires. When setup, hold, slew or
# capacitance misses at either corner, it repairs on those parasitics, places only the new and resized
# cells, reroutes the nets whose pins changed and fills again. With no miss, the
# routed database passes through unchanged.
source flow/setup.tcl
source flow/repair.tcl
source flow/routed.tcl
source flow/figures.tcl
set stage eco
file mkdir $build_dir/$stage

load_design $build_dir/route/$design.odb
set ::clock_tree_built 1
read_mode func
set_parasitics
set_cell_limits
set block [ord::get_db_block]

extract_routed $build_dir/$stage/before.spef
report_corners $stage
file rename -force $build_dir/$stage/timing.rpt $build_dir/$stage/timing_before.rpt

# the pins of every signal net, by name
proc net_members {block} {
  set members [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set members [$net getName] [lsort $pins]
  }
  return $members
}

proc worst {} {
  set setup [tcl::mathfunc::min [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max]]
  set hold [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  return [list $setup $hold]
}
lassign [worst] setup_wns hold_wns
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
  $setup_wns $hold_wns $slew_count $cap_count]

if {$setup_wns < 0 || $hold_wns < 0 || $slew_count > 0 || $cap_count > 0} {
  # remember every cell's master and every net's pins, and lock the cells
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set members_before [net_members $block]
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # repair on the extracted wires: slew and capacitance first, then timing
  global_route -start_incremental
  repair_design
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

  # reroute every net whose pins changed (buffers added or removed, pins
  # swapped) and every net of a new or resized cell
  set touched [dict create]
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
  dict for {name pins} [net_members $block] {
    if {![dict exists $members_before $name] || [dict get $members_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $new_cells new cells, $resized resized, [dict size $touched] nets rerouted"
  global_route -end_incremental
  route_in_detail $stage
  fill_rows
}

write_routed $stage
lassign [worst] setup_wns hold_wns
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
