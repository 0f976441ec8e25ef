# Timing of a metal-only change in one mode
# Usage: MODE=func|shift ECO_CHANGE=eco/NAME.tcl openroad -exit -no_init -threads N flow/metal_eco_timing.tcl
# Each mode runs in a session of its own, with its case analysis on scan_en
# and test_mode as sign-off applies it.
source flow/setup.tcl
set stage metal_eco
set mode $::env(MODE)

load_design $build_dir/$stage/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$stage/$design.spef
}

# report setup, hold and electrical checks at both corners
set report $build_dir/$stage/timing_$mode.rpt
foreach corner {slow fast} {
  puts [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts "$stage $mode: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# report the paths into the moved pins
set moved_pins {}
proc spare_gate {args} {}
proc move_pin {pin net} {
  lappend ::moved_pins $pin
}
source $::env(ECO_CHANGE)
foreach name $moved_pins {
  set slash [string last / $name]
  set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]] \
    -filter "name == [string range $name [expr {$slash + 1}] end]"]
  foreach {corner delay check} {slow max setup fast min hold} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      puts "$stage $mode $corner: no $check path into $name"
      continue
    }
    puts [format "%s %s %s: %s slack into %s %.1f ps" $stage $mode $corner $check $name [expr {[$path slack] * 1e12}]]
  }
  report_checks -to $pin -path_delay max -scenes slow -fields {fanout cap} -format full_clock_expanded >> $report
  report_checks -to $pin -path_delay min -scenes fast -fields {fanout cap} -format full_clock_expanded >> $report
}
