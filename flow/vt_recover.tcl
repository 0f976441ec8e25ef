# Threshold-voltage recovery on the routed database of idetx
# A batch of swaps to RVT stands only where no path end or pin comes newly
# inside the final ECO's margins and none already inside gets worse, since
# the ECO would otherwise take the cells back to LVT.
source flow/setup.tcl
source flow/repair.tcl
source flow/routed.tcl
source flow/figures.tcl
source flow/eco_vt.tcl
set stage recover
file mkdir $build_dir/$stage

load_design $build_dir/route/$design.odb
set ::clock_tree_built 1
read_mode func
set_parasitics
set_cell_limits
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route/$design.spef
}
report_vt_figures $stage input
report_leakage $stage input
puts [format "recover: before, setup WNS slow %.1f ps, hold WNS slow %.1f, fast %.1f ps" \
  [vt_worst slow max] [vt_worst slow min] [vt_worst fast min]]

# repair as the ECO does until it would move nothing to LVT
set ::vt_swaps {}
for {set round 0} {$round < 3} {incr round} {
  vt_repair_slew $eco_slew_margin
  vt_repair_setup $eco_setup_margin 4
  vt_repair_hold $eco_hold_margin $eco_setup_margin 4
  vt_repair_hold_leaf $eco_hold_margin $eco_setup_margin
  vt_repair_hold_capture $eco_hold_margin $eco_setup_margin
  set pending [vt_lvt_pending $eco_setup_margin $eco_slew_margin]
  puts "recover: repair round $round, [dict size $pending] cells the ECO would still move to LVT"
  if {![dict size $pending]} break
}
if {[dict size $pending]} {
  error "recover: the ECO's repairs leave cells that it would move to LVT: [lrange [dict keys $pending] 0 9]"
}
set repaired [llength $::vt_swaps]

# the registers that share a clock net with the sequential cells given
# Their clock pins load the net, so a swap among them moves its arrival.
proc recover_clock_neighbours {insts} {
  set neighbours {}
  foreach inst $insts {
    if {[vt_is_sequential $inst]} {
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} continue
        foreach load [$net getITerms] {
          lappend neighbours [sta::find_instance [[$load getInst] getName]]
        }
      }
    }
  }
  return $neighbours
}

# record the path ends and pins inside the margins as repaired
# A batch may keep these no worse than here, and add none.
proc recover_inside {} {
  global eco_setup_margin eco_hold_margin eco_slew_margin
  set inside [dict create]
  foreach {kind corner margin} [list max slow $eco_setup_margin min slow $eco_hold_margin min fast $eco_hold_margin] {
    foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set insts [vt_path_insts $path_end]
      if {![[$path_end pin] is_top_level_port]} {
        lappend insts [[$path_end pin] instance]
      }
      dict set inside [list $kind $corner [get_full_name [$path_end pin]]] \
        [list [expr {[$path_end slack] * 1e12}] [concat $insts [recover_clock_neighbours $insts]]]
    }
  }
  foreach name [vt_slew_near $eco_slew_margin] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      # a slew that grows is a miss, as a slack that falls is
      dict set inside [list slew - $name] [list [expr {-[get_property $pin slew_max]}] \
        [get_cells -of_objects [get_nets -of_objects $pin]]]
    }
  }
  return $inside
}
set baseline [recover_inside]
puts "recover: [dict size $baseline] path ends and pins inside the margins after the repairs"

# candidates, by kind
# The clock tree and the clock gates keep their flavor: the clock stage
# builds and balances them, and the SDC takes the port budgets from the
# mean clock arrival as the tree stands, so a swap on the tree would move
# those budgets unseen. Spares are placed in their flavor and are dont_touch.
# The drivers of pins within the slew margin stay too: the ECO would take
# them back (r26 recovered three such drivers, and its check failed).
set slew_drivers [dict create]
foreach name [vt_slew_near $eco_slew_margin] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set slew_drivers [get_full_name [$driver instance]] 1
  }
}
set candidates {}
set kept [dict create]
foreach db_inst [[ord::get_db_block] getInsts] {
  set kind [cell_kind $db_inst]
  set master [[$db_inst getMaster] getName]
  if {$kind eq "" || [cell_vt $master] ne "L"} continue
  if {$kind in {clock_tree clock_gate spare} || [$db_inst isDoNotTouch] || [vt_twin $master R] eq ""
      || [dict exists $slew_drivers [$db_inst getName]]} {
    dict incr kept $kind
    continue
  }
  lappend candidates [list [sta::find_instance [$db_inst getName]] $kind $master]
}
puts "recover: [llength $candidates] LVT cells to try; kept in LVT by kind, tree or list: $kept"

