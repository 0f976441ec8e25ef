# Scan chain stitching
source flow/setup.tcl
set stage scan
file mkdir $build_dir/$stage

load_design $build_dir/place/$design.odb
read_mode func
set_parasitics
set_cell_limits
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the scan enable tree by a flop already on it
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable_net [[$inst findITerm SE] getNet]
    break
  }
}

# swap the reset synchronizers' output stages
# The floorplan swap keeps each reset synchronizer whole. Only the two flops
# with asynchronous clear must stay plain; the two output stages after them
# are bypassed in test mode and join the chains like any other flop.
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
  set name [$inst getName]
  $inst rename "${name}__swap"
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setLocation {*}[$inst getLocation]
  $scan_inst setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  puts "scan: $name swapped to SDFH"
}

# split large clock gates by placement
# A gate that drives hundreds of flops sits at the root of a deep subtree, so
# its clock arrives far ahead of the registers that compute its enable. Each
# gate is cloned until every copy drives at most gate_fanout flops that lie
# together, and the copies become leaves of the tree. The split is made here,
# ahead of stitching, so that the chains can keep each copy's flops together.
set gate_fanout 32
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set groups [split_sinks $sinks $gate_fanout]
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set center_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $group]}]
    set center_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $center_x $center_y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $center_x $center_y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
puts "scan: [llength $gates] clock gates, $clones copies added"
detailed_placement

# order a clock's scan flops in a snake over bands of rows
# Bands of ten rows keep the hops short both along and across the rows.
# Neighbors on a chain that hang on different clock gates are clocked up to
# 100 ps apart, and in run r21 4,459 of the 6,851 hold cells stood on scan
# inputs. So each gate copy's flops, and the ungated flops in groups of the
# same size, are kept together in snake order, and the groups follow each
# other in the snake order of their centers.
set band_height [expr {10 * round($row_height * $dbu)}]
proc snake_sort {entries} {
  global band_height
  set keyed [lmap entry $entries {
    lassign $entry item x y
    set band [expr {$y / $band_height}]
    list $band [expr {$band % 2 ? -$x : $x}] $item
  }]
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
proc snake_order {clock} {
  global gate_fanout
  set groups [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set group ""
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set group [[$driver getInst] getName]
    }
    dict lappend groups $group [list $inst {*}[$inst getLocation]]
  }
  set clusters {}
  dict for {group flops} $groups {
    if {$group eq ""} {
      lappend clusters {*}[split_sinks $flops $gate_fanout]
    } else {
      lappend clusters $flops
    }
  }
  set centers {}
  foreach cluster $clusters {
    set count [llength $cluster]
    set center_x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / $count}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 2}]] / $count}]
    lappend centers [list [snake_sort $cluster] $center_x $center_y]
  }
  # turn each group to start near the end of the one before
  set order {}
  foreach cluster [snake_sort $centers] {
    if {[llength $order] && [distance_between [lindex $order end] [lindex $cluster end]] <
        [distance_between [lindex $order end] [lindex $cluster 0]]} {
      set cluster [lreverse $cluster]
    }
    lappend order {*}$cluster
  }
  return $order
}
proc distance_between {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# cut a sequence into chains of equal length, within one flop
proc split_chains {flops count} {
  set chains {}
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
  return $chains
}

# 15 chains on clk, one on pclk
set core_flops [snake_order clk]
set apb_flops [snake_order pclk]
set chains [concat [split_chains $core_flops 15] [list $apb_flops]]

# turn each chain so that it starts at the end nearer its scan-in pin
proc pin_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {point inst} {
  lassign [$inst getLocation] x y
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}
set oriented {}
set index 0
foreach chain $chains {
  set scan_in [pin_center "scan_in\[$index\]"]
  set scan_out [pin_center "scan_out\[$index\]"]
  set forward [expr {[distance $scan_in [lindex $chain 0]] + [distance $scan_out [lindex $chain end]]}]
  set backward [expr {[distance $scan_in [lindex $chain end]] + [distance $scan_out [lindex $chain 0]]}]
  if {$backward < $forward} {
    set chain [lreverse $chain]
  }
  lappend oriented $chain
  incr index
}
set chains $oriented

# end each chain on a flop of the register tree
# With their functional budgets the scan ports make each chain's first and
# last flops port registers, which must lie within 50 ps of the mean clock
# arrival. In run r22 eight chain ends hung on clock-gate copies up to 80 ps
# late. A gated end of a clk chain swaps places with the ungated flop nearest
# to its pin, from any clk chain, so that the chain lengths stay as they are.
proc gated {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}
set free {}
for {set index 0} {$index < 15} {incr index} {
  set chain [lindex $chains $index]
  for {set at 1} {$at < [llength $chain] - 1} {incr at} {
    set inst [lindex $chain $at]
    if {![gated $inst] && ![string match *_sync.* [$inst getName]]} {
      lappend free [list $index $at $inst]
    }
  }
}
set swapped_ends 0
for {set index 0} {$index < 15} {incr index} {
  foreach pin [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set at [expr {[string match scan_in* $pin] ? 0 : [llength [lindex $chains $index]] - 1}]
    set end [lindex $chains $index $at]
    if {![gated $end]} continue
    set point [pin_center $pin]
    set best {}
    set entry 0
    foreach candidate $free {
      set gap [distance $point [lindex $candidate 2]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $entry]
      }
      incr entry
    }
    if {$best eq ""} continue
    lassign [lindex $free [lindex $best 1]] other other_at pick
    set free [lreplace $free [lindex $best 1] [lindex $best 1]]
    lset chains $other $other_at $end
    lset chains $index $at $pick
    incr swapped_ends
  }
}
puts "scan: $swapped_ends chain ends swapped onto ungated flops"

