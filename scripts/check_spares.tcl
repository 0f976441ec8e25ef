# Spare cell check
# Usage: [CHECK_DB=file.odb] [SPARE_MODE=base|eco] [SPARE_USE_LIST=file] openroad -exit -no_init scripts/check_spares.tcl
source flow/settings.tcl
source flow/spares.tcl
source scripts/check_lib.tcl
set title check_spares
set share_min_pct 1.0
set share_max_pct 2.0
set distance_max_um 40.0

# read the database
set database [input_file $title CHECK_DB $build_dir/final/$design.odb]
set mode base
if {[info exists ::env(SPARE_MODE)] && $::env(SPARE_MODE) ne ""} {
  set mode $::env(SPARE_MODE)
}
if {$mode ni {base eco}} {
  give_up $title "SPARE_MODE is $mode, not base or eco"
}
puts "$title: reading $database ($mode)"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up $title "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# sort the spare cells into groups
set expected [dict create]
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    dict set expected $kind$index $master
  }
}
set groups [dict create]
set logic_area 0.0
set spare_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} continue
  set area [master_area $master]
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group member]} {
    dict set groups $group $member $inst
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend logic $inst
  }
}
if {![dict size $groups]} {
  give_up $title "$database holds no spare cells (spare_<group>_<cell>)"
}

# check each group's mix, masters and hold
set wrong_master {}
set missing {}
set loose {}
foreach group [dict keys $groups] {
  set members [dict get $groups $group]
  foreach member [concat [dict keys $expected] tielo] {
    if {![dict exists $members $member]} {
      lappend missing spare_${group}_$member
    }
  }
  dict for {member inst} $members {
    set want [expr {$member eq "tielo" ? $spare_tie :
                    [string match pflop* $member] ? [dict get $expected flop0] :
                    [dict exists $expected $member] ? [dict get $expected $member] : "unknown"}]
    if {[[$inst getMaster] getName] ne $want} {
      lappend wrong_master "[$inst getName] ([[$inst getMaster] getName], not $want)"
    }
    if {![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }
  }
}
set pclk_groups [llength [lsearch -all [lmap group [dict keys $groups] {dict exists [dict get $groups $group] pflop0}] 1]]
report mix [expr {![llength $missing]}] [format "%d groups of %d cells and a tie, %d with a pclk flop; missing: %s" \
  [dict size $groups] [dict size $expected] $pclk_groups [expr {[llength $missing] ? [lrange $missing 0 9] : "none"}]]
report masters [expr {![llength $wrong_master]}] [format "cells not of their kind and flavor: %s" \
  [expr {[llength $wrong_master] ? [lrange $wrong_master 0 9] : "none"}]]
report dont_touch [expr {![llength $loose]}] [format "spare cells without dont_touch: %s" \
  [expr {[llength $loose] ? [lrange $loose 0 9] : "none"}]]

# read the list of spares that an ECO took
set used [dict create]
if {$mode eq "eco"} {
  set use_list [input_file $title SPARE_USE_LIST $build_dir/idle/spares_used.txt]
  set handle [open $use_list]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    dict set used [lindex $line 0] 1
  }
  close $handle
}

# check ties, open outputs, and each flop's clock, enable and chain
# The clock and scan enable are traced back through buffers and inverters to
# their ports.
proc source_port {net depth} {
  if {$net eq "NULL" || $depth > 200} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  return [source_port [[$inst findITerm A] getNet] [expr {$depth + 1}]]
}
set untied {}
set driven {}
set flop_faults {}
foreach group [dict keys $groups] {
  set members [dict get $groups $group]
  if {![dict exists $members tielo]} continue
  set tie_net [[[dict get $members tielo] findITerm L] getNet]
  dict for {member inst} $members {
    if {$member eq "tielo" || [dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[string match *flop* $member] && $pin in {CLK SE SI QN}} continue
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || $tie_net eq "NULL" || [$net getId] != [$tie_net getId]} {
          lappend untied "[$inst getName]/$pin"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driven "[$inst getName]/$pin"
      }
    }
    if {[string match *flop* $member]} {
      set clock [expr {$member eq "pflop0" ? "pclk" : "clk"}]
      set clock_net [[$inst findITerm CLK] getNet]
      if {[source_port $clock_net 0] ne $clock} {
        lappend flop_faults "[$inst getName] CLK not on the $clock tree"
      } elseif {[llength [$clock_net getBTerms]]} {
        lappend flop_faults "[$inst getName] CLK on the $clock port net, not a tree leaf"
      }
      if {[source_port [[$inst findITerm SE] getNet] 0] ne "scan_en"} {
        lappend flop_faults "[$inst getName] SE not on the scan enable tree"
      }
      foreach pin {SI QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          lappend flop_faults "[$inst getName] $pin on no chain"
        }
      }
    }
  }
}
report ties [expr {![llength $untied]}] [format "%s inputs off their group's tie: %s" \
  [expr {$mode eq "eco" ? "unused spares'" : "spare"}] [expr {[llength $untied] ? [lrange $untied 0 9] : "none"}]]
