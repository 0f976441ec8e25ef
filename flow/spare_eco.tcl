# Metal-only changes on spare cells

# find an instance or a net by its netlist name
# The database keeps bus brackets escaped, as DEF writes them.
proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# find a pin given as INSTANCE/PIN
proc eco_pin {reference} {
  set slash [string last / $reference]
  set inst [eco_inst [string range $reference 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "eco: no instance for pin $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $reference"
  }
  return $iterm
}

# fingerprint every routed net by its wire data
proc wire_fingerprints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set data {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    dict set prints [$net getName] $data
  }
  return $prints
}

# sum wire length per layer and count vias of the given nets, in um
proc wire_layer_lengths {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          dict incr lengths [$via getName]
        } else {
          set layer [[$shape getTechLayer] getName]
          if {![dict exists $lengths $layer]} {
            dict set lengths $layer 0.0
          }
          dict set lengths $layer [expr {[dict get $lengths $layer] + [$shape getLength] / double($dbu)}]
        }
      }
    }
  }
  return $lengths
}

# spare kinds: the inputs that logic may take and the output
set spare_kinds {
  inv   {{A} Y}
  nand2 {{A B} Y}
  nor2  {{A B} Y}
  aoi21 {{A1 A2 B} Y}
  oai21 {{A1 A2 B} Y}
  mux   {{A1 A2 B1 B2} Y}
  xor2  {{A B} Y}
  buf2  {{A} Y}
  buf4  {{A} Y}
  flop  {{D} QN}
  pflop {{D} QN}
}

# collect the change: spare gates and moved pins
# A gate input names an existing pin (INSTANCE/PIN, whose net it joins), an
# existing net, or the output net of another gate. Inputs left out stay tied.
set eco_gates {}
set eco_moves {}
proc spare_gate {kind name inputs output} {
  global spare_kinds eco_gates
  if {![dict exists $spare_kinds $kind]} {
    error "eco: gate $name has unknown kind $kind"
  }
  foreach pin [dict keys $inputs] {
    if {$pin ni [lindex [dict get $spare_kinds $kind] 0]} {
      error "eco: gate $name ($kind) has no input $pin"
    }
  }
  lappend eco_gates [list $kind $name $inputs $output]
}

proc move_pin {pin net} {
  lappend ::eco_moves [list $pin $net]
}

# value of a key, empty when absent
proc dict_value {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return {}
}

# centre of a pin or a port in dbu
proc pin_centre {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    if {!$found} {
      set box [[$object getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# driver of a net, a pin or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# free spares of each kind: every input on the group's tie net, output open
proc free_spares {} {
  global spare_kinds
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_(inv|nand2|nor2|aoi21|oai21|mux|xor2|buf2|buf4|flop|pflop)\d+$} [$inst getName] -> group kind]} continue
    lassign [dict get $spare_kinds $kind] inputs output
    set tie spare_${group}_tie
    set unused [expr {[[$inst findITerm $output] getNet] eq "NULL"}]
    foreach pin $inputs {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $tie} {
        set unused 0
      }
    }
    if {$unused} {
      dict lappend free $kind $inst
    }
  }
  return $free
}

# placed cells as name, master, place and orientation
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $places]
}

