# Final views of idetx
source flow/setup.tcl
source flow/figures.tcl
set stage final
file mkdir $build_dir/$stage

load_design $build_dir/eco/$design.odb

# cells by kind and threshold voltage as released
report_vt_figures $stage

# database, DEF for the stream and netlist without taps and fill
write_db $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $build_dir/$stage/$design.v

# stream the GDS with KLayout
exec klayout -zz -r flow/stream_gds.py -rd def=$build_dir/$stage/$design.def \
  -rd gds=$build_dir/$stage/$design.gds -rd top=$design >@ stdout 2>@ stderr
