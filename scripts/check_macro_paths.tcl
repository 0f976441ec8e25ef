# SRAM path check
# Usage: [CHECK_DB=file.odb] [CHECK_SPEF=file.spef] [CHECK_SETUP_MARGIN=8] [CHECK_HOLD_MARGIN=4] \
#          openroad -exit -no_init scripts/check_macro_paths.tcl
source flow/settings.tcl
source scripts/check_lib.tcl
set title check_macro_paths
set database [input_file $title CHECK_DB $build_dir/final/$design.odb]
set spef [input_file $title CHECK_SPEF $build_dir/eco/$design.spef]
set setup_margin 8
if {[info exists ::env(CHECK_SETUP_MARGIN)]} {
  set setup_margin $::env(CHECK_SETUP_MARGIN)
}
set hold_margin 4
if {[info exists ::env(CHECK_HOLD_MARGIN)]} {
  set hold_margin $::env(CHECK_HOLD_MARGIN)
}

# time each corner in a session of its own
if {![info exists ::env(CHECK_CORNER)]} {
  set failed {}
  foreach corner {SS FF} {
    puts "$title: corner $corner"
    set ::env(CHECK_CORNER) $corner
    set status [catch {exec openroad -exit -no_init -threads 2 [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[regexp {^(PASS|FAIL|note:|check_macro_paths|  )} $line]} {
        puts $line
      }
    }
    if {$status || ![regexp "check_macro_paths $corner: PASS" $output]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "$title: FAIL (corners $failed)"
    exit 1
  }
  puts "$title: PASS (corners SS and FF)"
  exit 0
}
set corner $::env(CHECK_CORNER)
set title "check_macro_paths $corner"

# read the database, the corner's Liberty, the constraints and the wires
read_db $database
if {[ord::get_db_block] eq "NULL"} {
  give_up $title "$database holds no block"
}
foreach lib [concat [kit_libs $corner] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef
puts "note: $corner parasitics from $spef"

# the worst slack of the paths to or through a set of pins, ps
proc worst_slack {kind how pins} {
  set paths [find_timing_paths -path_delay $kind $how $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# each macro: its inputs, its read data and its clock gate's enable
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set margin [expr {$corner eq "SS" ? $setup_margin : $hold_margin}]
set macros 0
set worst_enable {}
puts [format "  %-28s %9s %9s %9s %9s %9s" macro ce_in addr/we wd_in rd_out gate_ENA]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    report "$name gate" 0 "the macro's clock does not come from a clock gate"
    continue
  }
  set enable "[[$gate getInst] getName]/ENA"
  set pattern [string map {[ \\[ ] \\]} $name]
  set slacks [list \
    [worst_slack $kind -to [get_pins $pattern/ce_in]] \
    [worst_slack $kind -to [get_pins "$pattern/addr_in* $pattern/we_in"]] \
    [worst_slack $kind -to [get_pins $pattern/wd_in*]] \
    [worst_slack $kind -through [get_pins $pattern/rd_out*]] \
    [worst_slack $kind -to [get_pins [string map {[ \\[ ] \\]} $enable]]]]
  set cells {}
  foreach slack $slacks {
    lappend cells [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  }
  puts [format "  %-28s %9s %9s %9s %9s %9s" $name {*}$cells]
  set timed [lsearch -all -inline -not -exact $slacks ""]
  report "$name paths" [expr {[llength $timed] == 5 && [tcl::mathfunc::min {*}$timed] >= $margin}] \
    [format "worst %s slack %.1f ps (margin %s ps), %d of 5 pin groups timed" \
      [expr {$kind eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$timed] $margin [llength $timed]]
  set enable_slack [lindex $slacks 4]
  if {$enable_slack ne "" && ($worst_enable eq "" || $enable_slack < [lindex $worst_enable 0])} {
    set worst_enable [list $enable_slack $enable]
  }
}
report "macros" [expr {$macros == 7}] "$macros macros found, 7 expected"

# the worst path to a macro's clock gate enable, in full
if {$worst_enable ne ""} {
  report_checks -path_delay $kind -to [get_pins [string map {[ \\[ ] \\]} [lindex $worst_enable 1]]] \
    -format full_clock_expanded -fields {fanout cap slew}
}
finish $title