# move each synchronizer's first stage right ahead of its second
# A first stage then feeds only its own second stage, and never ends a chain.
set first_stages {}
foreach inst [concat $core_flops $apb_flops] {
  if {[string match *_sync.meta* [$inst getName]]} {
    lappend first_stages $inst
  }
}
# The kit's flops drive QN, so an inverter or buffer may stand between the stages.
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master]} {
      return $inst
    }
    if {[regexp {^(INV|BUF)} $master]} {
      set found [next_stage [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}
foreach meta $first_stages {
  set second [next_stage [[$meta findITerm QN] getNet]]
  if {$second eq ""} {
    error "scan: [$meta getName] drives no second stage"
  }
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $meta]
    expr {$at < 0 ? $chain : [lreplace $chain $at $at]}
  }]
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $second]
    expr {$at < 0 ? $chain : [linsert $chain $at $meta]}
  }]
}

# connect each chain from scan_in to scan_out
# The RTL ties scan_out low. The port buffer that placement put behind each
# pin is kept, and its input moves from the tie cell to the chain's last QN.
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]

    # give an unloaded QN, such as a spare flop's, a net for the chain
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_driver [$port_net getFirstOutput]
  if {$port_driver eq "NULL"} {
    error "scan: scan_out\[$index\] has no driver"
  }
  set port_input [[$port_driver getInst] findITerm A]
  $port_input disconnect
  $port_input connect $previous
  incr index
}

# remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] end]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "scan: removing [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# check the lengths
set lengths [lmap chain $chains {llength $chain}]
set core_lengths [lrange $lengths 0 14]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
puts "scan: chain lengths $lengths"
puts [format "scan: clk chains %d to %d flops, longest %.2f%% over the shortest" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > 1.05 * $shortest} {
  error "scan: clk chains are not balanced within 5%"
}
set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  error "scan: $unstitched scan flops are on no chain"
}

# write the chains, scan_in first
set handle [open $build_dir/$stage/chains.txt w]
puts $handle "# Scan chains, written by flow/scan_stitch.tcl: chain index and flop, from scan_in to scan_out."
puts $handle "# Every SDFH cell drives QN, so each flop inverts the shifted bit."
set index 0
foreach chain $chains {
  foreach inst $chain {
    puts $handle "$index [$inst getName]"
  }
  incr index
}
close $handle

# buffer the scan inputs and repair the new nets
estimate_parasitics -placement
buffer_ports -inputs
repair_design
detailed_placement
check_placement -verbose

# figures
estimate_parasitics -placement
report_corners $stage
report_design_area
# connect the supplies of the added cells
global_connect
write_db $build_dir/$stage/$design.odb
