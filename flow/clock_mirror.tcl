# Cell mirroring after the clock tree
source flow/setup.tcl
# One thread: at 8 threads optimize_mirroring gave 23,548 mirrored cells in
# one session and 23,549 in another from the same unmirrored database (one
# NOR2 N against FN); in trial sessions at one thread it gave 23,549 each time.
set_thread_count 1
source flow/figures.tcl
set stage clock

load_design $build_dir/$stage/unmirrored.odb
set ::clock_tree_built 1
read_mode func
set_parasitics
set_cell_limits

# mirror cells to shorten wires
optimize_mirroring
check_placement -verbose

# figures
estimate_parasitics -placement
report_corners $stage
report_clock_figures $stage
report_cell_figures $stage
report_design_area
write_db $build_dir/$stage/$design.odb
