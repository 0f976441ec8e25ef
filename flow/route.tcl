# Routing of idetx
source flow/setup.tcl
source flow/repair.tcl
source flow/figures.tcl
set stage route
file mkdir $build_dir/$stage

load_design $build_dir/groute/$design.odb
set ::clock_tree_built 1
read_mode func
set_parasitics
set_cell_limits

# route in detail
set route_args [list -output_drc $build_dir/$stage/drc.rpt -output_maze $build_dir/$stage/maze.log -verbose 1]
detailed_route {*}$route_args

# antennas: repair and route again while check_antennas finds any
# The kit's technology LEF states no antenna rules, so this normally finds none.
set antenna_rounds 0
while {[check_antennas -report_file $build_dir/$stage/antenna.rpt] > 0} {
  if {[incr antenna_rounds] > 3} {
    error "route: antenna violations remain after 3 repairs"
  }
  repair_antennas
  detailed_route {*}$route_args
}
puts "route: $antenna_rounds antenna repair rounds"

# fill the rows and connect the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# write the database before extraction, which drops the router's patches
report_cell_figures $stage
report_design_area
write_db $build_dir/$stage/$design.odb

# figures on extracted wires
extract_routed $build_dir/$stage/$design.spef
report_corners $stage
