# Global routing of idetx
source flow/setup.tcl
source flow/repair.tcl
source flow/figures.tcl
set stage groute
file mkdir $build_dir/$stage

load_design $build_dir/clock/$design.odb
set ::clock_tree_built 1
read_mode func
set_parasitics
set_cell_limits

# route globally on M2 to M7
# global_route stops with an error while any layer overflows. The adjustment
# was 0.25; the placement of 66bfce6 then left 32 gcells overflowing by 1 to 3
# tracks in the south-east corner at 21.7% usage overall (runs, record 15), so
# 0.15 gives every layer more of its tracks.
set_global_routing_layer_adjustment M2-M7 0.15
# The command is substituted here: tee does not expand the stage's variables,
# and a literal path lost the congestion report of a failed route.
tee -file $build_dir/$stage/overflow_first.rpt \
  [list global_route -congestion_report_file $build_dir/$stage/congestion_first.rpt -verbose]

# timing on the global routes
estimate_parasitics -global_routing
report_corners $stage
file rename -force $build_dir/$stage/timing.rpt $build_dir/$stage/timing_first.rpt

# repair on the global routes
# Detailed routes run longer than their global estimates: in run probe 68 pins
# broke the 0.32 ns slew limit at SS after routing (runs, record 14), so slew
# and capacitance are repaired here with a 20% margin. A 12 ps hold margin on
# scan-in pins took 3,233 delay cells in an early run; release 2.0 sets it
# again (see fix_scan_hold below), and the stage reports the hold cells' share. Setup and hold are
# repaired 15 and 12 ps past zero: sign-off of run r21 ended at +1.9 ps of setup
# and +3.5 ps of hold, short of the 8 and 4 ps that the route should keep (see
# below for the 12 ps).
# Wires over 100 um get repeaters as well: in run r27 the 153 um wire of
# u_passthru.stage_a_data[58] from an INVx2 reached 341.7 ps of slew at SS after
# detailed routing, past the 320 ps limit with an LVT driver, which the final
# ECO cannot mend.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_hold 12
detailed_placement
estimate_parasitics -global_routing
# Hold repair and the delay cells on scan-in pins go to 12 ps. With 8 and 4
# ps, the route of run r27 ended at -1.7 ps of hold at FF on scan-in pins and
# +0.3 ps on mac_data D pins, each with over 600 ps of setup at SS: the new
# global route and the detailed routes took 5.7 ps from these estimates, and
# with RVT flops launching them the final ECO has no LVT cell on such paths to
# swap. fix_endpoint_hold below stays at 2 ps: at 12 ps (run r28) the session
# ended on signal 11 in its first round, before it reported or inserted.
fix_scan_hold 12 {estimate_parasitics -global_routing}

# delay cells on the other endpoints that hold repair leaves
# In the clock stage of 90ce6c7 repair_timing -hold stopped (RSZ-0064) with
# u_tl_rx.tlp_header4 at -58.9 ps at FF and a few macro data inputs at -18 ps,
# on paths with setup slack to spare. Each such endpoint with over 80 ps of
# setup slack at SS gets an HB4xp67 at the pin, named holdend<n>, for up to four
# rounds.
proc fix_endpoint_hold {margin setup_floor estimate} {
  if {![info exists ::holdend_count]} {
    set ::holdend_count 0
  }
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set pins [dict create]
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set pin [$path pin]
        if {[get_property $pin slack_max] > $setup_floor} {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
    puts "hold: round $round, [dict size $pins] endpoints within $margin ps with setup to spare"
    if {![dict size $pins]} break
    foreach name [dict keys $pins] {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $name] \
        -buffer_name holdend$::holdend_count -net_name holdend_net$::holdend_count
      incr ::holdend_count
      incr added
    }
    detailed_placement
    {*}$estimate
  }
  set_dont_use $hold_cells
  puts "hold: $added delay cells on other endpoints"
}
fix_endpoint_hold 2 80 {estimate_parasitics -global_routing}

