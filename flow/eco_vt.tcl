# Threshold-voltage ECO on the routed database
# The kit's LVT and RVT cells of one name share their outline, pins and
# blockages (their LEFs differ only in the implant layers), so a swap between
# the two flavors changes no placement and no wire: the routed database keeps
# every route, the clock nets among them. Setup is repaired by swapping RVT
# cells on the failing paths to LVT; hold by swapping LVT cells on the failing
# paths, the launching flop first, to RVT where the setup slack through them
# allows it. A driver whose load pins come near the slew limit goes from RVT
# to LVT as well.

# repair margins of the final ECO on the route stage's extraction, in ps
# Run r18's sign-off slack equalled the route stage's to 0.1 ps at SS and FF;
# the margins cover the typical corner, which the flow does not load, and the
# small change of pin capacitance between flavors.
# Run r21 ended 0.4 ps inside the hold margin at FF, so each margin keeps a
# few ps over the 8 ps of setup, 4 ps of hold and 10 ps of slew that sign-off
# should show.
set eco_setup_margin 10
set eco_hold_margin 6
# Sign-off found a slew of 320.5 ps against 320 at FF on a scan-enable pin of
# a clock gate, after an ECO that judged timing alone (run r20).
set eco_slew_margin 15

# the cell of the other flavor, or "" where there is none
proc vt_twin {master to} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base from]} {
    return ""
  }
  if {$from eq $to} {
    return ""
  }
  set twin ${base}_ASAP7_75t_$to
  if {[get_lib_cells -quiet */$twin] eq "" || [vt_barred $twin]} {
    return ""
  }
  return $twin
}

# a cell that the dont-use list bars by its flavor (the RVT XOR2, XNOR2 and
# HAxp5, whose fast-corner arcs differ from the slow ones)
# Entries without a flavor keep cells out of mapping and repair by size or
# kind, which a swap does not change, so the scan flops and clock gates swap.
proc vt_barred {master} {
  global dont_use
  foreach pattern $dont_use {
    if {[regexp {_(L|R|SL)$} $pattern] && [string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# instances are the timer's handles, which stay valid across swaps
proc vt_master {inst} {
  return [[sta::sta_to_db_inst $inst] getMaster]
}

# swap one instance and note it
proc vt_swap {inst to} {
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    return 0
  }
  set master [[vt_master $inst] getName]
  set twin [vt_twin $master $to]
  if {$twin eq ""} {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$twin] 0]
  lappend ::vt_swaps [list $inst $master $twin]
  return 1
}

# take the last swap back
proc vt_undo {} {
  lassign [lindex $::vt_swaps end] inst master twin
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
  set ::vt_swaps [lrange $::vt_swaps 0 end-1]
}

# take back the swap of one instance, wherever it stands in the list
proc vt_restore {inst} {
  for {set index [expr {[llength $::vt_swaps] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $::vt_swaps $index] swapped master twin
    if {$swapped eq $inst} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      set ::vt_swaps [lreplace $::vt_swaps $index $index]
      return 1
    }
  }
  return 0
}

proc vt_is_sequential {inst} {
  set master [vt_master $inst]
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

# a cell that drives a clock net: the tree's buffers and the clock gates, which
# a path through a clock-gate enable or a macro's clock pin can list
proc vt_drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[vt_master $inst] getName]]
}

# the path ends within a margin at some corners, as a dict from endpoint pin
# to the instances on its worst path; read at once, since a timing update
# frees the path objects
proc vt_path_ends {kind corners margin} {
  set ends [dict create]
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set endpoint [$path_end pin]
      if {![dict exists $ends $endpoint]} {
        dict set ends $endpoint [vt_path_insts $path_end]
      }
    }
  }
  return $ends
}

# the instances that drive the data path of a path end, from the launching
# flop (first) to the last gate before the endpoint
proc vt_path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# worst slack in ps, from the worst path
# sta::worst_slack read -1032.7 ps after some thousand swaps where the worst
# path and the pin's own slack read +287.3, so the path is taken.
proc vt_worst {corner kind} {
  set worst [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    return 1e9
  }
  return [expr {[$worst slack] * 1e12}]
}

