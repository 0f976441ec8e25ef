# Timing ECO on the routed database of idetx
# Reads the recovered database with its extracted wires and repairs slew,
# setup and hold by threshold-voltage swaps alone (flow/eco_vt.tcl): LVT and
# RVT cells of one name share outline, pins and blockages, so no cell moves
# and no wire changes, the clock nets included. The swaps are listed in
# build/flow/eco/vt_swaps.txt. With no miss within the margins, the database
# passes through unchanged, so the stage can run again on its own output.
#
# The recover stage has already repaired to these margins and moved cells to
# RVT only where they hold, so a cell that goes to LVT here is one that the
# recovery took too far: the stage then stops.
#
# Earlier repairs that placed new cells and routed again lost more than they
# gained: a full reroute after repair_timing took setup at SS from -15.8 to
# -114.0 ps (run r18: an HB4xp67 of 191 ps at SS on a clock-gate enable
# path), and incremental routes of the changed nets left 535 to 1,649 router
# violations. A hold end that no swap can lift therefore gets a delay cell of
# its own (flow/eco_hold.tcl), with every other cell locked and only the nets
# it cuts routed again.
source flow/setup.tcl
source flow/repair.tcl
source flow/routed.tcl
source flow/figures.tcl
source flow/eco_vt.tcl
source flow/eco_hold.tcl
set stage eco
file mkdir $build_dir/$stage

load_design $build_dir/recover/$design.odb
set ::clock_tree_built 1
read_mode func
set_parasitics
set_cell_limits
# The recover stage wrote this SPEF from the same wires. The database is
# written below without any extraction in this session, which drops the
# router's patches (written after one, 16 M2 shapes were missing from the GDS
# and sign-off's lvs failed).
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/recover/$design.spef
}
report_vt_figures $stage input
report_leakage $stage input
puts [format "eco: before, setup WNS slow %.1f ps, hold WNS slow %.1f, fast %.1f ps" \
  [vt_worst slow max] [vt_worst slow min] [vt_worst fast min]]

set ::vt_swaps {}
set slew_lvt [vt_repair_slew $eco_slew_margin]
set to_lvt [expr {$slew_lvt + [vt_repair_setup $eco_setup_margin 4]}]
set to_rvt [vt_repair_hold $eco_hold_margin $eco_setup_margin 4]
incr to_rvt [vt_repair_hold_leaf $eco_hold_margin $eco_setup_margin]
incr to_lvt [vt_repair_hold_capture $eco_hold_margin $eco_setup_margin]
vt_write_swaps $build_dir/$stage/vt_swaps.txt
puts [format "eco: %d cells to LVT, %d to RVT; setup WNS slow %.1f ps, hold WNS slow %.1f, fast %.1f ps" \
  $to_lvt $to_rvt [vt_worst slow max] [vt_worst slow min] [vt_worst fast min]]
report_leakage $stage output
if {$to_lvt > 0} {
  error "eco: $to_lvt cells went to LVT on the recovered database (build/flow/eco/vt_swaps.txt)"
}

# delay cells where no swap is left, and a route of the nets they cut
set changed [eco_hold_cells $eco_hold_margin $eco_setup_margin]
if {[llength $changed]} {
  route_in_detail $stage
  fill_rows
  puts [format "eco: %d delay cells; setup WNS slow %.1f ps, hold WNS slow %.1f, fast %.1f ps" \
    [llength $changed] [vt_worst slow max] [vt_worst slow min] [vt_worst fast min]]
}

write_routed $stage