# split scan enable nets near the slew limit
# The scan enable net from a BUFx24 to 37 clock gates of u_lane_odd read 281 ps
# here in run r20 after repair's 20% margin, and 320.5 ps after detailed routing,
# over the 320 ps limit. Each net of the scan enable tree above split_slew_ps
# has its loads split in two groups by placement, each behind a buffer at its
# group's center, for up to three rounds.
set split_slew_ps 240
proc scan_enable_nets {} {
  set nets {}
  set front [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return $nets
}
proc split_slow_nets {limit_ps} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  foreach net [scan_enable_nets] {
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend loads [list $pin {*}[[$iterm getInst] getLocation]]
    }
    if {$worst <= $limit_ps || [llength $loads] < 2} continue
    foreach group [split_sinks $loads [expr {([llength $loads] + 1) / 2}]] {
      set center_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap load $group {lindex $load 0}] \
        -location [list $center_x $center_y] -buffer_name sesplit$::sesplit_count -net_name sesplit_net$::sesplit_count
      incr ::sesplit_count
    }
    puts [format "slew: %s at %.1f ps, %d loads split in two" [$net getName] $worst [llength $loads]]
    incr split
  }
  return $split
}
set ::sesplit_count 0
for {set round 0} {$round < 3} {incr round} {
  if {![split_slow_nets $split_slew_ps]} break
  detailed_placement
  estimate_parasitics -global_routing
}
puts "slew: $::sesplit_count buffers on scan enable nets"
check_placement -verbose

# route again from scratch
# An incremental route of the 30,000 nets that repair and legalization touch
# ran for over 15 minutes; the first full route took about one.
tee -file $build_dir/$stage/overflow.rpt \
  [list global_route -congestion_report_file $build_dir/$stage/congestion.rpt -verbose]
estimate_parasitics -global_routing

# delay cells on scan-in pins that the new route leaves within the margin
# The route from scratch moves the hold estimates: in run r28 no scan-in pin
# was within 12 ps before it, and the fast corner's hold was +1.3 ps after it. The
# worst, u_lane_odd.leaf_product[0][477]/SI, ended at +2.1 ps in sign-off of run
# r28e: a direct wire from an ungated RVT launching flop, on an RVT leaf, to a
# flop behind a clock gate 49 ps later, so the final ECO had no cell to swap.
# Such pins get their delay cells here on the new routes, and only the nets
# that the cells and legalization touch are routed again, each time with the
# congestion report appended to the stage's overflow report.
proc reroute_changed {} {
  global build_dir stage
  tee -file $build_dir/$stage/overflow.rpt -append {global_route -end_incremental -verbose}
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
fix_scan_hold 12 reroute_changed
tee -file $build_dir/$stage/overflow.rpt -append {global_route -end_incremental -verbose}
estimate_parasitics -global_routing

# figures
report_corners $stage
report_cell_figures $stage
report_design_area
# keep the spare flops from here on
# The tree is built and repair is done, so the spare flops are held like the
# other spares through routing and the timing ECO.
source flow/spares.tcl
hold_spare_cells 1

# connect the supplies of the added cells
global_connect
write_db $build_dir/$stage/$design.odb

# stop before detailed routing on timing that is far from met
# Detailed routing takes over an hour, so a global route that misses setup or
# hold by more than these figures fails this stage, with its database kept. The
# setup floor covers the clock gate enables in u_ll_tx, which the tree leaves
# about 80 ps short.
set setup_floor_ps -100
set hold_floor_ps -10
set setup_wns [sta::worst_slack -corner slow -max]
set hold_wns [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
if {$setup_wns < $setup_floor_ps || $hold_wns < $hold_floor_ps} {
  error [format "groute: setup %.1f ps, hold %.1f ps at global route, past %d and %d ps" \
    $setup_wns $hold_wns $setup_floor_ps $hold_floor_ps]
}