# leakage saved by each master's swap, from the mean of its leakage states
# in the slow Liberty
set leakage [dict create]
foreach line [split [exec sh -c {zcat -f "$@" | awk '
  /^ *cell *\(/ { gsub(/[()]/, " "); cell = $2 }
  /leakage_power *\(/ { inside = 1 }
  inside && /value *:/ { gsub(/;/, ""); value = $3 }
  inside && /related_pg_pin *: *VDD/ { sum[cell] += value; count[cell]++ }
  inside && /\}/ { inside = 0 }
  END { for (cell in sum) print cell, sum[cell] / count[cell] }'} sh {*}[kit_libs SS]] \n] {
  if {[llength $line] == 2} {
    dict set leakage {*}$line
  }
}
set saving [dict create]
foreach candidate $candidates {
  set master [lindex $candidate 2]
  set twin [vt_twin $master R]
  if {![dict exists $saving $master]} {
    if {![dict exists $leakage $master] || ![dict exists $leakage $twin]} {
      error "recover: no leakage for $master or $twin in the slow Liberty"
    }
    dict set saving $master [expr {[dict get $leakage $master] - [dict get $leakage $twin]}]
  }
}
puts "recover: leakage saved per cell, pW: [lmap {master value} [lsort -real -decreasing -stride 2 -index 1 $saving] {format %s=%.0f $master $value}]"

# worst setup slack at any pin of a cell, in ps
proc recover_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the batch's cells on each path end and pin that left its recorded state
proc recover_misses {batch} {
  global baseline
  set misses {}
  set culprits [dict create]
  dict for {key entry} [recover_inside] {
    lassign $entry slack insts
    if {[dict exists $baseline $key] && $slack >= [lindex [dict get $baseline $key] 0] - 0.1} continue
    lappend misses [format "%s %.1f ps" $key $slack]
    foreach inst $insts {
      if {[dict exists $batch $inst]} {
        dict set culprits $inst 1
      }
    }
  }
  return [list $misses [dict keys $culprits]]
}

# swap a batch, then take back the cells on new misses until none is left;
# a batch whose misses name none of its cells is split in two
# A cell taken back is tried once more in a later, smaller batch, where fewer
# of its neighbours on a path have slowed down with it.
set taken_back [dict create]
proc recover_batch {cells} {
  global taken_back
  set batch [dict create]
  foreach inst $cells {
    if {[vt_swap $inst R]} {
      dict set batch $inst 1
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    lassign [recover_misses $batch] misses culprits
    if {![llength $misses]} {
      return [dict size $batch]
    }
    puts "recover: [llength $misses] misses ([lrange $misses 0 2]), [llength $culprits] of the batch's cells on them taken back"
    if {![llength $culprits]} break
    foreach inst $culprits {
      vt_restore $inst
      dict unset batch $inst
      dict incr taken_back $inst
    }
  }
  foreach inst [dict keys $batch] {
    vt_restore $inst
  }
  if {[dict size $batch] <= 1} {
    foreach inst [dict keys $batch] {
      dict incr taken_back $inst
    }
    return 0
  }
  set cells [dict keys $batch]
  set half [expr {[llength $cells] / 2}]
  return [expr {[recover_batch [lrange $cells 0 $half-1]] + [recover_batch [lrange $cells $half end]]}]
}

# rank by setup slack in 5 ps steps, then by the leakage saved, and swap a
# batch at a time; the rank is taken again after each batch
# Cells within the setup margin of their path's end cannot slow down at all.
set batch_size 2000
set recovered 0
set left $candidates
set start [clock seconds]
while {[llength $left]} {
  set ranked {}
  foreach candidate $left {
    lassign $candidate inst kind master
    set slack [recover_slack $inst]
    if {$slack <= $eco_setup_margin || ([dict exists $taken_back $inst] && [dict get $taken_back $inst] > 1)} {
      continue
    }
    lappend ranked [list $candidate [expr {int(min($slack, 1e4) / 5)}] [dict get $saving $master]]
  }
  set ranked [lsort -real -decreasing -index 2 $ranked]
  set ranked [lsort -integer -decreasing -index 1 $ranked]
  set batch [lmap entry [lrange $ranked 0 $batch_size-1] {lindex $entry 0 0}]
  set left [lmap entry [lrange $ranked $batch_size end] {lindex $entry 0}]
  if {![llength $batch]} break
  set taken [recover_batch $batch]
  incr recovered $taken
  foreach inst $batch {
    if {[dict exists $taken_back $inst] && [dict get $taken_back $inst] == 1 && [cell_vt [[vt_master $inst] getName]] eq "L"} {
      lappend left [list $inst {*}[lrange [lsearch -inline -index 0 $candidates $inst] 1 2]]
    }
  }
  puts [format "recover: batch of %d from %.0f ps of slack, %d to RVT; %d left, %d s" \
    [llength $batch] [expr {5 * [lindex $ranked 0 1]}] $taken [llength $left] [expr {[clock seconds] - $start}]]
  if {$taken < [llength $batch] / 2} {
    set batch_size [expr {max(100, $batch_size / 4)}]
  }
}

# count what went to RVT by kind
set by_kind [dict create]
foreach swap [lrange $::vt_swaps $repaired end] {
  dict incr by_kind [cell_kind [sta::sta_to_db_inst [lindex $swap 0]]]
}
set stayed [dict create]
foreach candidate $candidates {
  lassign $candidate inst kind
  if {[cell_vt [[vt_master $inst] getName]] eq "L"} {
    dict incr stayed $kind
  }
}
vt_write_swaps $build_dir/$stage/vt_swaps.txt
set pending [vt_lvt_pending $eco_setup_margin $eco_slew_margin]
puts [format "recover: %d cells to RVT (%s), candidates left in LVT (%s); setup WNS slow %.1f ps, hold WNS slow %.1f, fast %.1f ps" \
  $recovered $by_kind $stayed [vt_worst slow max] [vt_worst slow min] [vt_worst fast min]]
report_leakage $stage output
if {[dict size $pending]} {
  error "recover: the ECO would move [dict size $pending] cells to LVT: [lrange [dict keys $pending] 0 9]"
}

write_routed $stage
