# Detailed routing, fill and the routed database, shared by the route and ECO stages

# route in detail, then repair antennas and route again while check_antennas finds any
# The kit's technology LEF states no antenna rules, so this normally finds none.
proc route_in_detail {stage} {
  global build_dir
  set route_args [list -output_drc $build_dir/$stage/drc.rpt -output_maze $build_dir/$stage/maze.log -verbose 1]
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas -report_file $build_dir/$stage/antenna.rpt] > 0} {
    if {[incr antenna_rounds] > 3} {
      error "$stage: antenna violations remain after 3 repairs"
    }
    repair_antennas
    detailed_route {*}$route_args
  }
  puts "$stage: $antenna_rounds antenna repair rounds"
}

# fill the rows and connect the supplies
proc fill_rows {} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  global_connect
  check_placement -verbose
}

# write the database before extraction, which drops the router's patches; then
# report timing on the extracted wires
proc write_routed {stage} {
  global build_dir design
  report_cell_figures $stage
  report_design_area
  write_db $build_dir/$stage/$design.odb
  extract_routed $build_dir/$stage/$design.spef
  report_corners $stage
}