# setup: RVT to LVT on every cell of each path end within the margin at the
# slow corner, the launching flop among them, a round at a time, until none is
# left or no cell on them is RVT
# With RVT flops (release 2.0) three path ends of r26 stayed at 0.5 ps with
# every gate on them LVT and an RVT flop launching them.
proc vt_repair_setup {margin rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [vt_path_ends max {slow} $margin]
    set swapped 0
    dict for {endpoint insts} $ends {
      foreach name $insts {
        if {[vt_drives_clock $name]} {
          continue
        }
        incr swapped [vt_swap $name L]
      }
    }
    incr total $swapped
    puts [format "eco vt: setup round %d, %d path ends within %.0f ps, %d cells to LVT, setup WNS %.1f ps" \
      $round [dict size $ends] $margin $swapped [vt_worst slow max]]
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# the pins that a max-slew report lists, with the report's limit
proc vt_slew_report {violators} {
  if {$violators} {
    with_output_to_variable report { report_check_types -max_slew -violators }
  } else {
    with_output_to_variable report { report_check_types -max_slew }
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit slew slack]} {
      lappend pins [list $name $limit $slew]
    }
  }
  return $pins
}

# slew: the driver of each pin whose slew comes within the margin of its
# limit goes from RVT to LVT, which drives harder. The limit is tightened by
# the margin for the report alone, and set back afterwards.
proc vt_repair_slew {margin} {
  set worst [lindex [vt_slew_report 0] 0]
  if {$worst eq ""} {
    error "eco vt: the max-slew report gave no pin"
  }
  set limit [lindex $worst 1]
  set_max_transition [expr {$limit - $margin}] [current_design]
  set near [vt_slew_report 1]
  # the drivers of the listed pins, each once
  set drivers {}
  foreach entry $near {
    set pin [get_pins -quiet [lindex $entry 0]]
    if {$pin eq ""} {
      # a port
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$driver instance]
      if {[lsearch -exact $drivers $inst] < 0 && ![vt_drives_clock $inst]} {
        lappend drivers $inst
      }
    }
  }
  set swapped 0
  foreach inst $drivers {
    if {[vt_swap $inst L]} {
      incr swapped
      puts "eco vt: slew, driver [get_full_name $inst] to LVT"
    } else {
      puts "eco vt: slew, driver [get_full_name $inst] has no faster flavor"
    }
  }
  set after [llength [vt_slew_report 1]]
  set_max_transition $limit [current_design]
  set worst [lindex [vt_slew_report 0] 0]
  puts [format "eco vt: slew, %d pins within %.0f ps of %.0f ps, %d drivers to LVT; then %d pins, worst %.1f ps at %s" \
    [llength $near] $margin $limit $swapped $after [lindex $worst 2] [lindex $worst 0]]
  return $swapped
}

# the pins whose slew comes within the margin of the limit, by name
proc vt_slew_near {margin} {
  set worst [lindex [vt_slew_report 0] 0]
  if {$worst eq ""} {
    error "eco vt: the max-slew report gave no pin"
  }
  set limit [lindex $worst 1]
  set_max_transition [expr {$limit - $margin}] [current_design]
  set near [lmap entry [vt_slew_report 1] {lindex $entry 0}]
  set_max_transition $limit [current_design]
  return $near
}

# the cells that the final ECO would move to LVT: drivers of pins near the
# slew limit, and the cells on path ends within the setup margin at the slow
# corner
proc vt_lvt_pending {setup_margin slew_margin} {
  set pending [dict create]
  foreach name [vt_slew_near $slew_margin] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$driver instance]
      if {![vt_drives_clock $inst] && [vt_twin [[vt_master $inst] getName] L] ne ""
          && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        dict set pending [get_full_name $inst] slew
      }
    }
  }
  dict for {endpoint insts} [vt_path_ends max {slow} $setup_margin] {
    foreach inst $insts {
      if {![vt_drives_clock $inst] && [vt_twin [[vt_master $inst] getName] L] ne ""
          && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        dict set pending [get_full_name $inst] setup
      }
    }
  }
  return $pending
}

