# Routing of idetx
source flow/setup.tcl
source flow/repair.tcl
source flow/routed.tcl
source flow/figures.tcl
set stage route
file mkdir $build_dir/$stage

load_design $build_dir/groute/$design.odb
set ::clock_tree_built 1
read_mode func
set_parasitics
set_cell_limits

route_in_detail $stage
fill_rows
write_routed $stage
