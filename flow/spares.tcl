# Spare cell groups

# cell kinds of one group, by instance name
# The kit has no 2:1 mux cell, so AO22x1 with one of the group's inverters
# serves as one. Spares are RVT, which leaks a seventh of LVT at SS, except
# the XOR2: the dont-use list bars the RVT XOR2 for its fast-corner arcs, and
# a metal-only change cannot swap a flavor later.
set spare_mix {
  inv   INVx2_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  mux   AO22x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_L  1
  buf2  BUFx2_ASAP7_75t_R   1
  buf4  BUFx4_ASAP7_75t_R   1
  flop  SDFHx1_ASAP7_75t_R  1
}
set spare_tie TIELOx1_ASAP7_75t_R

# spare cells as a share of the placed cell area, the counting bins, and the
# largest distance in um from a logic cell to the nearest group
set spare_area_share 0.016
set spare_bin 16.2
set spare_pclk_groups 4
set spare_reach 30.0

# cells of the logic, as {x y area}
proc spare_logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
  return $cells
}

# one group's area in database units
proc spare_group_area {} {
  global spare_mix spare_tie
  set area [expr {double([[[ord::get_db] findMaster $spare_tie] getWidth]) * [[[ord::get_db] findMaster $spare_tie] getHeight]}]
  foreach {kind master count} $spare_mix {
    set cell [[ord::get_db] findMaster $master]
    set area [expr {$area + $count * double([$cell getWidth]) * [$cell getHeight]}]
  }
  return $area
}

# share groups among the bins by cell area
# Every bin with a fifth of the mean bin's logic gets one group, and the rest
# follow the cell area.
proc spare_sites {block} {
  global spare_area_share spare_bin spare_reach
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin [expr {round($spare_bin * $dbu)}]
  set bins [dict create]
  set total 0.0
  foreach cell [spare_logic_cells $block] {
    lassign $cell x y area
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    dict lappend bins $key $cell
    set total [expr {$total + $area}]
  }
  set groups [expr {round($spare_area_share * $total / [spare_group_area])}]
  set mean [expr {$total / [dict size $bins]}]

  set counts [dict create]
  set remainders {}
  dict for {key cells} $bins {
    set area [tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 2}]]
    set quota [expr {$groups * $area / $total}]
    set count [expr {int($quota)}]
    if {$count == 0 && $area >= 0.2 * $mean} {
      set count 1
    }
    dict set counts $key $count
    lappend remainders [list $key [expr {$quota - $count}]]
  }
  set placed [tcl::mathop::+ {*}[dict values $counts]]
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$placed >= $groups} break
    dict incr counts [lindex $entry 0]
    incr placed
  }

  # put each of a bin's groups at the cell nearest the centroid of its slice
  set sites {}
  dict for {key count} $counts {
    if {$count == 0} continue
    set cells [lsort -integer -index 0 [dict get $bins $key]]
    set size [llength $cells]
    for {set slice 0} {$slice < $count} {incr slice} {
      set part [lrange $cells [expr {$slice * $size / $count}] [expr {($slice + 1) * $size / $count - 1}]]
      set center_x [expr {[tcl::mathop::+ {*}[lmap cell $part {lindex $cell 0}]] / [llength $part]}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap cell $part {lindex $cell 1}]] / [llength $part]}]
      set best {}
      foreach cell $part {
        set gap [expr {abs([lindex $cell 0] - $center_x) + abs([lindex $cell 1] - $center_y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap [lindex $cell 0] [lindex $cell 1]]
        }
      }
      lappend sites [lrange $best 1 2]
    }
  }

  # add a group at the farthest logic until every cell has one near
  # Sparse logic between the macros (the read buses of the H-power tables)
  # falls below the area rule, yet an ECO there needs spares as much.
  set reach [expr {round($spare_reach * $dbu)}]
  set grain [expr {2 * $dbu}]
  set points [dict create]
  dict for {key cells} $bins {
    foreach cell $cells {
      dict set points "[expr {[lindex $cell 0] / $grain}] [expr {[lindex $cell 1] / $grain}]" [lrange $cell 0 1]
    }
  }
  # and every free spot of the core, at a 4 um pitch outside the macros
  # Repeaters that later stages put in the channels between the macros came
  # 44.6 um from the nearest group in run r27, past the 40 um of the check.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set pitch [expr {4 * $dbu}]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      set inside 0
      foreach box $macros {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict set points "[expr {$x / $grain}] [expr {$y / $grain}]" [list $x $y]
      }
    }
  }
  set points [dict values $points]
  set gaps [lmap point $points {nearest_site $sites $point}]
  while {1} {
    set worst [tcl::mathfunc::max {*}$gaps]
    if {$worst <= $reach} break
    set site [lindex $points [lsearch -exact $gaps $worst]]
    lappend sites $site
    set gaps [lmap point $points gap $gaps {expr {min($gap, abs([lindex $point 0] - [lindex $site 0]) +
                                                    abs([lindex $point 1] - [lindex $site 1]))}}]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
}

