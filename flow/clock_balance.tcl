# Register clock balancing after the tree

# The tree builder gives the ungated registers a tree of their own, and it
# gathers that tree's branch points near the core's center. The registers at
# the south edge then hang on long repeated wires, and their clock came 50 ps
# after the mean of all registers at SS (224 port registers past the 50 ps bound
# at the global route of RTL 66bfce6), while a few central leaves came 60 ps
# before it. balance_register_clocks evens the leaves out at the slow corner,
# the SRAMs' clock pins among them. Each SRAM's clock gate hangs on the input net
# of a register leaf; resized to drive the macro's pin on r26's routes, it
# moved the macro's clock 130 ps earlier, about 110 ps ahead of the registers'.
# A late subtree, up to its clock gate, moves onto an earlier net of its own
# branch whose driver lies near it, so that no long wire is added. An early leaf gets a delay buffer
# ahead of its driver.

# driver instance of a net
proc clock_driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [$iterm getInst]
}

# clock input of a tree cell
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# clock gate above a leaf driver, through buffers only
proc clock_gate_above {inst} {
  while {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set inst [clock_driver [[clock_input $inst] getNet]]
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# late rising arrival at a pin, ps
proc clock_arrival {iterm} {
  set pin [sta::find_pin [iterm_name $iterm]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Manhattan distance between two instances, um
proc inst_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# register arrivals of a clock by tree cell
# Returns the mean over all registers, each leaf driver's arrivals, and every
# tree cell's arrivals below it.
proc clock_subtrees {block clock} {
  set leaves [dict create]
  set subtrees [dict create]
  set all {}
  foreach inst [$block getInsts] {
    # An SRAM's clock pin is a leaf too, below its own clock gate, so the gate
    # is balanced as a leaf driver is; it stays out of the mean, from which
    # the port budgets are taken.
    set macro [[$inst getMaster] isBlock]
    if {$macro} {
      set iterm [$inst findITerm clk]
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set clocks [get_property [sta::find_pin [iterm_name $iterm]] clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
    set arrival [clock_arrival $iterm]
    if {$arrival eq ""} continue
    if {!$macro} {
      lappend all $arrival
    }
    set cell [clock_driver $net]
    if {$cell eq ""} continue
    dict lappend leaves [$cell getName] $arrival
    for {set depth 0} {$depth < 40 && $cell ne ""} {incr depth} {
      dict lappend subtrees [$cell getName] $arrival
      set cell [clock_driver [[clock_input $cell] getNet]]
    }
  }
  return [list [mean_of $all] $leaves $subtrees]
}

# move a tree cell's clock input to another net
proc move_clock_input {inst net} {
  set pin [sta::find_pin [iterm_name [clock_input $inst]]]
  set old [sta::find_net [[[clock_input $inst] getNet] getName]]
  disconnect_pin $old $pin
  connect_pin [sta::find_net [$net getName]] $pin
}

proc balance_register_clocks {clock tolerance reach delay_cell estimate} {
  set block [ord::get_db_block]
  set moved 0
  set delays 0
  for {set round 0} {$round < 6} {incr round} {
    lassign [clock_subtrees $block $clock] mean leaves subtrees
    set changed 0

    # hold the first mean as the target
    # Each delay buffer on an early leaf raises the mean, so a target taken
    # afresh each round ran away on the tree of f303e1a (mean 527 to 579 ps in
    # six rounds, 2,610 delay buffers).
    if {$round == 0} {
      set target $mean
    }

    # late subtrees: climb through buffers while every register below stays late
    set heads [dict create]
    dict for {name arrivals} $leaves {
      if {[mean_of $arrivals] - $target <= $tolerance} continue
      set head [$block findInst $name]
      while {[string match BUF* [[$head getMaster] getName]]} {
        set up [clock_driver [[clock_input $head] getNet]]
        if {$up eq ""} break
        set master [[$up getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} break
        set below [dict get $subtrees [$up getName]]
        if {[tcl::mathfunc::min {*}$below] - $target <= $tolerance / 2.0} break
        set head $up
      }
      dict set heads [$head getName] 1
    }

    # move each head onto the earlier net nearest to its lateness
    foreach name [dict keys $heads] {
      set head [$block findInst $name]
      set lateness [expr {[mean_of [dict get $subtrees $name]] - $target}]
      set here [clock_arrival [clock_input $head]]
      set best {}
      set up [clock_driver [[clock_input $head] getNet]]
      while {$up ne "" && [string match BUF* [[$up getMaster] getName]]} {
        set candidate [[clock_input $up] getNet]
        set driver [clock_driver $candidate]
        if {$driver eq ""} break
        set gain [expr {$here - [clock_arrival [clock_input $up]]}]
        set distance [inst_distance $driver $head]
        set loads [expr {[llength [$candidate getITerms]] - 1}]
        if {$distance <= $reach && $loads < $::clock_move_fanout && $gain <= $lateness + $tolerance / 2.0 &&
            ($best eq "" || abs($gain - $lateness) < abs([lindex $best 0] - $lateness))} {
          set best [list $gain $candidate $distance]
        }
        set up $driver
      }
      if {$best eq "" || [lindex $best 0] < $tolerance / 2.0} {
        puts [format "balance: %s %.1f ps late, no earlier net within %.0f um" $name $lateness $reach]
        continue
      }
      lassign $best gain candidate distance
      move_clock_input $head $candidate
      incr moved
      incr changed
      puts [format "balance: %s %.1f ps late, moved to %s, %.1f ps earlier, %.1f um away" \
        $name $lateness [$candidate getName] $gain $distance]
    }

    # early leaves: a delay buffer ahead of the driver
    # Buffer insertion needs parasitics that match the moves above.
    if {$changed} {
      {*}$estimate
    }
    # A leaf far ahead gets a chain of them at once, one for each 20 ps, since
    # gated leaves on the tree of f303e1a came up to 270 ps ahead of the
    # target and six rounds of one buffer left them 150 ps ahead.
    # A delay below a clock gate leaves the gate's own clock early and cuts
    # its enable path short: at the global route of r18 the tag queue's entry
    # gates were clocked 160 to 195 ps ahead of their registers, with the worst
    # enable slack. So when every register below the gate is early, the delay
    # goes ahead of the gate, and only what is left goes below it next round.
    set gates_delayed [dict create]
    dict for {name arrivals} $leaves {
      set early [expr {$target - [mean_of $arrivals]}]
      if {$early <= $tolerance} continue
      set head [$block findInst $name]
      set gate [clock_gate_above $head]
      if {$gate ne ""} {
        if {[dict exists $gates_delayed [$gate getName]]} continue
        set gate_early [expr {$target - [tcl::mathfunc::max {*}[dict get $subtrees [$gate getName]]]}]
        if {$gate_early > $tolerance} {
          set head $gate
          set early $gate_early
          dict set gates_delayed [$gate getName] 1
        }
      }
      set load [get_pins [iterm_name [clock_input $head]]]
      for {set link 0} {$link < max(1, int($early / 20.0))} {incr link} {
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load \
          -buffer_name clkdelay$::clock_delay_count -net_name clkdelay_net$::clock_delay_count]
        set load [get_pins [get_full_name $buffer]/A]
        incr ::clock_delay_count
        incr delays
      }
      incr changed
    }

    puts [format "balance: round %d, mean %.1f ps, %d changes, %d of them ahead of a clock gate" $round $mean \
      $changed [dict size $gates_delayed]]
    if {!$changed} break
    detailed_placement
    {*}$estimate
  }

  # summary
  lassign [clock_subtrees $block $clock] mean leaves subtrees
  set means [lmap arrivals [dict values $leaves] {mean_of $arrivals}]
  puts [format "balance: %s leaves %.1f to %.1f ps, mean %.1f ps (target %.1f ps); %d subtrees moved, %d delay buffers" \
    $clock [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $mean $target $moved $delays]
}
set ::clock_delay_count 0

# A net takes moved subtrees only while it drives fewer loads than this. On the
# tree of f303e1a one early net took 91 clock gates in one round, and its
# driver's slew gave each gate 120 ps of delay at FF.
set ::clock_move_fanout 12