# apply the change to the database; return the nets whose pins changed
proc apply_change {report_file} {
  global spare_kinds eco_gates eco_moves
  set block [ord::get_db_block]
  set report [open $report_file w]

  # resolve inputs to existing nets or gate outputs
  set outputs [dict create]
  set gate_pins [dict create]
  foreach gate $eco_gates {
    lassign $gate kind name inputs output
    if {[eco_net $output] ne "NULL" || [dict exists $outputs $output]} {
      error "eco: output net $output of $name exists already"
    }
    dict set outputs $output $name
    dict set gate_pins $name [list [lindex [dict get $spare_kinds $kind] 1] $output]
  }
  set sources [dict create]
  foreach gate $eco_gates {
    lassign $gate kind name inputs output
    dict for {pin source} $inputs {
      if {[dict exists $outputs $source]} {
        dict set sources $name $pin [list gate [dict get $outputs $source]]
      } elseif {[string first / $source] >= 0} {
        set net [[eco_pin $source] getNet]
        if {$net eq "NULL"} {
          error "eco: pin $source of input $name/$pin is not connected"
        }
        dict set sources $name $pin [list net $net]
      } else {
        set net [eco_net $source]
        if {$net eq "NULL"} {
          error "eco: no net $source for input $name/$pin"
        }
        dict set sources $name $pin [list net $net]
      }
    }
  }
  set moved_pins [dict create]
  foreach move $eco_moves {
    lassign $move pin net
    if {![dict exists $outputs $net]} {
      error "eco: pin $pin moves to $net, which no spare gate drives"
    }
    dict lappend moved_pins $net [eco_pin $pin]
  }

  # pick the nearest free spare to the centre of each gate's pins
  # A gate whose pins are all on gates not yet placed waits for them.
  set free [free_spares]
  set chosen [dict create]
  set waiting $eco_gates
  while {[llength $waiting]} {
    set still {}
    foreach gate $waiting {
      lassign $gate kind name inputs output
      set points {}
      dict for {pin source} [dict get $sources $name] {
        lassign $source type what
        if {$type eq "net"} {
          set driver [net_driver $what]
          if {$driver ne ""} {
            lappend points [pin_centre $driver]
          }
        } elseif {[dict exists $chosen $what]} {
          lappend points [pin_centre [[dict get $chosen $what] findITerm [lindex [dict get $gate_pins $what] 0]]]
        }
      }
      foreach iterm [dict_value $moved_pins $output] {
        lappend points [pin_centre $iterm]
      }
      foreach other $eco_gates {
        lassign $other other_kind other_name other_inputs
        if {[dict exists $chosen $other_name] && $output in [dict values $other_inputs]} {
          foreach {pin source} $other_inputs {
            if {$source eq $output} {
              lappend points [pin_centre [[dict get $chosen $other_name] findITerm $pin]]
            }
          }
        }
      }
      if {![llength $points]} {
        lappend still $gate
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set best ""
      set best_distance 0
      foreach inst [dict_value $free $kind] {
        if {$inst in [dict values $chosen]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "eco: no free $kind spare left for $name"
      }
      dict set chosen $name $best
      puts $report [format "gate %s (%s): %s, %.1f um from the centre of %d pins" $name $kind [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [llength $points]]
    }
    if {[llength $still] == [llength $waiting]} {
      error "eco: gates [lmap gate $still {lindex $gate 1}] connect to no placed pin"
    }
    set waiting $still
  }

  # connect the spares and move the pins
  set changed [dict create]
  foreach gate $eco_gates {
    lassign $gate kind name inputs output
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block $output]
    dict set changed $output $net
    [$inst findITerm [lindex [dict get $spare_kinds $kind] 1]] connect $net
  }
  foreach gate $eco_gates {
    lassign $gate kind name inputs output
    set inst [dict get $chosen $name]
    dict for {pin source} [dict get $sources $name] {
      lassign $source type what
      if {$type eq "gate"} {
        set net [eco_net [lindex [dict get $gate_pins $what] 1]]
      } else {
        set net $what
      }
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      dict set changed [$tie getName] $tie
      dict set changed [$net getName] $net
      $iterm disconnect
      $iterm connect $net
      puts $report "connect [$inst getName]/$pin: [$tie getName] -> [$net getName]"
    }
  }
  dict for {output iterms} $moved_pins {
    set net [eco_net $output]
    foreach iterm $iterms {
      set old [$iterm getNet]
      dict set changed [$old getName] $old
      $iterm disconnect
      $iterm connect $net
      puts $report "move [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [$old getName] -> $output"
    }
  }

  # hold the spares and ties again
  foreach inst [dict values $chosen] {
    $inst setDoNotTouch 1
  }
  dict for {name net} $changed {
    if {[string match spare_*_tie $name]} {
      $net setDoNotTouch 1
    }
  }
  close $report
  return [dict values $changed]
}

# sum two sets of lengths per layer
proc add_lengths {first second} {
  dict for {layer length} $second {
    if {[dict exists $first $layer]} {
      set length [expr {[dict get $first $layer] + $length}]
    }
    dict set first $layer $length
  }
  return $first
}

# violations of a detailed router's report, each as {type layer box sources}
# The box and sources make a violation's key: the same violation in two
# reports of one region reads the same.
proc violations {report_file} {
  set found {}
  set handle [open $report_file r]
  set type ""
  set sources {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources [lsort [regexp -all -inline {\S+} $text]]
    } elseif {[regexp {^\s*bbox = (.+) on Layer (\S+)} $line -> box layer]} {
      if {$type eq ""} {
        error "eco: a box without a violation type in $report_file: $line"
      }
      lappend found [list $type $layer [string trim $box] $sources]
      set type ""
    } elseif {[string trim $line] ne ""} {
      error "eco: unread line in $report_file: $line"
    }
  }
  close $handle
  if {$type ne ""} {
    error "eco: violation $type without a box in $report_file"
  }
  return $found
}

# box around the pins and wires of the given nets, widened by margin (database units)
proc nets_box {nets margin} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set x1 ""
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      set bbox [$iterm getBBox]
      lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box a b c d
      if {$x1 eq ""} {
        lassign $box x1 y1 x2 y2
      } else {
        set x1 [expr {min($x1, $a)}]
        set y1 [expr {min($y1, $b)}]
        set x2 [expr {max($x2, $c)}]
        set y2 [expr {max($y2, $d)}]
      }
    }
  }
  if {$x1 eq ""} {
    error "eco: no pin or wire to box"
  }
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
}

