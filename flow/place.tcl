# Placement of idetx
source flow/setup.tcl
source flow/figures.tcl
source flow/checks.tcl
set stage place
file mkdir $build_dir/$stage

load_design $build_dir/floorplan/$design.odb
read_mode func
set_parasitics
set_cell_limits

# place with the pins fixed at their released positions
global_placement -skip_io -density $place_density

# timing-driven global placement
# Net weights are capped at 1.2: with the default cap, the placement of RTL
# 66bfce6 diverged after the second timing-driven reweighting (wire length up
# from about 5.7e5 to 1.08e6 in the log's units), and its global route
# overflowed (runs, record 15). With the cap it gave 37.6 ps of setup slack.
global_placement -timing_driven -density $place_density -timing_driven_net_weight_max 1.2

# buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# add spare cell groups where the logic lies
# They go in after global placement and repair, so that they follow the
# placed logic and its buffers, and legalization below finds them rows. Their
# supplies are connected before they become dont_touch, which global_connect
# skips.
source flow/spares.tcl
set block [ord::get_db_block]
add_spare_groups $block
global_connect
hold_spare_cells 0

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# figures
estimate_parasitics -placement
report_corners $stage
report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells, %.1f%% SLVT (limit %.0f%%)" $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_max}]]

# connect the supplies of the cells that placement added, then check
global_connect
check_supplies $stage
check_macros $stage
check_constrained $stage
report_vt_figures $stage

write_db $build_dir/$stage/$design.odb
