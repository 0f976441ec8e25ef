# Libraries, corners and parasitics
source flow/settings.tcl
set_thread_count $threads

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# timing views, slow and fast
define_corners slow fast
foreach lib [concat [kit_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}

# load a stage's database, or the netlist
proc load_design {source} {
  global design
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_verilog $source
    link_design $design
  }
}

# split placed items {item x y} into groups of at most limit
# Each split halves a group across its longer side.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# set wire parasitics and layers
proc set_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # The kit's clock wire estimate (51 ohm/um) is far above M5, which carries the tree.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# apply a mode's constraints
# The flow leaves scan_en and test_mode free (see the SDC), so that the scan
# enable tree is built and the reset bypass paths are repaired.
proc read_mode {mode} {
  set ::free_test_inputs 1
  read_sdc constraints/$mode.sdc
}

# keep unwanted cells out of repair
proc set_cell_limits {} {
  global dont_use
  set_dont_use $dont_use
}

# report timing at both corners
proc report_corners {stage} {
  global build_dir
  set report $build_dir/$stage/timing.rpt
  foreach corner {slow fast} {
    puts "$stage $corner: setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
      TNS [format %.1f [sta::total_negative_slack -corner $corner -max]] ps,\
      hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps"
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
  report_tns >> $report
  report_wns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
