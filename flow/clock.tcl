# Clock tree of idetx
source flow/setup.tcl
source flow/repair.tcl
source flow/figures.tcl
source flow/clock_balance.tcl
set stage clock
file mkdir $build_dir/$stage

load_design $build_dir/scan/$design.odb
read_mode func
set_parasitics
set_cell_limits
set block [ord::get_db_block]

# repair the nets of the gate copies that the scan stage added
estimate_parasitics -placement
repair_design

# take the SRAM clock gates off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops. Each macro's clock comes from a gate of its own, which is hung on the
# register tree once it is built.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      error "clock: [$inst getName] is not clocked by a clock gate"
    }
    set gate [$gate getInst]
    set pin [$gate findITerm CLK]
    lappend macro_gates [list $inst $gate [$pin getNet]]
    $pin disconnect
  }
}

# build the clk and pclk trees
# The wires are estimated on M5 (see set_parasitics), and BUFx12 buffers keep
# the tree shallow. The clock gates are clustered like flops, since they now
# lead to small groups. The trees get no non-default rule: the doubly spaced
# roots of the u_ll_tx gate copies kept the global route from converging after
# hold repair (runs, global route record 10), and clock slew is checked without it.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -macro_clustering_size 30 -macro_clustering_max_diameter 50 -repair_clock_nets \
  -apply_ndr none

# hang each SRAM's clock gate beside the nearest leaf of the register tree
# Driven from the leaf's own input, the gate stands where a leaf buffer would,
# so the macro gets the registers' clock arrival.
proc register_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [$net getFirstOutput] ne "NULL"} {
      return [list [[$net getFirstOutput] getInst]]
    } elseif {[string match BUF* $master]} {
      # Only buffers are followed: a leaf behind a clock gate would gate the
      # macro's clock too (sign-off's lvs found four SRAMs so clocked). The tree
      # builder's dummy loads have no output net.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    }
  }
  return $leaves
}
set macro_gate_master ICGx8DC_ASAP7_75t_R
foreach entry $macro_gates {
  lassign $entry macro gate root
  set pin [$macro findITerm clk]
  set leaves [lsort -unique [register_leaves $root]]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set leaf_input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
  [$gate findITerm CLK] connect [$leaf_input getNet]
  # The macro's clk pin loads 25 fF. The synthesized ICGx1 drove it with a
  # slew of 390 ps at SS (limit 320 ps), which also put the macro's clock 130
  # ps behind its neighbours' (r26 route). ICGx5 gave 67 ps, ICGx8DC 43 ps, on
  # the same routes; the clock slew limit at TT is 60 ps.
  $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "clock: %s gated beside %s, %.1f um away" [$macro getName] [$leaf getName] \
    [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}

# break long branches
# A leaf buffer of the register tree sat 120 um from its driver, which put its
# flops 150 ps behind the others and set the worst hold paths. Clock wires over
# 60 um get repeaters.
repair_clock_nets -max_wire_length 60
detailed_placement

# balance the register leaves, then count port budgets from the built tree
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
balance_register_clocks clk 20 80 BUFx4_ASAP7_75t_L {estimate_parasitics -placement}
read_mode func
estimate_parasitics -placement
report_clock_figures $stage
report_corners $stage

# take registers and clock gates to LVT where their paths need it
# Flops and clock gates are RVT from synthesis, which leaks about a sixth of
# LVT. A register or gate that starts or ends a path within the margin at SS
# goes to LVT, which gains about 10 ps of clock-to-output or setup (15 ps at a
# gate's enable). The tree's own buffers stay LVT (clock_buffer above).
proc choose_register_vt {margin rounds} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set insts [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      if {![[$path_end pin] is_top_level_port]} {
        set end_inst [[$path_end pin] instance]
        dict set insts [get_full_name $end_inst] $end_inst
      }
      set start [lindex [[$path_end path] pins] 0]
      if {![$start is_top_level_port]} {
        dict set insts [get_full_name [$start instance]] [$start instance]
      }
    }
    set swapped 0
    foreach inst [dict values $insts] {
      set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
      if {![regexp {^((SDFH|ICG).*_ASAP7_75t_)R$} $master -> base]} continue
      replace_cell $inst [lindex [get_lib_cells */${base}L] 0]
      incr swapped
    }
    incr total $swapped
    puts [format "clock: vt round %d, %d registers and gates within %d ps, %d to LVT, setup WNS %.1f ps" \
      $round [dict size $insts] $margin $swapped [sta::worst_slack -corner slow -max]]
    if {$swapped == 0} {
      break
    }
  }
  return $total
}
choose_register_vt 30 3
estimate_parasitics -placement

# repair setup, then hold, at both corners
# A hold margin of 15 ps here ran into repair's buffer limit (16,011 hold
# buffers, 9.2% of cell area, hold still -72 ps); 5 ps stays under 8%, and
# global routing repairs what its parasitics add.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold 5
detailed_placement
estimate_parasitics -placement
fix_scan_hold 2 {estimate_parasitics -placement}
check_placement -verbose

# hand over to flow/clock_mirror.tcl
# In this session optimize_mirroring mirrored 26,903 cells in one build and
# 26,901 in another from the same database, and the routes parted from there
# on. It runs in a session of its own at one thread (flow/clock_mirror.tcl).
global_connect
write_db $build_dir/$stage/unmirrored.odb