report open_outputs [expr {![llength $driven]}] [format "%s outputs with loads: %s" \
  [expr {$mode eq "eco" ? "unused spares'" : "spare"}] [expr {[llength $driven] ? [lrange $driven 0 9] : "none"}]]
report flops [expr {![llength $flop_faults]}] [format "spare flops off the clock tree, scan enable or chains: %s" \
  [expr {[llength $flop_faults] ? [lrange $flop_faults 0 9] : "none"}]]
if {$mode eq "eco"} {
  set by_kind [dict create]
  foreach name [dict keys $used] {
    regexp {^spare_\d+_([a-z]+)} $name -> kind
    dict incr by_kind $kind
  }
  puts "$title: spares taken by the ECO: [dict size $used] ($by_kind)"
}

# share of the cell area
set share [expr {100.0 * $spare_area / $logic_area}]
report area [expr {$share >= $share_min_pct && $share <= $share_max_pct}] \
  [format "%.1f um2 of spares in %.1f um2 of cells, %.2f%% (%.1f%% to %.1f%%)" \
    $spare_area $logic_area $share $share_min_pct $share_max_pct]

# largest distance from a logic cell to the nearest spare of each kind
# Spares are binned on a coarse grid, and each cell searches outward ring by
# ring until no nearer bin can hold a closer spare. pclk flops are measured
# from the pclk registers.
set bin [expr {20 * $dbu}]
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest {grid point} {
  global bin
  lassign $point x y
  set bin_x [expr {$x / $bin}]
  set bin_y [expr {$y / $bin}]
  set best ""
  for {set ring 0} {$ring < 100} {incr ring} {
    if {$best ne "" && $best <= ($ring - 1) * $bin} break
    for {set i [expr {$bin_x - $ring}]} {$i <= $bin_x + $ring} {incr i} {
      for {set j [expr {$bin_y - $ring}]} {$j <= $bin_y + $ring} {incr j} {
        if {max(abs($i - $bin_x), abs($j - $bin_y)) != $ring || ![dict exists $grid "$i $j"]} continue
        foreach spare [dict get $grid "$i $j"] {
          set gap [expr {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y)}]
          if {$best eq "" || $gap < $best} {
            set best $gap
          }
        }
      }
    }
  }
  return $best
}
set kinds [dict create]
foreach {kind master count} $spare_mix {
  dict set kinds $kind {}
}
dict set kinds pflop {}
foreach group [dict keys $groups] {
  dict for {member inst} [dict get $groups $group] {
    if {![regexp {^(\w+)(\d)$} $member -> kind]} continue
    if {![dict exists $kinds $kind] || [dict exists $used [$inst getName]]} continue
    lassign [center $inst] x y
    dict lappend kinds $kind [list $x $y]
  }
}
set points [dict create]
foreach inst $logic {
  lassign [center $inst] x y
  dict set points "[expr {$x / $dbu}] [expr {$y / $dbu}]" [list $x $y]
}
set pclk_points [dict create]
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]]} continue
  dict set pclk_points [$inst getName] [center $inst]
}
set distance_faults {}
dict for {kind spares} $kinds {
  if {![llength $spares]} {
    lappend distance_faults "$kind: none"
    continue
  }
  set grid [dict create]
  foreach spare $spares {
    dict lappend grid "[expr {[lindex $spare 0] / $bin}] [expr {[lindex $spare 1] / $bin}]" $spare
  }
  set worst 0
  foreach point [dict values [expr {$kind eq "pflop" ? $pclk_points : $points}]] {
    set worst [expr {max($worst, [nearest $grid $point])}]
  }
  set worst_um [expr {double($worst) / $dbu}]
  puts [format "%s: %-6s %3d spares, farthest %s %.1f um" $title $kind [llength $spares] \
    [expr {$kind eq "pflop" ? "pclk register" : "logic cell"}] $worst_um]
  if {$worst_um > $distance_max_um} {
    lappend distance_faults [format "%s %.1f um" $kind $worst_um]
  }
}
report distance [expr {![llength $distance_faults]}] [format "kinds with a cell over %.0f um from the nearest spare: %s" \
  $distance_max_um [expr {[llength $distance_faults] ? $distance_faults : "none"}]]

finish $title
