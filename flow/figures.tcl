# Cell figures per stage

# count cells, SLVT share and hold buffer area
# Hold buffers are the cells that repair_timing names hold*; taps, fill and
# macros are not counted as cells.
proc report_cell_figures {stage} {
  global slvt_share_max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts [format "%s: %d cells, %.1f um2, %.1f%% SLVT (limit %.0f%%)" $stage $cells $area \
    [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_max}]]
  puts [format "%s: %d hold buffers, %.1f um2, %.2f%% of cell area (limit 8%%)" $stage $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $area}]]
  report_vt_figures $stage
}

# report skew and insertion delay of both clocks at both corners
proc report_clock_figures {stage} {
  global build_dir
  set report $build_dir/$stage/clock.rpt
  foreach clock {clk pclk} {
    foreach corner {slow fast} {
      puts [format "%s %s %s: mean register clock arrival %.1f ps" $stage $clock $corner \
        [mean_clock_arrival $clock $corner]]
    }
  }
  tee -file $report -quiet {report_clock_latency}
  tee -file $report -append {report_clock_skew -setup}
  tee -file $report -append {report_clock_skew -hold}
}

# kind of a cell for the counts by threshold voltage, from its name, master
# and output nets; "" for taps, fill and macros
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    return ""
  }
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return flop
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return clock_tree
    }
  }
  if {[regexp {^(XOR|XNOR|HA)} $name]} {
    return xor
  }
  if {[string match HB* $name] || [string match hold* [$inst getName]]} {
    return hold
  }
  return other
}

proc cell_vt {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# count cells by kind and threshold voltage, into the log and
# build/flow/STAGE/vt_cells_LABEL.rpt
proc report_vt_figures {stage {label output}} {
  global build_dir
  set kinds {flop clock_tree clock_gate xor hold spare other}
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [cell_kind $inst]
    if {$kind ne ""} {
      dict incr counts "$kind [cell_vt [[$inst getMaster] getName]]"
    }
  }
  set lines [list [format "%-11s %7s %7s %7s %7s" kind LVT RVT SLVT total]]
  set totals {0 0 0 0}
  foreach kind $kinds {
    set row {}
    foreach vt {L R SL} {
      lappend row [expr {[dict exists $counts "$kind $vt"] ? [dict get $counts "$kind $vt"] : 0}]
    }
    lappend row [tcl::mathop::+ {*}$row]
    set totals [lmap total $totals count $row {expr {$total + $count}}]
    lappend lines [format "%-11s %7d %7d %7d %7d" $kind {*}$row]
  }
  lappend lines [format "%-11s %7d %7d %7d %7d" total {*}$totals]
  file mkdir $build_dir/$stage
  set out [open $build_dir/$stage/vt_cells_$label.rpt w]
  puts $out "$stage $label: cells by kind and threshold voltage"
  foreach line $lines {
    puts $out $line
    puts "$stage $label vt: $line"
  }
  close $out
}

# leakage at the slow corner, all cells and without the macros, in mW
proc report_leakage {stage label} {
  set power [sta::design_power [sta::find_scene slow]]
  set total [expr {1e3 * [lindex $power 2]}]
  set macros [expr {1e3 * [lindex $power 18]}]
  puts [format "%s %s: leakage at SS %.4f mW, %.4f mW without the macros" $stage $label $total [expr {$total - $macros}]]
}