# distance from a point to the nearest site
proc nearest_site {sites point} {
  set best ""
  foreach site $sites {
    set gap [expr {abs([lindex $point 0] - [lindex $site 0]) + abs([lindex $point 1] - [lindex $site 1])}]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# create one spare cell at a site, its inputs on the group's tie net
proc spare_cell {block name master site tie_net} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      $iterm connect $tie_net
    }
  }
  $inst setLocation {*}$site
  $inst setPlacementStatus PLACED
  return $inst
}

# scan enable net of the scan flop nearest a site
proc nearest_scan_enable {scan_flops site} {
  lassign $site x y
  set best {}
  foreach flop $scan_flops {
    set gap [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [lindex $flop 0]]
    }
  }
  return [lindex $best 1]
}

# add the groups, their flops on the clock roots and the scan enable
# The flops join the chains at the scan stage, and the clock tree builder
# takes them as sinks, so they are not dont_touch until the tree is built.
# Each takes the scan enable leaf of the nearest scan flop.
proc add_spare_groups {block} {
  global spare_mix spare_tie spare_pclk_groups
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_flops [list [[$inst findITerm SE] getNet] {*}[$inst getLocation]]
    }
  }
  set clk_net [[$block findBTerm clk] getNet]
  set pclk_net [[$block findBTerm pclk] getNet]

  # find the groups nearest the pclk registers
  set pclk_x 0
  set pclk_y 0
  set pclk_count 0
  foreach iterm [$pclk_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    incr pclk_x $x
    incr pclk_y $y
    incr pclk_count
  }
  set pclk_center [list [expr {$pclk_x / $pclk_count}] [expr {$pclk_y / $pclk_count}]]
  set sites [spare_sites $block]
  set by_distance [lsort -integer -index 1 [lmap site $sites {
    list $site [expr {abs([lindex $site 0] - [lindex $pclk_center 0]) + abs([lindex $site 1] - [lindex $pclk_center 1])}]
  }]]
  set pclk_sites [lmap entry [lrange $by_distance 0 [expr {$spare_pclk_groups - 1}]] {lindex $entry 0}]

  set group 0
  foreach site $sites {
    set tie_net [odb::dbNet_create $block "spare_${group}_tie"]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] "spare_${group}_tielo"]
    [$tie findITerm L] connect $tie_net
    $tie setLocation {*}$site
    $tie setPlacementStatus PLACED
    foreach {kind master count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [spare_cell $block "spare_${group}_$kind$index" $master $site $tie_net]
        if {$kind eq "flop"} {
          set flop_master $master
          [$inst findITerm SE] connect [nearest_scan_enable $scan_flops $site]
          [$inst findITerm CLK] connect $clk_net
        }
      }
    }
    if {$site in $pclk_sites} {
      set inst [spare_cell $block "spare_${group}_pflop0" $flop_master $site $tie_net]
      [$inst findITerm SE] connect [nearest_scan_enable $scan_flops $site]
      [$inst findITerm CLK] connect $pclk_net
    }
    incr group
  }
  puts "spares: $group groups, [llength $pclk_sites] with a pclk flop"
  return $group
}

# keep the spare gates and ties out of every repair
proc hold_spare_cells {with_flops} {
  foreach cell [get_cells spare_*] {
    if {$with_flops || ![string match *flop* [get_full_name $cell]]} {
      set_dont_touch $cell
    }
  }
  set_dont_touch [get_nets spare_*_tie]
}