# worst setup slack through an instance's output pins
proc vt_setup_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst hold slack at an instance's input pins and at the endpoint
proc vt_hold_at {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# hold: on each path end within the margin at either corner, LVT to RVT on
# the launching flop and then the gates of the path, one cell at a time; a
# swap stays only if the endpoint's hold slack rises, the setup slack through
# the cell stays above the setup margin and the cell's own inputs keep their
# hold slack above the hold margin
proc vt_repair_hold {hold_margin setup_margin rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [vt_path_ends min {slow fast} $hold_margin]
    set swapped 0
    set left 0
    dict for {endpoint insts} $ends {
      set before [vt_hold_at [list $endpoint]]
      if {$before >= $hold_margin} {
        continue
      }
      foreach name $insts {
        if {[vt_drives_clock $name]} {
          continue
        }
        set inputs [get_pins -of_objects $name -filter "direction == input"]
        set inputs_before [vt_hold_at $inputs]
        if {![vt_swap $name R]} {
          continue
        }
        set after [vt_hold_at [list $endpoint]]
        set setup [vt_setup_through $name]
        set inputs_after [vt_hold_at $inputs]
        if {$after > $before && $setup >= $setup_margin
            && ($inputs_after >= $hold_margin || $inputs_after >= $inputs_before)} {
          incr swapped
          set before $after
          if {$after >= $hold_margin} {
            break
          }
        } else {
          vt_undo
        }
      }
      if {$before < $hold_margin} {
        incr left
        puts [format "eco vt: hold at %s stays at %.1f ps" [get_full_name $endpoint] $before]
      }
    }
    incr total $swapped
    puts [format "eco vt: hold round %d, %d path ends within %.0f ps, %d cells to RVT, %d left;\
      hold WNS slow %.1f, fast %.1f ps" $round [dict size $ends] $hold_margin $swapped $left \
      [vt_worst slow min] [vt_worst fast min]]
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# hold: a path end that stays within the margin after vt_repair_hold, with
# nothing left to swap on its path, gets the clock leaf buffer of its
# launching flop swapped to RVT, which clocks that leaf's flops a few ps later.
# The swap stays only if the end's hold rises, no pin of the leaf's flops falls
# under the setup margin, and no input of theirs falls under the hold margin
# or below where it was. A leaf drives a dozen flops, so the mean register
# arrival, from which the port budgets count, moves by far under 0.1 ps.
# In run r28 the chain hop from rxf_out_data[51] to a u_lane_odd scan-in pin
# stayed at -0.1 ps at FF, a bare wire between two RVT flops; its leaf buffer
# in RVT gave +2.1 ps with setup unchanged.
proc vt_repair_hold_leaf {hold_margin setup_margin} {
  set swapped 0
  dict for {endpoint insts} [vt_path_ends min {slow fast} $hold_margin] {
    set before [vt_hold_at [list $endpoint]]
    if {$before >= $hold_margin} continue
    set launch ""
    foreach inst $insts {
      if {[vt_is_sequential $inst] && ![vt_drives_clock $inst]} {
        set launch $inst
      }
    }
    if {$launch eq ""} continue
    set clock_pin [get_pins -quiet [get_full_name $launch]/CLK]
    if {$clock_pin eq ""} continue
    set net [get_nets -of_objects $clock_pin]
    set leaf [[lindex [get_pins -of_objects $net -filter "direction == output"] 0] instance]
    if {![string match BUF* [[vt_master $leaf] getName]]} continue
    set flops [lmap pin [get_pins -of_objects $net -filter "direction == input"] {$pin instance}]
    set inputs {}
    foreach flop $flops {
      lappend inputs {*}[get_pins -of_objects $flop -filter "direction == input"]
    }
    set inputs_before [vt_hold_at $inputs]
    set master [[vt_master $leaf] getName]
    set twin [vt_twin $master R]
    if {$twin eq ""} continue
    replace_cell $leaf [lindex [get_lib_cells */$twin] 0]
    set after [vt_hold_at [list $endpoint]]
    set setup 1e9
    foreach flop $flops {
      set setup [expr {min($setup, [vt_setup_through $flop])}]
    }
    set inputs_after [vt_hold_at $inputs]
    if {$after > $before && $setup >= $setup_margin
        && ($inputs_after >= $hold_margin || $inputs_after >= $inputs_before)} {
      lappend ::vt_swaps [list $leaf $master $twin]
      incr swapped
      puts [format "eco vt: hold at %s from %.1f to %.1f ps, clock leaf %s to RVT" \
        [get_full_name $endpoint] $before $after [get_full_name $leaf]]
    } else {
      replace_cell $leaf [lindex [get_lib_cells */$master] 0]
      puts [format "eco vt: hold at %s stays at %.1f ps, clock leaf %s kept" \
        [get_full_name $endpoint] $before [get_full_name $leaf]]
    }
  }
  return $swapped
}

# the sequential cells and macros that a clock cell drives, through the
# buffers and inverters below it
proc vt_clock_sinks {inst} {
  set sinks {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          set sink [$load instance]
          if {[regexp {^(BUF|INV|CKINV)} [[vt_master $sink] getName]]} {
            lappend next $sink
          } else {
            lappend sinks $sink
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# hold: a path end that stays within the margin after vt_repair_hold and
# vt_repair_hold_leaf gets the nearest RVT cell on its capturing flop's clock
# path, a buffer or a clock gate at most four cells up, swapped to LVT, which
# clocks that cell's registers a few ps earlier. The swap stays only if the
# end's hold rises, every input of the registers below the cell keeps its
# setup slack above the setup margin, and their outputs and inputs keep their
# hold slack above the hold margin or where it was. A cell four levels up
# drives a few dozen registers, so the mean register arrival, from which the
# port budgets count, moves by far under 0.1 ps.
# In run r29 the chain hop from rxf_out_data[51] to the scan-in pin of
# u_lane_odd.leaf_product[0][477] stayed at +1.6 ps at FF with its launching
# leaf already RVT; the flop is clocked behind an RVT clock gate 49 ps after
# the launching flop.
proc vt_repair_hold_capture {hold_margin setup_margin} {
  set swapped 0
  dict for {endpoint insts} [vt_path_ends min {slow fast} $hold_margin] {
    set before [vt_hold_at [list $endpoint]]
    if {$before >= $hold_margin || [$endpoint is_top_level_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [$endpoint instance]]/CLK]
    if {$clock_pin eq ""} continue
    set pin $clock_pin
    for {set level 0} {$level < 4 && $before < $hold_margin} {incr level} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} break
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      if {$driver eq "" || [$driver is_top_level_port]} break
      set cell [$driver instance]
      set master [[vt_master $cell] getName]
      if {![regexp {^(BUF|ICG)} $master]} break
      set pin [lindex [get_pins -of_objects $cell -filter "direction == input && name != ENA && name != SE"] 0]
      set twin [vt_twin $master L]
      if {$twin eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
      set sinks [vt_clock_sinks $cell]
      set pins {}
      foreach sink $sinks {
        lappend pins {*}[get_pins -of_objects $sink]
      }
      set hold_before [vt_hold_at $pins]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      set after [vt_hold_at [list $endpoint]]
      set setup 1e9
      foreach sink $sinks {
        foreach input [get_pins -of_objects $sink -filter "direction == input"] {
          set slack [get_property $input slack_max]
          if {[string is double -strict $slack]} {
            set setup [expr {min($setup, $slack)}]
          }
        }
      }
      set hold_after [vt_hold_at $pins]
      if {$after > $before && $setup >= $setup_margin
          && ($hold_after >= $hold_margin || $hold_after >= $hold_before)} {
        lappend ::vt_swaps [list $cell $master $twin]
        incr swapped
        puts [format "eco vt: hold at %s from %.1f to %.1f ps, capture clock %s to LVT (%d registers)" \
          [get_full_name $endpoint] $before $after [get_full_name $cell] [llength $sinks]]
        set before $after
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts [format "eco vt: hold at %s stays at %.1f ps, capture clock %s kept (setup %.1f ps)" \
          [get_full_name $endpoint] $before [get_full_name $cell] $setup]
      }
    }
  }
  return $swapped
}

# write the swaps, one line each: instance, master before, master after
proc vt_write_swaps {file} {
  set out [open $file w]
  foreach swap $::vt_swaps {
    lassign $swap inst master twin
    puts $out "[get_full_name $inst] $master $twin"
  }
  close $out
}