# corners of a violation's box in um
proc violation_box {violation} {
  return [regexp -all -inline {[0-9]+(?:\.[0-9]+)?} [lindex $violation 2]]
}

# the router's rule check of a database in a box, in a session of its own
# An empty grid keeps the database's gcell grid, else "x0 y0 step".
proc rule_check {database box report grid} {
  global threads
  set ::env(ECO_DB) $database
  set ::env(ECO_BOX) $box
  set ::env(ECO_DRC) $report
  set ::env(ECO_GRID) $grid
  set log [file rootname $report].log
  exec openroad -exit -no_init -threads $threads flow/spare_drc.tcl > $log 2>@1
  puts [lindex [split [exec grep -E {^eco:} $log] \n] end]
  return [violations $report]
}

# gcell grid whose check tiles lie half a tile off the database's
# The router's check takes 7 by 7 gcells as a tile.
proc moved_grid {} {
  set grid [[ord::get_db_block] getGCellGrid]
  lassign [$grid getGridPatternX 0] x0 x_count x_step
  lassign [$grid getGridPatternY 0] y0 y_count y_step
  if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1 || $x_step != $y_step} {
    error "eco: the gcell grid is not one square pattern, so the check's tiles cannot be moved"
  }
  return [list [expr {$x0 + 7 * $x_step / 2}] [expr {$y0 + 7 * $y_step / 2}] $x_step]
}

# violations of the first list that the second reports too, by rule, layer and a touching box
proc violations_in_both {first second} {
  set both {}
  foreach violation $first {
    lassign $violation type layer
    lassign [violation_box $violation] x1 y1 x2 y2
    foreach other $second {
      lassign $other other_type other_layer
      if {$other_type ne $type || $other_layer ne $layer} continue
      lassign [violation_box $other] a1 b1 a2 b2
      if {$a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1} {
        lappend both $violation
        break
      }
    }
  }
  return $both
}

# violations that the change adds to the base in a box
# The router's check reports false markers along lines 2 um outside the edges
# of its tiles, where it cuts the shapes it reads (run record "Router check
# markers of the base"). Each database is checked with the tiles of its gcell grid and
# with tiles moved by half a tile, and only violations that both report count,
# since a false marker moves with the tiles and a real one stays.
proc added_violations {base change box prefix} {
  set grids [list {} [moved_grid]]
  foreach name {base change} database [list $base $change] {
    set reports {}
    foreach tiling {own moved} grid $grids {
      lappend reports [rule_check $database $box ${prefix}_${name}_$tiling.rpt $grid]
    }
    set real [violations_in_both {*}$reports]
    puts "eco: $name, [llength [lindex $reports 0]] and [llength [lindex $reports 1]] markers with own and moved tiles,\
      [llength $real] in both"
    set found($name) $real
  }
  set base_keys [dict create]
  foreach violation $found(base) {
    dict set base_keys $violation 1
  }
  set added {}
  foreach violation $found(change) {
    if {![dict exists $base_keys $violation]} {
      lappend added $violation
      puts "eco: new violation: $violation"
    }
  }
  return $added
}
